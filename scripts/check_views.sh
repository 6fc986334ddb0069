#!/usr/bin/env bash
# Hand-off view check
set -u

top=ispica_mbs
views=$ISPICA_VIEWS_DIR
stage=$ISPICA_VIEWS_STAGE
platform=$FLOW_HOME/platforms/asap7
here=$(cd "$(dirname "$0")" && pwd)

# Return the slow corner's Liberty files, macros included
slow_libraries() {
    for group in AO INVBUF OA SEQ SIMPLE; do
        ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_SS_nldm_*.lib*
    done
    for master in fakeram7_128x64 fakeram_256x128 fakeram_256x64; do
        echo "$platform/lib/NLDM/$master.lib"
    done
}

# Check one set of views, with its tool logs in a scratch folder
check() {
    local folder=$1 scratch=$2
    rm -rf "$scratch"
    mkdir -p "$scratch"
    echo "Checking the views in $folder (stage $stage, database $ISPICA_DB)"

    echo "Reading the layout's pins"
    ISPICA_DB=$ISPICA_DB openroad -no_init -no_splash -threads 4 -exit "$here/views/dump_layout.tcl" \
        | grep -E '^(DIE|PORT|SHAPE) ' > "$scratch/layout.txt"

    for corner in SS TT FF; do
        echo "Reading the $corner timing model in sta"
        ISPICA_LIBERTY=$folder/${top}_$corner.lib ISPICA_TOP=$top sta -no_init -no_splash -exit "$here/views/dump_liberty.tcl" \
            > "$scratch/liberty_$corner.txt" 2>&1
    done

    for mode in func shift; do
        echo "Reading the $mode constraints on the netlist in sta"
        ISPICA_LIBERTIES="$(slow_libraries | tr '\n' ' ')" ISPICA_NETLIST=$folder/$top.v ISPICA_TOP=$top \
            ISPICA_SDC=$folder/${top}_$mode.sdc sta -no_init -no_splash -exit "$here/views/read_sdc.tcl" > "$scratch/sdc_$mode.log" 2>&1
    done

    echo "Comparing the views"
    python3 "$here/views/check_views.py" --views "$folder" --scratch "$scratch" --config "$ISPICA_CONFIG" --stage "$stage" --top $top \
        | tee "$scratch/check.log"
    return "${PIPESTATUS[0]}"
}

if [ "${1:-}" != --negative ]; then
    check "$views" "$views/../check_$(basename "$views")"
    exit $?
fi

# Negative tests: each damaged copy must fail on its own item
scratch=$ISPICA_SCRATCH
rm -rf "$scratch"
mkdir -p "$scratch"
failures=0

# Copy the views, linking the files that no damage touches
copy_views() {
    local target=$1
    mkdir -p "$target"
    for file in "$views"/*; do
        ln -s "$(realpath "$file")" "$target/$(basename "$file")"
    done
}

# Replace a linked view by a damaged copy
damage() {
    local target=$1 file=$2 script=$3
    rm "$target/$file"
    python3 -c "$script" "$views/$file" "$target/$file"
}

# Run the check on a damaged copy and require the named item to fail
expect_failure() {
    local label=$1 item=$2 target=$scratch/$3
    echo "Negative test: $label"
    check "$target" "$target.check" > "$target.log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL)  $item:" "$target.log"
    tail -n 1 "$target.log"
    if [ "$status" -ne 0 ] && grep -q "^FAIL  $item:" "$target.log"; then
        echo "caught: the check failed on $item, exit $status"
    else
        echo "missed: the check did not fail on $item (exit $status)"
        failures=$((failures + 1))
    fi
}

# Remove the pin s_axis_tvalid from the abstract
copy_views "$scratch/no_pin"
damage "$scratch/no_pin" $top.lef '
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\n  PIN s_axis_tvalid\n.*?\n  END s_axis_tvalid\n", "\n", text, flags=re.S)
assert count == 1
open(sys.argv[2], "w").write(text)'

# Obstruct M5 inside the notch
copy_views "$scratch/notch_obstruction"
damage "$scratch/notch_obstruction" $top.lef '
import re, sys
text = open(sys.argv[1]).read()
width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
box = f"      RECT {width - 20:.3f} {height - 20:.3f} {width - 10:.3f} {height - 10:.3f} ;\n"
text, count = re.subn(r"(\n  OBS\n(?:.*\n)*?    LAYER M5 ;\n)", lambda match: match.group(1) + box, text)
assert count == 1
open(sys.argv[2], "w").write(text)'

# Move the pin m_desc_tvalid up the east edge into the notch
copy_views "$scratch/pin_in_notch"
damage "$scratch/pin_in_notch" $top.lef '
import re, sys
text = open(sys.argv[1]).read()
height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
def move(match):
    x0, y0, x1, y1 = map(float, match.group(2).split())
    return match.group(1) + f"{x0:.3f} {height - 5:.3f} {x1:.3f} {height - 5 + y1 - y0:.3f} ;"
text, count = re.subn(r"(\n  PIN m_desc_tvalid\n(?:.*\n)*?\s+RECT\s+)([^;]+);", move, text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)'

# Drop the first arc of m_axis_tvalid from the slow model
copy_views "$scratch/no_arc"
damage "$scratch/no_arc" ${top}_SS.lib '
import re, sys
text = open(sys.argv[1]).read()
start = text.index("pin(\"m_axis_tvalid\")")
first = text.index("timing()", start)
depth, position = 0, text.index("{", first)
while True:
    depth += {"{": 1, "}": -1}.get(text[position], 0)
    position += 1
    if depth == 0:
        break
open(sys.argv[2], "w").write(text[:first] + text[position:])'

expect_failure "pin s_axis_tvalid removed from the LEF" lef_pins no_pin
expect_failure "M5 obstruction in the notch" notch_obstructions notch_obstruction
expect_failure "m_desc_tvalid moved into the notch" notch_pins pin_in_notch
expect_failure "one arc of m_axis_tvalid dropped at SS" liberty_corners no_arc

echo "$((4 - failures)) passed, $failures failed"
exit $((failures > 0))
