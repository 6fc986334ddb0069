# Threshold swap ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ISPICA_VT_INPUT)] ? $::env(ISPICA_VT_INPUT) : "5_3_fillcell"}]
set parasitics [expr {[info exists ::env(ISPICA_VT_SPEF)] ? $::env(ISPICA_VT_SPEF) : "5_4_eco_0"}]
set output [expr {[info exists ::env(ISPICA_VT_OUTPUT)] ? $::env(ISPICA_VT_OUTPUT) : "5_4_eco_vt"}]
load_design $input.odb 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(ISPICA_FLOW_DIR)/scripts/worst_endpoints.tcl

# Read the SLVT masters and models unless the flow already carries them
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    puts "ECO VT: reading the SLVT masters"
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach corner $::env(CORNERS) {
    set files $::env([string toupper $corner]_LIB_FILES)
    if {[lsearch $files *_SLVT_*] < 0} {
        foreach file [lsearch -all -inline $files *_LVT_*] {
            log_cmd read_liberty -corner $corner [string map {_LVT_ _SLVT_} $file]
        }
    }
}
set_dont_use $::env(DONT_USE_CELLS)

# Flavours, fastest last
set flavours {R L SL}
set slvt_limit 0.25
# Setup is repaired to 5 ps, as in the flow's ECO, because sign-off reads the worst endpoints up
# to 3.3 ps apart from the flow (run 10)
set setup_target 5.0
set hold_setup_margin 20.0
set hold_target 2.0

proc flavour_of {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
        return [list $base $flavour]
    }
    return {}
}

# Return whether a cell may change flavour. Scan flops may, for hold only: they are outside the
# flow's own choice of cells, but their flavours share one footprint like any other cell.
proc swappable {inst {flops 0}} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    set name [$master getName]
    if {![llength [flavour_of $name]]} {
        return 0
    }
    set flop [expr {$flops && [string match SDFH* $name]}]
    if {[$master isSequential] && !$flop} {
        return 0
    }
    if {!$flop} {
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                return 0
            }
        }
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !($flop && [[$pin getMTerm] getName] eq "CLK")} {
            return 0
        }
    }
    return 1
}

# Return the same size of a cell in another flavour, or NULL
proc twin {inst flavour} {
    lassign [flavour_of [[$inst getMaster] getName]] base
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

# Return the standard cells that count for the SLVT share
proc logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$master isFiller]
            || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc slvt_count {cells} {
    set count 0
    foreach inst $cells {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Return every cell's master, size, place and orientation, and every net's wire
proc layout_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set base [lindex [flavour_of [$master getName]] 0]
        if {$base eq ""} {
            set base [$master getName]
        }
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list $base [$master getWidth] [$master getHeight] $x $y \
            [$inst getOrient] [$inst getPlacementStatus] [[$master getLib] getName]]
    }
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] none
        } else {
            dict set wires [$net getName] [$wire count]
        }
    }
    return [list $cells $wires]
}

# Fail on any moved, resized, added or removed cell and on any changed wire
proc check_layout {before after} {
    lassign $before cells_before wires_before
    lassign $after cells_after wires_after
    set faults {}
    if {[dict size $cells_before] != [dict size $cells_after]} {
        lappend faults "cell count [dict size $cells_before] -> [dict size $cells_after]"
    }
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend faults "cell $name removed"
            continue
        }
        # The library name changes with the flavour, so it is left out
        set old [lrange $state 0 6]
        set new [lrange [dict get $cells_after $name] 0 6]
        if {$old ne $new} {
            lappend faults "cell $name: $old -> $new"
        }
    }
    if {[dict size $wires_before] != [dict size $wires_after]} {
        lappend faults "net count [dict size $wires_before] -> [dict size $wires_after]"
    }
    dict for {name wire} $wires_before {
        if {![dict exists $wires_after $name]} {
            lappend faults "net $name removed"
        } elseif {[dict get $wires_after $name] ne $wire} {
            lappend faults "net $name: wire $wire -> [dict get $wires_after $name]"
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "ECO VT layout fault: $fault"
        }
        error "ECO VT: [llength $faults] layout changes beyond the threshold flavour"
    }
    puts "ECO VT: layout check passed, [dict size $cells_after] cells and [dict size $wires_after] nets unchanged but for flavour"
}

