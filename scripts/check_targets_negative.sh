#!/usr/bin/env bash
# Negative tests of the layout target check
set -u

scratch=$ISPICA_SCRATCH
for input in "$ISPICA_DB" "$ISPICA_CHAINS"; do
    if [ ! -f "$input" ]; then
        echo "missing input: $input"
        exit 1
    fi
done
rm -rf "$scratch"
mkdir -p "$scratch"
failures=0
tests=0

# Run the check through the flow's environment on one database and chain report.
# The damaged copies have no SPEF of their own, so every run estimates parasitics from placement.
run_check() {
    local label=$1 database=$2 chains=$3
    echo "Checking $label"
    MAKEFLAGS= make --no-print-directory check-targets TARGETS_DB="$database" TARGETS_CHAINS="$chains" TARGETS_SPEF= \
        WORK_HOME="$scratch/work" > "$scratch/$label.log" 2>&1
}

# Require an item that passes on the original to fail on the damaged copy
expect_failure() {
    local label=$1 item=$2 status=$3
    local pattern="^(PASS|FAIL)  $item"
    tests=$((tests + 1))
    echo "Negative test: $label"
    grep -E "$pattern|^[0-9]+ passed" "$scratch/$label.log"
    if [ "$item" != "inputs:" ] && ! grep -qE "^PASS  $item" "$scratch/original.log"; then
        echo "missed: $item does not pass on the original, so this test proves nothing"
        failures=$((failures + 1))
    elif [ "$status" -ne 0 ] && grep -qE "^FAIL  $item" "$scratch/$label.log"; then
        echo "caught: the check failed on $item, exit $status"
    else
        echo "missed: the check did not fail on $item (exit $status)"
        failures=$((failures + 1))
    fi
}

# Write a damaged copy of the database with a Tcl step
damage() {
    local label=$1 body=$2
    cat > "$scratch/$label.tcl" <<TCL
read_db $ISPICA_DB
set block [ord::get_db_block]

# Return the first flop whose D pin a port reaches through combinational cells
proc port_flop {port} {
    set pending [list [[\$::block findBTerm \$port] getNet]]
    set visited [dict create]
    while {[llength \$pending]} {
        set pending [lassign \$pending net]
        if {\$net eq "NULL" || [dict exists \$visited \$net]} {
            continue
        }
        dict set visited \$net 1
        foreach iterm [\$net getITerms] {
            if {![\$iterm isInputSignal]} {
                continue
            }
            set inst [\$iterm getInst]
            set master [\$inst getMaster]
            if {[regexp {^(DFF|SDF)} [\$master getName]]} {
                if {[[\$iterm getMTerm] getName] eq "D"} {
                    return \$inst
                }
            } elseif {![\$master isBlock]} {
                foreach pin [\$inst getITerms] {
                    if {[\$pin isOutputSignal]} {
                        lappend pending [\$pin getNet]
                    }
                }
            }
        }
    }
    error "no flop behind \$port"
}

$body
write_db $scratch/$label.odb
TCL
    openroad -no_init -threads 4 -exit "$scratch/$label.tcl" > "$scratch/$label.damage.log" 2>&1 \
        || { echo "could not write the $label copy, see $scratch/$label.damage.log"; exit 1; }
}

# Swap 30% of the standard cells to their SLVT twins
damage slvt_cells "
read_lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set cells {}
foreach inst [\$block getInsts] {
    set master [\$inst getMaster]
    # The tree's dummy loads are dont_touch, and their master cannot change
    if {![\$master isBlock] && ![\$master isFiller] && [\$master getType] ne \"CORE_WELLTAP\" && ![\$inst isDoNotTouch]} {
        lappend cells \$inst
    }
}
set wanted [expr {int(0.30 * [llength \$cells])}]
set swapped 0
foreach inst \$cells {
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]\$} [[\$inst getMaster] getName] _ASAP7_75t_SL]]
    if {\$swapped < \$wanted && \$twin ne \"NULL\" && [\$inst swapMaster \$twin]} {
        incr swapped
    }
}
puts \"swapped \$swapped of [llength \$cells] cells to SLVT\"
"

# Put one reg port register behind 40 extra buffers on its clock pin
damage late_clock "
set flop [port_flop reg_req]
set clock_pin [\$flop findITerm CLK]
set net [\$clock_pin getNet]
\$clock_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [\$flop getLocation] x y
for {set stage 0} {\$stage < 40} {incr stage} {
    set buffer [odb::dbInst_create \$block \$master late_clock_buffer_\$stage]
    [\$buffer findITerm A] connect \$net
    set net [odb::dbNet_create \$block late_clock_net_\$stage]
    [\$buffer findITerm Y] connect \$net
    \$buffer setLocation \$x \$y
    \$buffer setPlacementStatus PLACED
}
\$clock_pin connect \$net
puts \"delayed the clock of [\$flop getName]\"
"

# Cut the clock pin of one s_axis register
damage open_clock "
set flop [port_flop {s_axis_tdata[0]}]
[\$flop findITerm CLK] disconnect
puts \"cut the clock of [\$flop getName]\"
"

# Cut chain 3 at position 300
flop=$(awk '$1 == 3 && $2 == 300 {print $3}' "$ISPICA_CHAINS")
damage cut_chain "
set flop [\$block findInst {$flop}]
[\$flop findITerm SI] disconnect
puts \"cut SI of [\$flop getName]\"
"

# Garble one line of the chain report
sed '0,/^3 300 /s/^3 300 .*/3 300/' "$ISPICA_CHAINS" > "$scratch/garbled_chains.txt"

echo "Running the check on the original and on six damaged inputs"
run_check original "$ISPICA_DB" "$ISPICA_CHAINS"
grep -E "^(PASS|FAIL)  " "$scratch/original.log"

run_check slvt_cells "$scratch/slvt_cells.odb" "$ISPICA_CHAINS"
expect_failure slvt_cells slvt_share: $?
run_check late_clock "$scratch/late_clock.odb" "$ISPICA_CHAINS"
status=$?
expect_failure late_clock "port_insertion: reg:" $status
expect_failure late_clock "port_skew: reg at slow" $status
run_check open_clock "$scratch/open_clock.odb" "$ISPICA_CHAINS"
expect_failure open_clock "port_skew: s_axis at slow" $?
run_check cut_chain "$scratch/cut_chain.odb" "$ISPICA_CHAINS"
expect_failure cut_chain chain_trace: $?
run_check garbled_chains "$ISPICA_DB" "$scratch/garbled_chains.txt"
expect_failure garbled_chains chain_balance: $?
run_check missing_chains "$ISPICA_DB" "$scratch/missing_chains.txt"
expect_failure missing_chains inputs: $?

echo "$((tests - failures)) passed, $failures failed"
exit $((failures > 0))
