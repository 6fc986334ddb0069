#!/usr/bin/env bash
# Constraint and flow log check
set -u

timing_log=$1
variant=${VARIANT:-base}
log_dir=build/flow_work/logs/asap7/ispica_mbs/$variant
failures=0

# Fail one item with the lines that show it
fail() {
    echo "FAIL  $1"
    echo "$2" | head -n 10
    failures=$((failures + 1))
}

# Require each input
for file in "$timing_log" "$log_dir/2_1_floorplan.log" "$log_dir/2_4_floorplan_pdn.log" "$log_dir/3_5_place_dp.log"; do
    if [ ! -s "$file" ]; then
        fail "inputs: $file is missing or empty" ""
    fi
done

# Unconstrained endpoints and other gaps, from check_setup on the placed design
setup=$(sed -n '/^== check_setup/,/^== worst slack/p' "$timing_log" | grep -v '^==')
if [ -n "$setup" ]; then
    fail "check_setup reports gaps in the constraints" "$setup"
else
    echo "PASS  check_setup is clean on the placed design"
fi
if ! grep -q '^== worst slack' "$timing_log"; then
    fail "the timing report did not finish" "$(tail -n 5 "$timing_log")"
fi

# Names in the constraints that match nothing; STA-1111 is the kit's fast and slow libraries disagreeing on arcs
unmatched=$(grep -h -E 'WARNING STA-[0-9]+\].*(not found|matched no|no valid objects)' "$timing_log" "$log_dir"/1_synth.log "$log_dir"/2_*.log "$log_dir"/3_*.log 2>/dev/null | grep -v 'STA-1111')
if [ -n "$unmatched" ]; then
    fail "a constraint names something that does not exist" "$unmatched"
else
    echo "PASS  every name in the constraints matches"
fi

# Errors anywhere in the flow, illegal macros and supply warnings
errors=$(grep -h '\[ERROR' "$log_dir"/*.log 2>/dev/null)
if [ -n "$errors" ]; then
    fail "the flow logged errors" "$errors"
else
    echo "PASS  no errors in the flow logs"
fi
macros=$(grep -h -E '\[(WARNING|ERROR) (MPL|DPL)-' "$log_dir"/2_*.log "$log_dir"/3_*.log 2>/dev/null)
if [ -n "$macros" ]; then
    fail "macro or legalization warnings" "$macros"
else
    echo "PASS  no macro or legalization warnings"
fi
supplies=$(grep -h -E '\[(WARNING|ERROR) (PDN|PSM)-' "$log_dir"/2_*.log "$log_dir"/3_*.log 2>/dev/null)
if [ -n "$supplies" ]; then
    fail "power grid warnings" "$supplies"
else
    echo "PASS  no power grid warnings"
fi

echo "$((5 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
