#!/usr/bin/env python3
"""Wires nearer to a clock net than its non-default rule's spacing, read from a routed DEF.

The clock tree's root nets carry a non-default rule (CTS_NDR_*) of double spacing. Sign-off's
routing check holds such nets to the technology LEF's spacing only, and the late change's held
routes read the clock nets as fixed metal, so neither sees a wire of another net that stands at the
LEF's spacing beside a clock root net. This report counts them: each wire segment and patch of a
net under a rule (TAPER segments excepted, since they follow the default rule) is compared with the
wire segments and patches of every other net on the same layer, and a pair whose gap is above zero
and below the rule's spacing is listed. Vias are left out. It is a measurement, not a check, and
exits with 0 whatever it counts; a DEF it cannot read stops it with an error.

usage: ndr_spacing.py TECH_LEF ROUTED_DEF REPORT
"""
import collections
import re
import sys


def lef_widths(path):
    """Default width of each routing layer, in microns."""
    widths = {}
    layer = None
    routing = False
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer, routing = words[1], False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:2] == ["END", layer]:
            layer = None
    if not widths:
        sys.exit("ndr_spacing: no routing layer width in " + path)
    return widths


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_def(path, widths_um):
    """Each net's wire rectangles as (net, layer, the rule's spacing or 0, box)."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("ndr_spacing: no UNITS in " + path)
    dbu = int(units.group(1))
    widths = {layer: round(width * dbu) for layer, width in widths_um.items()}
    rules = {}
    block = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if block:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", block.group(1), re.S):
            rules[name] = {layer: (int(width), int(space)) for layer, width, space in
                           re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)}
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        sys.exit("ndr_spacing: no NETS section in " + path)
    shapes = []
    for entry in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = head.group(1)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        rule = rules[rule.group(1)] if rule else None
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
            words = part.split()
            if not words or words[0] not in widths:
                continue
            layer = words[0]
            tapered = "TAPER" in words[1:3] or "TAPERRULE" in words[1:3]
            under = rule is not None and not tapered and layer in rule
            width = rule[layer][0] if under else widths[layer]
            space = rule[layer][1] if under else 0
            half = width // 2
            if "RECT" in words:
                x, y = POINT.search(part).groups()[:2]
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
                dx1, dy1, dx2, dy2 = map(int, rect.groups())
                shapes.append((name, layer, space, (int(x) + dx1, int(y) + dy1, int(x) + dx2, int(y) + dy2)))
                continue
            points = []
            for px, py, ext in POINT.findall(part.split("RECT")[0]):
                x = points[-1][0] if px == "*" else int(px)
                y = points[-1][1] if py == "*" else int(py)
                points.append((x, y, int(ext) if ext else half))
            for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
                if y0 == y1 and x0 != x1:
                    a, b = (x0, e0), (x1, e1)
                    (xa, ea), (xb, eb) = sorted([a, b])
                    box = (xa - ea, y0 - half, xb + eb, y0 + width - half)
                elif x0 == x1 and y0 != y1:
                    (ya, ea), (yb, eb) = sorted([(y0, e0), (y1, e1)])
                    box = (x0 - half, ya - ea, x0 + width - half, yb + eb)
                else:
                    continue
                shapes.append((name, layer, space, box))
    return dbu, shapes


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    dbu, shapes = read_def(sys.argv[2], lef_widths(sys.argv[1]))
    grid = 1000
    buckets = collections.defaultdict(list)
    for name, layer, space, box in shapes:
        for bx in range(box[0] // grid, box[2] // grid + 1):
            for by in range(box[1] // grid, box[3] // grid + 1):
                buckets[(layer, bx, by)].append((name, box))
    pairs = {}
    ruled = 0
    for name, layer, space, box in shapes:
        if not space:
            continue
        ruled += 1
        for bx in range((box[0] - space) // grid, (box[2] + space) // grid + 1):
            for by in range((box[1] - space) // grid, (box[3] + space) // grid + 1):
                for other, obox in buckets.get((layer, bx, by), ()):
                    if other == name:
                        continue
                    dx = max(obox[0] - box[2], box[0] - obox[2], 0)
                    dy = max(obox[1] - box[3], box[1] - obox[3], 0)
                    gap = (dx * dx + dy * dy) ** 0.5
                    if 0 < gap < space:
                        key = (name, other, layer, box, obox)
                        pairs[key] = gap
    by_layer = collections.Counter(key[2] for key in pairs)
    net_pairs = {(key[0], key[1]) for key in pairs}
    with open(sys.argv[3], "w") as report:
        report.write("# clock net, other net, layer, x, y (um) of the clock wire, gap (nm); %s\n" % sys.argv[2])
        for key, gap in sorted(pairs.items()):
            report.write("%s %s %s %.3f %.3f %.0f\n" % (key[0], key[1], key[2], key[3][0] / dbu, key[3][1] / dbu,
                                                         gap * 1000 / dbu))
    print("NDR spacing: %d wire rectangles, %d under a rule; %d pairs of rectangles at %d pairs of nets nearer "
          "than the rule's spacing (%s); list in %s" % (
              len(shapes), ruled, len(pairs), len(net_pairs),
              ", ".join("%s %d" % item for item in sorted(by_layer.items())) or "none", sys.argv[3]))


if __name__ == "__main__":
    main()
