#!/usr/bin/env bash
# Scan shift simulation through every chain
set -u -o pipefail

usage() {
    cat <<EOF
usage: ISPICA_DB=build/flow_work/results/asap7/ispica_mbs/base/3_place.odb \\
       ISPICA_CHAINS=build/flow_work/reports/asap7/ispica_mbs/base/scan_chains.txt \\
       [ISPICA_SCRATCH=build/gatesim/scan_shift] bash scripts/scan_shift.sh [--negative]
EOF
}

repo=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
negative=0
case "${1:-}" in
    "") ;;
    --negative) negative=1 ;;
    *) usage; exit 2 ;;
esac

# Stop with a failure when an input is missing
fail() {
    echo "FAIL: $*"
    exit 1
}
database=${ISPICA_DB:-}
chains=${ISPICA_CHAINS:-}
scratch=${ISPICA_SCRATCH:-$repo/build/gatesim/scan_shift}/shift
[ -n "$database" ] && [ -n "$chains" ] || { usage; fail "ISPICA_DB and ISPICA_CHAINS must be set"; }
[ -f "$database" ] || fail "no database $database"
[ -f "$chains" ] || fail "no chain report $chains"
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    [ -f "$cells/asap7sc7p5t_$model.v" ] || fail "no cell model $cells/asap7sc7p5t_$model.v"
done
for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
if [ $negative -eq 1 ]; then
    scratch=$(dirname "$scratch")/negative
fi
rm -rf "$scratch"
mkdir -p "$scratch"

# Make the chain table: chain, length, 1 for reg_clk
echo "Reading $chains"
report=$chains
if [ $negative -eq 1 ]; then
    # Claim one stage less for chain 12 by dropping its last line
    report=$scratch/scan_chains_short.txt
    last=$(awk '$1 == 12 {n = $2} END {print n}' "$chains")
    awk -v last="$last" '!($1 == 12 && $2 == last)' "$chains" > "$report"
fi
awk '
    /^#/ || NF == 0 { next }
    NF != 4 || $4 !~ /^(clk|reg_clk)$/ { print "bad line: " $0 > "/dev/stderr"; bad = 1; next }
    {
        count[$1]++
        if ($2 + 1 > length_of[$1]) length_of[$1] = $2 + 1
        if (($1 in clock) && clock[$1] != $4) { print "chain " $1 " on two clocks" > "/dev/stderr"; bad = 1 }
        clock[$1] = $4
        if (seen[$1 " " $2]++) { print "chain " $1 " position " $2 " twice" > "/dev/stderr"; bad = 1 }
    }
    END {
        for (chain in count) {
            if (count[chain] != length_of[chain]) { print "chain " chain " has gaps" > "/dev/stderr"; bad = 1 }
            print chain, length_of[chain], (clock[chain] == "reg_clk")
        }
        exit bad
    }' "$report" | sort -n > "$scratch/chains.txt" || fail "the chain report is not a list of contiguous chains"
[ -s "$scratch/chains.txt" ] || fail "the chain report lists no chains"
echo "$(wc -l < "$scratch/chains.txt") chains, $(awk '{s += $2} END {print s}' "$scratch/chains.txt") stages"

# Write the netlist from the database
start=$(date +%s)
bypass=""
if [ $negative -eq 1 ]; then
    bypass="3 100"
fi
echo "Writing the netlist from $database"
ISPICA_DB=$database ISPICA_CHAINS=$chains ISPICA_NETLIST=$scratch/netlist.v ISPICA_BYPASS=$bypass \
    openroad -no_init -threads 4 -exit "$repo/scripts/scan_shift_netlist.tcl" > "$scratch/netlist.log" 2>&1 \
    || { tail -n 20 "$scratch/netlist.log"; fail "OpenROAD could not write the netlist"; }
grep -E "^(Bypassing|Wrote)" "$scratch/netlist.log"

# Map the low-threshold cells onto the models, which come in one threshold only
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$scratch/netlist.v" > "$scratch/netlist_models.v"

# Compile with Icarus
echo "Compiling with Icarus"
iverilog -g2012 -s scan_shift_tb -o "$scratch/scan_shift.vvp" \
    "$repo/tb/scan_shift_tb.sv" "$scratch/netlist_models.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" "$repo"/macro/*.sv \
    > "$scratch/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$scratch/compile.log" | tail -n 20; fail "Icarus could not compile the netlist"; }
compiled=$(date +%s)
echo "Compiled in $((compiled - start)) s, simulating"

# Shift every chain
vvp -n "$scratch/scan_shift.vvp" +chains="$scratch/chains.txt" 2>&1 | tee "$scratch/simulation.log"
status=$?
finished=$(date +%s)
echo "Simulated in $((finished - compiled)) s"

if [ $negative -eq 0 ]; then
    if [ $status -eq 0 ] && grep -q "^PASS: all" "$scratch/simulation.log"; then
        echo "PASS: scan shift through every chain"
        exit 0
    fi
    echo "FAIL: scan shift (exit $status), see $scratch/simulation.log"
    exit 1
fi

# Require exactly the two damaged chains to fail
failing=$(awk '/^chain .* FAIL$/ {printf "%s ", $2}' "$scratch/simulation.log")
echo "Chains failing on the damaged inputs: ${failing:-none}"
if [ $status -ne 0 ] && grep -q "^FAIL:" "$scratch/simulation.log" && [ "$failing" = "3 12 " ]; then
    echo "caught: stage bypassed in chain 3 and chain 12 reported one stage short"
    echo "PASS: the scan shift check fails on both damaged inputs"
    exit 0
fi
echo "FAIL: the scan shift check did not catch exactly chains 3 and 12 (exit $status)"
exit 1
