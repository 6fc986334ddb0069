#!/usr/bin/env bash
# Four-state reset check of the control outputs
set -u -o pipefail

usage() {
    cat <<EOF
usage: ISPICA_NETLIST=build/flow_work/results/asap7/ispica_mbs/base/1_2_yosys.v \\
       [ISPICA_SCRATCH=build/gatesim/reset_unknown] bash scripts/reset_unknown.sh [--negative | --rtl]
EOF
}

repo=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
mode=netlist
case "${1:-}" in
    "") ;;
    --negative) mode=negative ;;
    --rtl) mode=rtl ;;
    *) usage; exit 2 ;;
esac

# Stop with a failure when an input is missing
fail() {
    echo "FAIL: $*"
    exit 1
}
netlist=${ISPICA_NETLIST:-}
scratch=${ISPICA_SCRATCH:-$repo/build/gatesim/reset_unknown}/$mode
if [ $mode != rtl ]; then
    [ -n "$netlist" ] || { usage; fail "ISPICA_NETLIST must be set"; }
    [ -f "$netlist" ] || fail "no netlist $netlist"
fi
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    [ -f "$cells/asap7sc7p5t_$model.v" ] || fail "no cell model $cells/asap7sc7p5t_$model.v"
done
for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$scratch"
mkdir -p "$scratch"

# Compile the testbench on one design, named by a label
compile() {
    local label=$1
    shift
    local start
    start=$(date +%s)
    echo "Compiling $label with Icarus"
    if ! iverilog -g2012 -s reset_unknown_tb -o "$scratch/$label.vvp" "$repo/tb/reset_unknown_tb.sv" "$@" \
        > "$scratch/$label.compile.log" 2>&1; then
        grep -v "sorry: ifnone" "$scratch/$label.compile.log" | grep -iE "error" | head -n 20
        return 1
    fi
    echo "Compiled $label in $(($(date +%s) - start)) s"
}

# Run one compiled design and keep its log under a label
simulate() {
    local design=$1 label=$2
    shift 2
    local start status
    start=$(date +%s)
    echo "Simulating $label"
    vvp -n "$scratch/$design.vvp" "$@" 2>&1 | tee "$scratch/$label.log"
    status=$?
    echo "Simulated $label in $(($(date +%s) - start)) s"
    return $status
}

# Map the low-threshold cells onto the models, which come in one threshold only
models=("$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" "$repo"/macro/*.sv)
if [ $mode != rtl ]; then
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$scratch/netlist.v"
fi

case $mode in
netlist)
    compile netlist "$scratch/netlist.v" "${models[@]}" || fail "Icarus could not compile the netlist"
    simulate netlist netlist
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS: no control output" "$scratch/netlist.log"; then
        echo "PASS: reset check on $netlist"
        exit 0
    fi
    fail "reset check on $netlist (exit $status)"
    ;;

rtl)
    compile rtl "$repo"/rtl/*.sv "$repo"/macro/*.sv || fail "Icarus could not compile the RTL"
    simulate rtl rtl
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS: no control output" "$scratch/rtl.log"; then
        echo "PASS: reset check on the RTL"
        exit 0
    fi
    fail "reset check on the RTL (exit $status)"
    ;;

negative)
    # Leave the first flop of the core reset synchronizer without an input
    awk '
        /^module / { in_sync = ($0 ~ /reset_sync/ && $0 ~ /u_core_reset[ (]/) }
        (in_sync || /u_core_reset\/stage_first/) && /stage_first\$_DFF/ { in_flop = 1 }
        in_flop && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D()"); in_flop = 0; edits++ }
        { print }
        END { exit edits != 1 }' "$scratch/netlist.v" > "$scratch/undriven.v" \
        || fail "could not find the core reset synchronizer flop in $netlist"
    echo "Bad input 1: core reset synchronizer with an undriven first stage"
    diff "$scratch/netlist.v" "$scratch/undriven.v" | grep "^[<>]"
    echo "Bad input 2: reset never asserted"

    compile undriven "$scratch/undriven.v" "${models[@]}" || fail "Icarus could not compile the bad netlist"
    simulate undriven undriven
    undriven=$?
    compile netlist "$scratch/netlist.v" "${models[@]}" || fail "Icarus could not compile the netlist"
    simulate netlist no_reset +no_reset
    no_reset=$?

    # Require both runs to fail on an unknown control output
    caught=0
    for label in undriven no_reset; do
        status=$undriven
        [ $label = no_reset ] && status=$no_reset
        if [ $status -ne 0 ] && grep -q "^FAIL: " "$scratch/$label.log" \
            && grep -qE "^(s_axis_tready|m_axis_tvalid|m_desc_tvalid|reg_ack) .* FAIL$" "$scratch/$label.log"; then
            echo "caught: $label, exit $status"
            caught=$((caught + 1))
        else
            echo "missed: $label, exit $status"
        fi
    done
    echo "$caught passed, $((2 - caught)) failed"
    [ $caught -eq 2 ] || fail "the reset check passed a bad input"
    echo "PASS: the reset check fails on both bad inputs"
    ;;
esac
