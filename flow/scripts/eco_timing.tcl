# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Time the layout on sign-off's parasitics of each corner. Nets that the repair changes are estimated.
foreach {corner file} {slow SS.spef fast FF.spef} {
    read_spef -corner $corner [file join $::env(ISPICA_SPEF_DIR) $file]
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min

# Record every cell's master and place, to find the nets that the repair touches
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}

# Repair slew and capacitance, then setup with scan_en at 0 and hold with scan_en free, as in the
# flow. Buffers are never removed, so every touched net is on a new, resized or moved cell.
remove_fillers
set before [cell_states $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect

# Take the wires off every net of a new, resized or moved cell, and route those nets again
set touched_cells 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set state [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    incr touched_cells
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] $net
        }
    }
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $touched_cells cells new, resized or moved, [dict size $touched_nets] nets to route again"
# The guides of the routed neighbours count as full here, so let the detailed router settle the rest
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again and write the database for the final stage
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Time the result on fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
