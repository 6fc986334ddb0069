#!/usr/bin/env python3
# Register cone comparison and functional patch

import argparse
import collections
import gzip
import json
import os
import re
import subprocess

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fakeram")
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}
AUTOMATIC_NAME = re.compile(r"(^|/)(_\d+_|net\d+|split\d+|rebuffer\d+|place\d+|clone\d+|wire\d+|max_length\d+|hold\d+)(\[\d+\])?$")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = "INVx1_ASAP7_75t_R"
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")


def log(message):
    print(message, flush=True)


def register_key(name):
    return REGISTER_SUFFIX.sub("", name.replace("\\", ""))


# Liberty functions

def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not wanted - set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            inputs, outputs = [], {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = {"inputs": inputs, "outputs": outputs}
    missing = wanted - set(cells)
    if missing:
        raise SystemExit(f"cone_patch: no Liberty function for {sorted(missing)[:5]}")
    return cells


def truth_table(expression, inputs):
    width = 1 << len(inputs)
    full = (1 << width) - 1
    values = {}
    for position, pin in enumerate(inputs):
        values[pin] = sum(1 << row for row in range(width) if (row >> position) & 1)
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value |= parse_xor()
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value ^= parse_and()
        return value

    def parse_and():
        value = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                take()
            value &= parse_unary()
        return value

    def parse_unary():
        if peek() == "!":
            take()
            return full ^ parse_unary()
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(expression)
        elif token == "0":
            value = 0
        elif token == "1":
            value = full
        else:
            value = values[token]
        while peek() == "'":
            take()
            value ^= full
        return value

    value = parse_or()
    if position != len(tokens):
        raise ValueError(expression)
    return value


# Flat netlists from Yosys

class Netlist:
    def __init__(self, path, side, renamed=None):
        renamed = renamed or {}
        with open(path) as handle:
            module = json.load(handle)["modules"]["ispica_mbs"]
        self.side = side
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.cut = {}
        self.tied = {}
        self.cells = {name: cell for name, cell in module["cells"].items() if not cell["type"].startswith("$scopeinfo")}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.leaf = {}
        self.endpoints = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                    self.leaf[bit] = "p:" + label
                elif not name.startswith("scan_out"):
                    self.endpoints["o:" + label] = (bit, ("port", name, index))
        for name, cell in self.cells.items():
            kind = cell["type"]
            boxed = bool(SEQUENTIAL.match(kind) or MACRO.match(kind))
            key = register_key(name) if SEQUENTIAL.match(kind) else name
            key = renamed.get(key, key)
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    label = f"{key}/{pin}" if len(bits) == 1 else f"{key}/{pin}[{index}]"
                    if direction == "output":
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{index}]")
                            if boxed:
                                self.leaf[bit] = ("q:" if SEQUENTIAL.match(kind) else "m:") + label
                    else:
                        self.loads[bit].append((name, pin, index))
                        if boxed and pin not in CLOCK_PINS and not (kind.startswith("SDF") and pin in SCAN_PINS):
                            prefix = "d:" if SEQUENTIAL.match(kind) else "m:"
                            self.endpoints[prefix + label] = (bit, ("cell", name, pin, index))

    def is_combinational(self, bit):
        source = self.driver.get(bit)
        return (isinstance(bit, int) and source is not None and source[0] == "cell"
                and (bit not in self.leaf or bit in self.cut))

    def is_inner(self, bit):
        return self.is_combinational(bit) and bit not in self.cut

    def buffer_root(self, bit):
        """The net that drives a bit through buffers alone."""
        for _ in range(64):
            source = self.driver.get(bit)
            if not self.is_combinational(bit) or not BUFFER.match(self.cells[source[1]]["type"]):
                return bit
            bit = self.cells[source[1]]["connections"]["A"][0]
        return bit

    def names(self):
        named = {}
        for name, net in self.netnames.items():
            if net.get("hide_name") or AUTOMATIC_NAME.search(name):
                continue
            for index, bit in enumerate(net["bits"]):
                named[name if len(net["bits"]) == 1 else f"{name}[{index}]"] = bit
        return named

    def cone(self, bits):
        seen, stack = set(), [bit for bit in bits if self.is_combinational(bit)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            name = self.driver[bit][1]
            cell = self.cells[name]
            for pin, inputs in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and (name, pin) not in self.tied:
                    stack.extend(b for b in inputs if self.is_inner(b) and b not in seen)
        return seen

    def support(self, bit):
        """Leaves and the cells of the cone behind a bit."""
        leaves, cells = set(), set()
        for inner in self.cone([bit]) if self.is_combinational(bit) else []:
            name = self.driver[inner][1]
            cells.add(name)
            cell = self.cells[name]
            for pin, inputs in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and (name, pin) not in self.tied:
                    leaves.update(self.leaf[b] for b in inputs if b in self.leaf)
        if bit in self.leaf and not self.is_combinational(bit):
            leaves.add(self.leaf[bit])
        return leaves, cells


def find_cuts(base, revision, only=None):
    """Named wires of both netlists, compared as endpoints; those in only are also cut, so that a change
    is patched where it arises and the readers behind it stay untouched."""
    output_bits = {netlist.side: {bit for port in netlist.ports.values() if port["direction"] == "output"
                                  for bit in port["bits"]} for netlist in (base, revision)}
    base_names, revision_names = base.names(), revision.names()
    pairs = collections.defaultdict(set)
    for name in set(base_names) & set(revision_names):
        pairs[base_names[name]].add((name, revision_names[name]))
    taken = set()
    for named_bit, matches in list(pairs.items()):
        base_bit = base.buffer_root(named_bit)
        if base_bit != named_bit:
            pairs.pop(named_bit)
            pairs[base_bit] |= matches
    for base_bit, matches in pairs.items():
        revision_bits = {bit for _, bit in matches}
        if len(revision_bits) != 1 or not base.is_combinational(base_bit) or base_bit in output_bits["g"]:
            continue
        revision_bit = revision_bits.pop()
        constant = revision_bit in ("0", "1")
        if not constant and (not revision.is_combinational(revision_bit) or revision_bit in output_bits["r"]
                             or revision_bit in taken):
            continue
        name = min(name for name, _ in matches)
        label = "c:" + name
        taken.add(revision_bit)
        base.endpoints[label] = (base_bit, ("net", name, base.driver[base_bit]))
        revision.endpoints[label] = (revision_bit, ("net", name))
        if only is None or label not in only:
            continue
        base.cut[base_bit] = label
        base.leaf[base_bit] = label if not constant else "k:" + revision_bit
        if not constant:
            revision.cut[revision_bit] = label
            revision.leaf[revision_bit] = label
    log(f"Compare: {len(base.cut)} wires between units cut, "
        f"{sum(1 for l in base.leaf.values() if l.startswith('k:'))} of them constant in the revision")


# Miters for ABC

class Blif:
    def __init__(self, liberty, leaves):
        self.liberty = liberty
        self.leaves = leaves
        self.lines = []
        self.outputs = []
        self.written = set()

    def signal(self, netlist, bit):
        if bit in ("0", "x", "z") or bit is None:
            return "c0"
        if bit == "1":
            return "c1"
        if bit in netlist.leaf:
            label = netlist.leaf[bit]
            if label.startswith("k:"):
                return "c" + label[2:]
            return self.leaves[label]
        if netlist.is_combinational(bit):
            return f"{netlist.side}{bit}"
        return "c0"

    def driven(self, netlist, bit):
        """The signal at a bit as its driver computes it, before any cut."""
        if netlist.is_combinational(bit):
            return f"{netlist.side}{bit}"
        return self.signal(netlist, bit)

    def add_cone(self, netlist, bits):
        for bit in netlist.cone(bits):
            name = netlist.driver[bit][1]
            if (netlist.side, name) in self.written:
                continue
            self.written.add((netlist.side, name))
            cell = netlist.cells[name]
            function = self.liberty[cell["type"]]
            pins = function["inputs"]
            ins = ["c" + netlist.tied[(name, pin)] if (name, pin) in netlist.tied
                   else self.signal(netlist, cell["connections"].get(pin, ["0"])[0]) for pin in pins]
            for pin, expression in function["outputs"].items():
                if pin not in cell["connections"] or not isinstance(cell["connections"][pin][0], int):
                    continue
                if expression is None:
                    raise SystemExit(f"cone_patch: {cell['type']}/{pin} has no function")
                table = truth_table(expression, pins)
                out = f"{netlist.side}{cell['connections'][pin][0]}"
                self.lines.append(".names " + " ".join(ins + [out]))
                for row in range(1 << len(pins)):
                    if (table >> row) & 1:
                        self.lines.append("".join("1" if (row >> k) & 1 else "0" for k in range(len(pins))) + " 1")

    def output(self, name, lines):
        self.outputs.append(name)
        self.lines.extend(lines)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(".model miter\n.inputs " + " ".join(sorted(set(self.leaves.values()))) + "\n")
            handle.write(".outputs " + " ".join(self.outputs) + "\n")
            handle.write(".names c0\n.names c1\n1\n")
            handle.write("\n".join(self.lines) + "\n.end\n")


def run_abc(source, result, conflicts):
    script = f"read_blif {source}; strash; dc2; fraig -C {conflicts}; print_stats; write_blif {result}"
    done = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    stats = re.search(r"i/o\s*=\s*(\d+)/\s*(\d+).*?and\s*=\s*(\d+)", re.sub(r"\x1b\[[0-9;]*m", "", done.stdout))
    if stats:
        log(f"ABC: {stats.group(1)} inputs, {stats.group(2)} outputs, {stats.group(3)} AND nodes left after sweeping")
    if done.returncode != 0 or not os.path.exists(result):
        raise SystemExit("cone_patch: ABC failed\n" + done.stdout + done.stderr)


def read_classes(path):
    """Each output's driving node and phase after ABC's sweep; constants read as c0."""
    inputs, definitions = set(), {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    current = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == ".inputs":
            inputs.update(words[1:])
        elif words[0] == ".names":
            current = words[1:]
            definitions[current[-1]] = (current[:-1], [])
        elif not words[0].startswith("."):
            definitions[current[-1]][1].append(words)

    def resolve(name, depth=0):
        if name in inputs or name not in definitions or depth > 64:
            return name, 0
        fanins, rows = definitions[name]
        if not fanins:
            one = any(row[-1] == "1" for row in rows)
            return "c0", 1 if one else 0
        if len(fanins) == 1 and len(rows) == 1:
            value, out = rows[0]
            source, phase = resolve(fanins[0], depth + 1)
            return source, phase ^ (value != out)
        return name, 0

    return resolve


# Clock gate copies

def alias_gate_copies(base, revision):
    """The clock tree splits a large gate into copies named after it (NAME_partN beside NAME), each on
    the gate's own inputs. The revision's synthesis has the gates alone, so each copy's endpoints
    take the revision's endpoints of the gate it copies: a changed enable is then patched on every
    copy, and a copy is neither a removed register nor left out of the comparison."""
    copies = 0
    for key in list(base.endpoints):
        if not key.startswith("d:") or key in revision.endpoints:
            continue
        cell = base.endpoints[key][1][1]
        if not base.cells[cell]["type"].startswith("ICG"):
            continue
        original = re.sub(r"_part\d+(?=/)", "", key)
        if original != key and original in revision.endpoints:
            revision.endpoints[key] = revision.endpoints[original]
            copies += 1
    log(f"Compare: {copies} clock gate copy inputs compared with their gate's inputs in the revision")


# Comparison

def compare(base, revision, liberty, work, conflicts, cuts=None, stem="compare"):
    find_cuts(base, revision, cuts)
    leaves = {}
    for netlist in (base, revision):
        for label in netlist.leaf.values():
            if not label.startswith("k:"):
                leaves.setdefault(label, f"L{len(leaves)}")
    common = sorted(set(base.endpoints) & set(revision.endpoints))
    blif = Blif(liberty, leaves)
    for netlist in (base, revision):
        blif.add_cone(netlist, [netlist.endpoints[key][0] for key in common])
    for index, key in enumerate(common):
        gold = blif.driven(base, base.endpoints[key][0])
        gate = blif.driven(revision, revision.endpoints[key][0])
        blif.output(f"d{index}", [f".names {gold} {gate} d{index}", "10 1", "01 1"])
    source, result = os.path.join(work, f"{stem}.blif"), os.path.join(work, f"{stem}_swept.blif")
    blif.write(source)
    log(f"Compare: {len(common)} common endpoints, {len(leaves)} leaves, running ABC")
    run_abc(source, result, conflicts)
    resolve = read_classes(result)
    changed = [key for index, key in enumerate(common) if resolve(f"d{index}") != ("c0", 0)]
    return common, changed


def group_registers(keys):
    groups = collections.Counter()
    for key in keys:
        groups[re.sub(r"\[\d+\]", "[*]", key)] += 1
    return groups


def write_diff(path, base, revision, common, changed):
    added = sorted(set(revision.endpoints) - set(base.endpoints))
    removed = sorted(set(base.endpoints) - set(revision.endpoints))
    with open(path, "w") as handle:
        handle.write(f"# endpoints compared {len(common)}, changed {len(changed)}, added {len(added)}, removed {len(removed)}\n")
        for title, keys in (("changed", changed), ("added", added), ("removed", removed)):
            for key in keys:
                handle.write(f"{title} {key}\n")
    for title, keys in (("changed", changed), ("added", added), ("removed", removed)):
        log(f"Compare: {len(keys)} endpoints {title}")
        for group, count in sorted(group_registers(keys).items()):
            log(f"  {title} {group} x{count}")
    return added, removed


# Ties in the base

def find_ties(base, revision, liberty, changed, work, conflicts):
    """Tie to a constant the base's readers of a signal that the revision's changed cones no longer read,
    wherever that alone gives the revision's function; keep each tie that leaves fewer endpoints changed."""
    vanished = collections.Counter()
    readers = collections.defaultdict(set)
    leaf_bits = {label: bit for bit, label in base.leaf.items()}
    for key in changed:
        if key not in base.endpoints or key not in revision.endpoints:
            continue
        base_leaves, base_cells = base.support(base.endpoints[key][0])
        revision_leaves, _ = revision.support(revision.endpoints[key][0])
        for label in base_leaves - revision_leaves:
            if label.startswith(("q:", "p:", "m:")) and label in leaf_bits:
                vanished[label] += 1
                for cell, pin, _ in base.loads[leaf_bits[label]]:
                    if cell in base_cells:
                        readers[label].add((cell, pin))
    best = len(changed)
    for label, count in vanished.most_common(8):
        if count < 4:
            break
        for value in ("0", "1"):
            trial = dict.fromkeys(readers[label], value)
            base.tied.update(trial)
            _, result = compare(base, revision, liberty, work, conflicts, stem="ties")
            if len(result) < best:
                log(f"Ties: {label} read as {value} by {len(trial)} pins, {len(result)} endpoints left changed")
                best = len(result)
                break
            for pin in trial:
                base.tied.pop(pin)
    return best


# Patch on the base layout

def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            name, master, x, y, status = split_tcl(line)
            places[name.replace("\\", "")] = (int(x), int(y), master, status)
    return places


def split_tcl(line):
    words, word, depth = [], "", 0
    for char in line.strip():
        if char == "{" and depth == 0:
            depth = 1
        elif char == "{":
            depth += 1
            word += char
        elif char == "}" and depth == 1:
            depth = 0
        elif char == "}":
            depth -= 1
            word += char
        elif char == " " and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def brace(text):
    return "{" + text + "}"


def make_patch(base, revision, liberty, changed, added, places, work, conflicts, prefix):
    # Find, for every net of the revision's changed and added cones, a base net of equal function
    leaves = {}
    for netlist in (base, revision):
        for label in netlist.leaf.values():
            if not label.startswith("k:"):
                leaves.setdefault(label, f"L{len(leaves)}")
    targets = [revision.endpoints[key][0] for key in changed + added]
    wanted = revision.cone(targets)
    blif = Blif(liberty, leaves)
    blif.add_cone(revision, targets)
    base_bits = [bit for bit in base.driver if base.is_inner(bit)]
    blif.add_cone(base, base_bits)
    for bit in sorted(wanted):
        blif.output(f"R{bit}", [f".names {blif.driven(revision, bit)} R{bit}", "1 1"])
    for bit in base_bits:
        blif.output(f"G{bit}", [f".names {blif.signal(base, bit)} G{bit}", "1 1"])
    source, result = os.path.join(work, "cuts.blif"), os.path.join(work, "cuts_swept.blif")
    blif.write(source)
    log(f"Patch: {len(wanted)} revision nets against {len(base_bits)} base nets, running ABC")
    run_abc(source, result, conflicts)
    resolve = read_classes(result)
    by_node = collections.defaultdict(list)
    for bit in base_bits:
        node, phase = resolve(f"G{bit}")
        by_node[node].append((phase, bit))
    leaf_by_label = {label: bit for bit, label in base.leaf.items()}
    leaf_node = {}
    for label, name in leaves.items():
        if label in leaf_by_label:
            leaf_node[name] = label

    def position(source):
        if source[0] == "port":
            return None
        name = source[2][1] if source[0] == "net" else source[1]
        place = places.get(name)
        return (place[0], place[1]) if place else None

    base_registers = {register_key(n): n for n, c in base.cells.items() if SEQUENTIAL.match(c["type"]) and "CLK" in c["connections"]}
    revision_registers = {register_key(n): n for n, c in revision.cells.items() if SEQUENTIAL.match(c["type"]) and "CLK" in c["connections"]}
    new_flops = {}
    for key in added:
        if not key.startswith("d:"):
            raise SystemExit(f"cone_patch: added endpoint {key} is not a register input")
        register = key[2:].rsplit("/", 1)[0]
        name = revision.endpoints[key][1][1]
        master = revision.cells[name]["type"]
        # A register behind a clock gate takes the leaf of a register on the same gate
        clock = revision.cells[name]["connections"].get("CLK", [None])[0]
        peers = []
        if revision.driver.get(clock) != ("port", "clk", 0):
            peers = sorted(base_registers[k] for k, cell in revision_registers.items()
                           if k in base_registers and revision.cells[cell]["connections"]["CLK"][0] == clock)
            if not peers:
                raise SystemExit(f"cone_patch: no base register shares the clock of {register}")
        new_flops[register] = {"name": name, "master": master, "key": key, "peers": peers}

    cells, nets, refs = [], {}, {}
    counter = collections.Counter()

    def base_ref(bit):
        source = base.driver[bit]
        if source[0] == "port":
            return ("b", source[1], source[2])
        return ("i", source[1], source[2])

    costs = {}

    def copy_cost(bit):
        """Cells that copying the driver of a revision bit would take, shared cells counted again."""
        if bit in costs:
            return costs[bit]
        costs[bit] = 1
        total = 1
        cell = revision.cells[revision.driver[bit][1]]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input":
                continue
            inner = bits[0]
            if not isinstance(inner, int) or inner in revision.leaf:
                continue
            node, phase = resolve(f"R{inner}")
            if node == "c0" or (node in leaf_node and phase == 0) or any(p == phase for p, _ in by_node.get(node, [])):
                continue
            opposite = any(p != phase for p, _ in by_node.get(node, [])) or node in leaf_node
            total += min(1, copy_cost(inner)) if opposite else copy_cost(inner)
        costs[bit] = total
        return total

    def realize(bit):
        """Return a net reference that carries the revision's signal bit in the patched layout."""
        if bit in refs:
            return refs[bit]
        if bit == "1" or bit == "0" or not isinstance(bit, int):
            value = 1 if bit == "1" else 0
            ref = ("t", value)
            return ref
        label = revision.leaf.get(bit)
        if label is not None and label.startswith("c:"):
            refs[bit] = realize_driver(bit)
            return refs[bit]
        if label is not None:
            if label in leaf_by_label:
                ref = base_ref(leaf_by_label[label])
            elif label.startswith("q:") and label[2:].rsplit("/", 1)[0] in new_flops:
                ref = ("f", label[2:].rsplit("/", 1)[0])
            else:
                raise SystemExit(f"cone_patch: leaf {label} is missing from the base")
            refs[bit] = ref
            return ref
        return realize_driver(bit)

    def realize_driver(bit):
        node, phase = resolve(f"R{bit}")
        if node == "c0":
            refs[bit] = ("t", phase)
            return refs[bit]
        if node in leaf_node and phase == 0 and not leaf_node[node].startswith("c:"):
            refs[bit] = base_ref(leaf_by_label[leaf_node[node]])
            return refs[bit]
        same = [b for p, b in by_node.get(node, []) if p == phase]
        if same:
            refs[bit] = base_ref(min(same, key=lambda b: str(b)))
            return refs[bit]
        opposite = [b for p, b in by_node.get(node, []) if p != phase]
        if node in leaf_node and phase == 1 and not leaf_node[node].startswith("c:"):
            opposite.append(leaf_by_label[leaf_node[node]])
        if opposite and copy_cost(bit) > 1:
            counter["inverted"] += 1
            net = f"{prefix}_net_{len(nets)}"
            nets[net] = bit
            refs[bit] = ("n", net)
            cells.append({"name": f"{prefix}_{len(cells)}", "master": INVERTER,
                          "pins": [("A", base_ref(min(opposite, key=lambda b: str(b)))), ("Y", ("n", net))],
                          "source": None})
            return refs[bit]
        # Copy the driving cell, with its inputs realized first; a buffer of the revision is passed through
        name = revision.driver[bit][1]
        cell = revision.cells[name]
        if BUFFER.match(cell["type"]):
            refs[bit] = realize(cell["connections"]["A"][0])
            return refs[bit]
        counter["copied"] += 1
        copy = f"{prefix}_{len(cells)}"
        net = f"{prefix}_net_{len(nets)}"
        nets[net] = bit
        refs[bit] = ("n", net)
        entry = {"name": copy, "master": cell["type"], "pins": [], "source": name}
        cells.append(entry)
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                if bits[0] == bit:
                    entry["pins"].append((pin, ("n", net)))
            else:
                entry["pins"].append((pin, realize(bits[0])))
        return refs[bit]

    rewires = []
    spent = collections.Counter()
    for key in changed:
        bit, target = revision.endpoints[key]
        before = len(cells)
        rewires.append((key, base.endpoints[key][1], realize(bit)))
        spent[re.sub(r"\[\d+\]", "[*]", key)] += len(cells) - before
    flops = []
    for register, flop in sorted(new_flops.items()):
        bit = revision.endpoints[flop["key"]][0]
        before = len(cells)
        flops.append((register, flop["master"], realize(bit)))
        spent[re.sub(r"\[\d+\]", "[*]", flop["key"])] += len(cells) - before
    for group, count in spent.most_common():
        log(f"  cells for {group}: {count}")

    # Estimate places: each new cell at the mean of what it connects to, relaxed a few times
    fixed = {}
    for _, target, _ in rewires:
        fixed_place = position(target)
        if fixed_place:
            fixed.setdefault(("endpoint", target[1]), fixed_place)
    links = collections.defaultdict(list)

    def ref_place(ref):
        if ref[0] == "i":
            return position(("cell", ref[1]))
        return None

    net_cell = {}
    for entry in cells:
        for pin, ref in entry["pins"]:
            if ref[0] == "n" and pin in liberty[entry["master"]]["outputs"]:
                net_cell[ref[1]] = entry["name"]
    for entry in cells:
        for pin, ref in entry["pins"]:
            if ref[0] == "n" and net_cell.get(ref[1]) != entry["name"]:
                links[entry["name"]].append(("new", net_cell[ref[1]]))
                links[net_cell[ref[1]]].append(("new", entry["name"]))
            elif ref_place(ref):
                links[entry["name"]].append(("fixed", ref_place(ref)))
            elif ref[0] == "f":
                links[entry["name"]].append(("flop", ref[1]))
                links["flop:" + ref[1]].append(("new", entry["name"]))
    for key, target, ref in rewires:
        if ref[0] == "n" and position(target):
            links[net_cell[ref[1]]].append(("fixed", position(target)))
        if ref[0] == "f" and position(target):
            links["flop:" + ref[1]].append(("fixed", position(target)))
    for register, master, ref in flops:
        if ref[0] == "n":
            links[net_cell[ref[1]]].append(("flop", register))
            links["flop:" + register].append(("new", net_cell[ref[1]]))
        elif ref_place(ref):
            links["flop:" + register].append(("fixed", ref_place(ref)))

    nodes = [entry["name"] for entry in cells] + ["flop:" + register for register, _, _ in flops]
    fixed_points = [p for values in links.values() for kind, p in values if kind == "fixed"]
    centre = (sum(p[0] for p in fixed_points) // max(1, len(fixed_points)),
              sum(p[1] for p in fixed_points) // max(1, len(fixed_points)))
    where = {node: centre for node in nodes}
    for _ in range(200):
        moved = 0
        for node in nodes:
            points = []
            for kind, value in links[node]:
                if kind == "fixed":
                    points.extend([value] * 2)
                elif kind == "new":
                    points.append(where[value])
                elif kind == "flop":
                    points.append(where["flop:" + value])
            if points:
                x = sum(p[0] for p in points) // len(points)
                y = sum(p[1] for p in points) // len(points)
                moved += abs(x - where[node][0]) + abs(y - where[node][1])
                where[node] = (x, y)
        if moved == 0:
            break

    patch_path = os.path.join(work, "patch.tcl")
    with open(patch_path, "w") as handle:
        handle.write("# Functional patch, written by eco/cone_patch.py\n")
        for net in nets:
            handle.write(f"eco_net {net}\n")
        for register, master, ref in flops:
            x, y = where["flop:" + register]
            peers = " ".join(brace(peer) for peer in new_flops[register]["peers"])
            handle.write(f"eco_flop {brace(register)} {brace(new_flops[register]['name'])} {master} {x} {y} {brace(peers)}\n")
        for entry in cells:
            x, y = where[entry["name"]]
            pins = " ".join(brace(f"{pin} {format_ref(ref)}") for pin, ref in entry["pins"])
            handle.write(f"eco_cell {entry['name']} {entry['master']} {x} {y} {brace(pins)}\n")
        for register, master, ref in flops:
            handle.write(f"eco_flop_input {brace(register)} {format_ref(ref)}\n")
        for key in sorted(set(base.endpoints) - set(revision.endpoints)):
            cell = base.endpoints[key][1][1]
            if key.startswith("d:") and not cell.startswith("spare_"):
                handle.write(f"eco_remove_register {brace(cell)}\n")
        for (cell, pin), value in sorted(base.tied.items()):
            handle.write(f"eco_tie {brace(cell)} {pin} {value}\n")
        for key, target, ref in rewires:
            if target[0] == "net":
                driver = target[2]
                handle.write(f"eco_move_loads {brace(driver[1])} {driver[2]} {format_ref(ref)}\n")
            elif target[0] == "port":
                handle.write(f"eco_rewire_port {brace(f'{target[1]}[{target[2]}]' if len(base.ports[target[1]]['bits']) > 1 else target[1])} {format_ref(ref)}\n")
            else:
                cell = base.cells[target[1]]
                pin = target[2] if len(cell["connections"][target[2]]) == 1 else f"{target[2]}[{target[3]}]"
                handle.write(f"eco_rewire {brace(target[1])} {brace(pin)} {format_ref(ref)}\n")
    masters = collections.Counter(entry["master"] for entry in cells)
    log(f"Patch: {len(cells)} cells copied, {len(flops)} flops added, {len(rewires)} endpoints rewired, "
        f"{sum(1 for _, _, r in rewires if r[0] != 'n')} of them onto existing or constant nets")
    for master, count in masters.most_common():
        log(f"  {master} x{count}")
    return patch_path


def format_ref(ref):
    if ref[0] == "n":
        return brace(f"new {ref[1]}")
    if ref[0] == "i":
        return brace(f"pin {brace(ref[1])} {ref[2]}")
    if ref[0] == "b":
        return brace(f"port {ref[1]} {ref[2]}")
    if ref[0] == "f":
        return brace(f"flop {brace(ref[1])}")
    return brace(f"tie {ref[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="Yosys JSON of the base netlist")
    parser.add_argument("--revision", required=True, help="Yosys JSON of the revision's netlist")
    parser.add_argument("--libs", required=True, help="Liberty files, blank-separated")
    parser.add_argument("--work", required=True)
    parser.add_argument("--places", help="cell places of the base database, for a patch")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--spares", help="the ECO's cell report, whose spare lines name the registers that spares hold")
    parser.add_argument("--conflicts", type=int, default=10000)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    log(f"Reading {args.base} and {args.revision}")
    renamed = {}
    if args.spares:
        with open(args.spares) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "spare":
                    renamed[words[2].replace("\\", "")] = words[1]
    base = Netlist(args.base, "g", renamed)
    revision = Netlist(args.revision, "r")
    alias_gate_copies(base, revision)
    kinds = {cell["type"] for netlist in (base, revision) for cell in netlist.cells.values()
             if not SEQUENTIAL.match(cell["type"]) and not MACRO.match(cell["type"])}
    liberty = read_liberty(args.libs.split(), kinds)
    common, changed = compare(base, revision, liberty, args.work, args.conflicts)
    # Named wires are probes for the patch; the report lists registers, memory inputs and outputs
    registers = [key for key in common if not key.startswith("c:")]
    added, removed = write_diff(os.path.join(args.work, "endpoints.txt"), base, revision, registers,
                                [key for key in changed if not key.startswith("c:")])
    if args.places:
        places = read_places(args.places)
        find_ties(base, revision, liberty, changed, args.work, args.conflicts)
        _, changed = compare(base, revision, liberty, args.work, args.conflicts, stem="compare_tied")
        wires = {key for key in changed if key.startswith("c:")}
        if wires:
            _, with_cuts = compare(base, revision, liberty, args.work, args.conflicts, cuts=wires, stem="compare_cut")
            if len(with_cuts) < len(changed):
                changed = with_cuts
            else:
                log(f"Patch: cutting the changed wires leaves {len(with_cuts)} endpoints changed, so none is cut")
                for netlist in (base, revision):
                    for bit in netlist.cut:
                        netlist.leaf.pop(bit, None)
                    netlist.cut.clear()
        # A wire that is not cut is only a probe: its readers were compared through it as it stands
        cut_labels = set(base.cut.values())
        changed = [key for key in changed if not key.startswith("c:") or key in cut_labels]
        for group, count in sorted(group_registers(changed).items()):
            log(f"  to patch {group} x{count}")
        make_patch(base, revision, liberty, changed, added, places, args.work, args.conflicts, args.prefix)


if __name__ == "__main__":
    main()
