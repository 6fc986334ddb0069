# Timing ECO on the routed database, one step of one round per run
#
# ISPICA_ECO_STEP is measure, repair or route, and ISPICA_ECO_ROUND the round. Each step is a run of
# its own: the router needs up to 43 GB on this block at 8 threads, and a run that also holds the
# extraction and both corners' parasitics was stopped by the memory limit (run 10).
#   measure  round 0 reads 5_4_eco_start.odb (the routed block after the clock slew ECO), a later
#            round its own result, round clean the route cleanup's 5_route.odb; extract, write the SPEF,
#            read it for each corner, and write the figures to 5_4_eco_N.txt
#   repair   read the last kept round (ISPICA_ECO_PREVIOUS, else N-1) and its SPEF, repair slew
#            (repair_design, then repeaters on the nets still over the limit on the routed wires),
#            setup and hold, legalize the changed cells, take the wires off their nets, route them
#            globally, and write 5_4_eco_N_grt.odb; a round that changes no cell writes
#            5_4_eco_N_unchanged.txt instead
#   route    route the changed nets of 5_4_eco_N_grt.odb in detail (eco_route.tcl), fill, and
#            write 5_4_eco_N.odb; the repair step lists its changed cells in 5_4_eco_N_changed.txt

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ISPICA_ECO_STEP)
set round $::env(ISPICA_ECO_ROUND)
set previous [expr {[info exists ::env(ISPICA_ECO_PREVIOUS)] ? $::env(ISPICA_ECO_PREVIOUS) : ([string is integer -strict $round] ? $round - 1 : 0)}]
source $::env(ISPICA_FLOW_DIR)/scripts/worst_endpoints.tcl
# Measure and repair read the project's SDC only once the wires are annotated (load_routed_design)
switch $step {
    measure {
        # Round "clean" measures the route cleanup's result, 5_route.odb, which becomes 6_final
        load_routed_design [expr {$round == 0 ? "5_4_eco_start.odb" : ($round eq "clean" ? "5_route.odb" : "5_4_eco_$round.odb")}]
    }
    repair {
        load_routed_design [expr {$previous == 0 ? "5_4_eco_start.odb" : "5_4_eco_$previous.odb"}]
        # The flow's stages each bar the cells in DONT_USE_CELLS, and a script run alone bars nothing,
        # so without this the repair took HB1xp67 as a 110 um repeater and HB4xp67 for hold (run 20)
        set_dont_use $::env(DONT_USE_CELLS)
    }
    route {
        load_design 5_4_eco_${round}_grt.odb 5_route.sdc
        set_propagated_clock [all_clocks]
    }
    default {
        error "ECO: unknown step $step"
    }
}
set block [ord::get_db_block]

# Extract the layout and annotate both corners from the written SPEF. extract_parasitics alone leaves
# the timer on its earlier estimate, which read setup about 100 ps better than sign-off (run 7).
# Extraction encodes every wire anew, and a database written after it lost three M2 shapes in its
# GDS (run 10 with the threshold ECO), so a measuring run writes no database.
define_process_corner -ext_model_index 0 X
proc annotate {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    read_routed_timing $spef
}

# Return setup WNS and TNS with scan_en at 0, hold WNS with it free, and the slew misses, in ps
proc measure {label} {
    lassign [slack_figures] setup total hold
    set slews [sta::max_slew_violation_count]
    report_check_types -max_slew -max_capacitance -violators \
        > $::env(REPORTS_DIR)/5_4_eco_[string map {{ } _} $label]_slew.rpt
    set_case_analysis 0 [get_ports scan_en]
    write_worst_endpoints $::env(REPORTS_DIR)/5_4_eco_[string map {{ } _} $label]_endpoints.rpt 100
    unset_case_analysis [get_ports scan_en]
    puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew misses" $label $setup $total $hold $slews]
    return [list $setup $total $hold $slews]
}

# Return every cell's master, place and orientation
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}

# Detailed routing with the flow's own settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}

if {$step eq "measure"} {
    annotate 5_4_eco_$round
    set result [measure "round $round"]
    set out [open $::env(RESULTS_DIR)/5_4_eco_$round.txt w]
    puts $out $result
    close $out
}

if {$step eq "repair"} {
    read_routed_timing $::env(RESULTS_DIR)/5_4_eco_$previous.spef

    # Repair on the extracted wires: slew and capacitance first (sizes, and buffers on the long nets
    # that sizing cannot carry), then sizes and thresholds for setup, and buffers only for hold
    remove_fillers
    set before [cell_states $block]
    global_route -start_incremental
    set_case_analysis 0 [get_ports scan_en]
    repair_design -slew_margin 5 -cap_margin 5
    # repair_design times on its own wire estimate, so the pins still over the limit on the routed
    # wires get repeaters (slew_repeaters.tcl)
    source $::env(ISPICA_FLOW_DIR)/scripts/slew_repeaters.tcl
    insert_slew_repeaters [measured_slew_nets $::env(REPORTS_DIR)/5_4_eco_${round}_slew_left.rpt] \
        eco_slew_$round BUFx12f_ASAP7_75t_SL
    repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal

    # Legalize the new and resized cells only
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set state [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect

    # A round that changes no cell ends the rounds: its route would have no net to route (run 15,
    # round 3, stopped with DRT-0626), and its result would equal the last kept round
    if {[llength $changed] == 0} {
        puts "ECO round $round: no cell new, resized or moved"
        set out [open $::env(RESULTS_DIR)/5_4_eco_${round}_unchanged.txt w]
        puts $out "no cell new, resized or moved"
        close $out
        exit
    }

    # Take the wires off every net of a new, resized or moved cell, and route those nets again globally
    set touched_nets [dict create]
    foreach inst $changed {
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
    puts "ECO round $round: [llength $changed] cells new or resized, [dict size $touched_nets] nets to route again"
    # The route step keeps held wires off these cells' metal (eco_route.tcl, eco_keepout)
    set out [open $::env(RESULTS_DIR)/5_4_eco_${round}_changed.txt w]
    foreach inst $changed {
        puts $out [$inst getName]
    }
    close $out
    global_route -end_incremental -allow_congestion
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_${round}_grt.odb
}

if {$step eq "route"} {
    if {![grt::have_routes]} {
        error "ECO round $round: 5_4_eco_${round}_grt.odb holds no global route"
    }
    source $::env(ISPICA_FLOW_DIR)/scripts/eco_route.tcl
    # With ISPICA_ECO_KEEPOUT = 1 (the late change's rounds), a held net whose M1 or M2 meets a new,
    # resized or moved cell is routed again. The base's rounds (run 16) ran without it, and its
    # sign-off found no marker and no short; it is left off there so that make rebuilds that base.
    if {[info exists ::env(ISPICA_ECO_KEEPOUT)] && $::env(ISPICA_ECO_KEEPOUT) == 1} {
        set keep {}
        set input [open $::env(RESULTS_DIR)/5_4_eco_${round}_changed.txt]
        foreach name [split [string trim [read $input]] "\n"] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO round $round: changed cell $name is not in the database"
            }
            lappend keep $inst
        }
        close $input
        eco_keepout $keep [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
    }
    set violations [eco_route_once $route_args]
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb
    # Markers against held nets cannot be cleared while those nets keep their wires (run 14, round
    # 2: two M2 shorts). The database is written with them, and the Makefile then routes the nets
    # that the markers name again in a run of its own (route_cleanup.tcl).
    if {$violations > 0} {
        error "ECO round $round: $violations violations left by the route of the changed nets"
    }
}