# Return every cell's master name
proc masters {block} {
    set names [dict create]
    foreach inst [$block getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

set before [layout_state $block]
set masters_before [masters $block]

# Swap one cell to another size to prove that the layout check fails
if {[info exists ::env(ISPICA_VT_DAMAGE)] && $::env(ISPICA_VT_DAMAGE)} {
    foreach inst [$block getInsts] {
        set old [$inst getMaster]
        if {[regexp {^BUFx[234]_ASAP7_75t_(L|R)$} [$old getName] -> flavour]} {
            set new [$db findMaster BUFx6f_ASAP7_75t_$flavour]
            $inst swapMaster $new
            puts "ECO VT: swapped [$inst getName] from [$old getName] ([$old getWidth] wide) to [$new getName] ([$new getWidth] wide) on purpose"
            break
        }
    }
    check_layout $before [layout_state $block]
    error "ECO VT: the layout check missed the resized cell"
}

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$parasitics.spef
}
set cells [logic_cells $block]

# Return setup WNS and TNS with scan_en at 0 and hold WNS with it free, in ps
proc measure {label} {
    lassign [slack_figures] setup total hold
    set share [expr {100.0 * [slvt_count $::cells] / [llength $::cells]}]
    puts [format "ECO VT %s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast), SLVT %.2f%% of %d cells" \
        $label $setup $total $hold $share [llength $::cells]]
    return [list $setup $total $hold $share]
}

set start [measure before]

# Return each path's endpoint and the swappable cells that drive it, with their output pins.
# Paths are read out before any swap because a swap leaves the path objects stale.
proc path_cells {paths {flops 0}} {
    set result {}
    foreach path $paths {
        set drivers {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst ne "NULL" && [swappable $inst $flops]} {
                lappend drivers [list $inst $pin]
            }
        }
        lappend result [list [get_property $path endpoint] $drivers]
    }
    return $result
}

# Swap one cell to a flavour and return the old master
proc swap_to {inst flavour} {
    set master [$inst getMaster]
    set target [twin $inst $flavour]
    if {$target eq "NULL" || ![$inst swapMaster $target]} {
        return ""
    }
    return $master
}

# Speed up the cells of the worst setup paths by one flavour at a time, up to a top flavour, and
# keep a swap only if WNS gains, or TNS gains at equal WNS.
# The resizer's own threshold swaps are not used: on this routed database they take the wires off
# the nets of every swapped cell (188 nets in one trial), so the layout check fails.
proc speed_up {top rounds} {
    global block cells flavours setup_wns setup_total setup_target slvt_used slvt_allowed
    set trials 0
    for {set round 0} {$round < $rounds && $setup_wns < $setup_target} {incr round} {
        set kept 0
        set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
            -sort_by_slack -slack_max $setup_target]
        foreach path [path_cells $paths] {
            set endpoint [lindex $path 0]
            set own [get_property $endpoint slack_max]
            foreach driver [lindex $path 1] {
                if {$own >= $setup_target} {
                    break
                }
                set inst [lindex $driver 0]
                set flavour [lindex [flavour_of [[$inst getMaster] getName]] 1]
                set index [lsearch $flavours $flavour]
                if {$index >= [lsearch $flavours $top]} {
                    continue
                }
                set faster [lindex $flavours [expr {$index + 1}]]
                if {$faster eq "SL" && $slvt_used >= $slvt_allowed} {
                    continue
                }
                set old [swap_to $inst $faster]
                if {$old eq ""} {
                    continue
                }
                incr trials
                set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
                set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
                set new_own [get_property $endpoint slack_max]
                # Once no swap raises the worst slack, a swap still counts if it raises its own
                # endpoint toward the target and costs nothing elsewhere
                if {$wns > $setup_wns + 0.01 || ($wns >= $setup_wns - 0.001 && $tns > $setup_total + 0.01)
                    || ($wns >= $setup_wns - 0.001 && $tns >= $setup_total - 0.001 && $new_own > $own + 0.5)} {
                    set setup_wns $wns
                    set setup_total $tns
                    set own $new_own
                    incr kept
                    if {$faster eq "SL"} {
                        incr slvt_used
                    }
                } else {
                    $inst swapMaster $old
                }
            }
        }
        puts [format "ECO VT: up to %s, round %d kept %d swaps of %d tried, WNS %.1f ps, TNS %.1f ps, %.0f s" \
            $top $round $kept $trials $setup_wns $setup_total [expr {[clock seconds] - $::started}]]
        if {!$kept} {
            break
        }
    }
}

