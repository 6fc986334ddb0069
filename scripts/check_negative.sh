#!/usr/bin/env bash
# Negative tests of the floorplan check
set -u

scratch=$ISPICA_SCRATCH
# The damaged copies live in the scratch folder, so every path they name must be absolute
ISPICA_DB=$(realpath "$ISPICA_DB")
ISPICA_CONFIG=$(realpath "$ISPICA_CONFIG")
rm -rf "$scratch"
mkdir -p "$scratch"
ln -s "$(dirname "$ISPICA_DB")/1_synth.odb" "$scratch/1_synth.odb"
failures=0

# Require the named item to fail in a finished run of the check
expect_failure() {
    local label=$1 item=$2 status=$3
    echo "Negative test: $label"
    grep -E "^(PASS|FAIL)  $item:" "$scratch/$item.log"
    tail -n 1 "$scratch/$item.log"
    if [ "$status" -ne 0 ] && grep -q "^FAIL  $item:" "$scratch/$item.log"; then
        echo "caught: the check failed on $item, exit $status"
    else
        echo "missed: the check did not fail on $item (exit $status)"
        failures=$((failures + 1))
    fi
}

# Run the check on one damaged input in the background
start_check() {
    local item=$1 database=$2 config=$3
    ISPICA_DB=$database ISPICA_CONFIG=$config openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl \
        > "$scratch/$item.log" 2>&1 &
}

# Rotate one 256x128 macro by a quarter turn
cat > "$scratch/rotate.tcl" <<TCL
read_db $ISPICA_DB
set inst [[ord::get_db_block] findInst u_slice_a/u_stack_2/u_ram]
\$inst setPlacementStatus PLACED
\$inst setOrient R90
\$inst setPlacementStatus FIRM
write_db $scratch/rotated.odb
TCL
openroad -no_init -exit "$scratch/rotate.tcl" > "$scratch/rotate.log" 2>&1 &
rotate_job=$!

# Remove the notch obstruction on M5
cat > "$scratch/unblock.tcl" <<TCL
read_db $ISPICA_DB
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[\$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy \$obstruction
    }
}
write_db $scratch/unblocked.odb
TCL
openroad -no_init -exit "$scratch/unblock.tcl" > "$scratch/unblock.log" 2>&1 &
unblock_job=$!

# Remove the spare cells of one reserved place
cat > "$scratch/unreserve.tcl" <<TCL
read_db $ISPICA_DB
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_u_tracker_state_* [\$inst getName]]} {
        \$inst setDoNotTouch 0
        odb::dbInst_destroy \$inst
    }
}
write_db $scratch/unreserved.odb
TCL
openroad -no_init -exit "$scratch/unreserve.tcl" > "$scratch/unreserve.log" 2>&1 &
unreserve_job=$!

# On a routed database, add a signal wire on M4 that ends 5 um inside the notch's corner
cat > "$scratch/intrude.tcl" <<TCL
read_db $ISPICA_DB
set block [ord::get_db_block]
set routed 0
foreach net [\$block getNets] {
    if {![\$net isSpecial] && [\$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!\$routed} {
    puts "intrude: no routed wire in the database"
    exit 3
}
set die [\$block getDieArea]
set dbu [\$block getDbUnitsPerMicron]
set x [expr {[\$die xMax] - 5 * \$dbu}]
set y [expr {[\$die yMax] - 5 * \$dbu}]
set net [odb::dbNet_create \$block notch_intruder]
set encoder [odb::dbWireEncoder]
\$encoder begin [odb::dbWire_create \$net]
\$encoder newPath [[[ord::get_db] getTech] findLayer M4] ROUTED
\$encoder addPoint \$x \$y
\$encoder addPoint [expr {\$x - 2 * \$dbu}] \$y
\$encoder end
write_db $scratch/intruded.odb
TCL
openroad -no_init -exit "$scratch/intrude.tcl" > "$scratch/intrude.log" 2>&1 &
intrude_job=$!

# Put an inverter into the scan link in front of the second flop of chain 0 (the chain check steps
# through buffers and hold cells, never through an inverter)
second=$(awk '!/^[[:space:]]*#/ && NF >= 3 && $1 == 0 && $2 == 1 { print $3; exit }' "$ISPICA_CHAINS")
cat > "$scratch/invert.tcl" <<TCL
read_db $ISPICA_DB
set block [ord::get_db_block]
set flop [\$block findInst {$second}]
set si [\$flop findITerm SI]
set net [\$si getNet]
set inverter [odb::dbInst_create \$block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_link_inverter]
set inverted [odb::dbNet_create \$block scan_link_inverted]
\$si disconnect
[\$inverter findITerm A] connect \$net
[\$inverter findITerm Y] connect \$inverted
\$si connect \$inverted
write_db $scratch/inverted.odb
TCL
openroad -no_init -exit "$scratch/invert.tcl" > "$scratch/invert.log" 2>&1 &
invert_job=$!

# The damaged copies are written side by side
wait $rotate_job $unblock_job $unreserve_job $invert_job
wait $intrude_job
intrude_status=$?

# Raise the top routing layer to M8
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' "$ISPICA_CONFIG" > "$scratch/config_m8.mk"

echo "Running the check on five damaged inputs, and a sixth on a routed database"
start_check macro_orientation "$scratch/rotated.odb" "$ISPICA_CONFIG"
rotated=$!
start_check routing_layers "$ISPICA_DB" "$scratch/config_m8.mk"
raised=$!
start_check notch_obstructions "$scratch/unblocked.odb" "$ISPICA_CONFIG"
unblocked=$!
start_check eco_room "$scratch/unreserved.odb" "$ISPICA_CONFIG"
unreserved=$!
start_check chain_structure "$scratch/inverted.odb" "$ISPICA_CONFIG"
inverted=$!
wait $rotated
expect_failure "one macro turned R90" macro_orientation $?
wait $raised
expect_failure "MAX_ROUTING_LAYER M8" routing_layers $?
wait $unblocked
expect_failure "notch open on M5" notch_obstructions $?
wait $unreserved
expect_failure "spare cells of one place removed" eco_room $?
wait $inverted
expect_failure "an inverter in a scan link of chain 0" chain_structure $?
cases=5
if [ $intrude_status -eq 3 ]; then
    echo "Negative test not run: a wire into the notch needs a routed database, and this one has no wire"
elif [ $intrude_status -ne 0 ]; then
    echo "missed: the wire into the notch could not be added (exit $intrude_status, $scratch/intrude.log)"
    failures=$((failures + 1))
    cases=6
else
    start_check notch_routing "$scratch/intruded.odb" "$ISPICA_CONFIG"
    wait $!
    expect_failure "a signal wire 5 um into the notch on M4" notch_routing $?
    cases=6
fi

echo "$((cases - failures)) passed, $failures failed"
exit $((failures > 0))