# Repair setup with LVT first, and with SLVT only where LVT is not enough
set started [clock seconds]
set_case_analysis 0 [get_ports scan_en]
set slvt_used [slvt_count $cells]
set slvt_allowed [expr {int($slvt_limit * [llength $cells])}]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
speed_up L 6
speed_up SL 6
check_layout $before [layout_state $block]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports scan_en]
set after_setup [measure "after setup"]

# Slow down cells on the hold paths where their setup slack allows
set hold_swaps {}
set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max $hold_target]
puts "ECO VT: [llength $hold_paths] hold endpoints under $hold_target ps at the fast corner"
foreach path [path_cells $hold_paths 1] {
    lassign $path endpoint drivers
    set slack [get_property $endpoint slack_min]
    foreach driver [lreverse $drivers] {
        if {$slack >= $hold_target} {
            break
        }
        lassign $driver inst pin
        set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set flavour [lindex [flavour_of [[$inst getMaster] getName]] 1]
        for {set index [expr {[lsearch $flavours $flavour] - 1}]} {$index >= 0} {incr index -1} {
            set old [swap_to $inst [lindex $flavours $index]]
            if {$old eq ""} {
                break
            }
            # Setup is read here with scan_en free, which is never more optimistic than with it held
            set new_slack [get_property $endpoint slack_min]
            set setup_slack [get_property $pin slack_max]
            set new_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
            if {$new_slack > $slack + 0.01 && $new_wns >= $hold_wns - 0.01 && $setup_slack > $hold_setup_margin} {
                lappend hold_swaps [list $inst $old]
                set slack $new_slack
                set hold_wns $new_wns
            } else {
                $inst swapMaster $old
                break
            }
        }
    }
}
puts "ECO VT: [llength $hold_swaps] hold swaps kept"

# Undo hold swaps, latest first, while setup WNS with scan_en at 0 is worse than before them
set_case_analysis 0 [get_ports scan_en]
while {[llength $hold_swaps] && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_wns - 0.01} {
    lassign [lindex $hold_swaps end] inst old
    $inst swapMaster $old
    set hold_swaps [lrange $hold_swaps 0 end-1]
    puts "ECO VT: undid the hold swap of [$inst getName] for setup"
}
unset_case_analysis [get_ports scan_en]
set finish [measure after]

# Count the swaps by kind and list them
set kinds [dict create]
set out [open $::env(REPORTS_DIR)/${output}_swaps.txt w]
puts $out "# instance old_master new_master"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old [dict get $masters_before $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
        puts $out "$name $old $new"
        dict incr kinds "[lindex [flavour_of $old] 1]->[lindex [flavour_of $new] 1]"
    }
}
close $out
dict for {kind count} $kinds {
    puts "ECO VT swaps $kind: $count"
}

# Check the layout, the SLVT share and the result before writing
check_layout $before [layout_state $block]
lassign $finish setup total hold share
if {$share > 100.0 * $slvt_limit} {
    error [format "ECO VT: SLVT share %.2f%% is over %.0f%%" $share [expr {100.0 * $slvt_limit}]]
}
puts [format "ECO VT summary: setup WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps, SLVT %.2f%% -> %.2f%%" \
    [lindex $start 0] $setup [lindex $start 1] $total [lindex $start 2] $hold [lindex $start 3] $share]
orfs_write_db $::env(RESULTS_DIR)/$output.odb
