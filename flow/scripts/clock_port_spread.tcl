# Port spread step of the timing ECO: slow an early port register group's own clock branch by
# threshold flavour
#
# The plan's own target holds the registers of one port group within 5% of the clock period of each
# other at every corner (make check-targets, port_skew). The tree is balanced on estimated wires; on
# run 16's routed wires the m_axis group read 346.8 to 397.4 ps at the slow corner: four descriptor
# registers on a clock tap of their own (clock_tap_m_axis_west) came 25 ps before the next register
# of the group. For each group over its target less a margin, this step takes the registers earlier
# than the group's latest less that target (the early set) and the clock buffers whose every sink is
# an early register's clock pin (the early set's own branch), and swaps those buffers one threshold
# flavour slower (SL to L, L to R), one buffer at a time, until the group meets its target less the
# margin or no buffer of the branch can be slowed further. A flavour swap moves no cell and no wire:
# ASAP7's flavours share one footprint, which the step checks for every master it swaps in. A swap
# is kept only if the setup and hold slack at every pin of the early registers stays at least the
# smaller of its value before the step and the timing ECO's targets (5 ps setup, 2 ps hold). Run 16's
# first try swapped the whole branch at once: spread 31.9 ps, but shift-mode hold at two early
# registers' scan inputs fell from 19.0 to -14.4 ps, so every swap was taken back. The step
# measures on the input's routed parasitics, as the check does.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(ISPICA_FLOW_DIR)/scripts/worst_endpoints.tcl
source $::env(ISPICA_FLOW_DIR)/../scripts/port_clock.tcl

set input $::env(ISPICA_SPREAD_INPUT)
set output $::env(ISPICA_SPREAD_OUTPUT)
set report_file $::env(REPORTS_DIR)/${output}.txt
load_routed_design $input.odb
read_routed_timing $::env(RESULTS_DIR)/$input.spef
set block [ord::get_db_block]
set db [ord::get_db]
set corners {slow fast}
sta::worst_slack -max

set margin 5.0
set setup_floor 5.0
set hold_floor 2.0
set flavours {SL L R}

set report [open $report_file w]
proc note {text} {
    puts "Port spread: $text"
    puts $::report $text
}

# Return each corner's spread of a group's arrivals as a dict, and the slow corner's {ps name} list
proc group_spread {registers clock} {
    sta::worst_slack -max
    lassign [group_arrivals $registers $clock $::corners] arrivals unclocked
    if {[llength $unclocked]} {
        error "Port spread: [llength $unclocked] port registers without a propagated $clock arrival"
    }
    set spreads [dict create]
    dict for {corner entries} $arrivals {
        set values [lmap entry $entries {lindex $entry 0}]
        dict set spreads $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    return [list $spreads [dict get $arrivals slow]]
}

# Return the driving instance of a net, or ""
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Return a clock buffer's input and output pins, or {} for any other cell
proc buffer_pins {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
        return {}
    }
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set in $iterm
        } elseif {[$iterm isOutputSignal]} {
            set out $iterm
        }
    }
    if {$in eq "" || $out eq ""} {
        return {}
    }
    return [list $in $out]
}

# Return the instances whose clock pins a net reaches through buffers and inverters; a pin of any
# other cell that is not a register's clock pin is returned as "other". A buffer that drives nothing
# (the tree's dummy loads) adds no sink.
proc branch_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pins [buffer_pins $inst]
        if {[llength $pins]} {
            lappend sinks {*}[branch_sinks [[lindex $pins 1] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
            lappend sinks [$inst getName]
        } else {
            lappend sinks other
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend sinks other
    }
    return $sinks
}

# Return the clock buffers above a register (a timer name) whose every sink is in the early set (by
# database names), nearest first
proc own_branch {name early} {
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    set net [[$inst findITerm CLK] getNet]
    set branch {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![llength [buffer_pins $driver]]} {
            break
        }
        foreach sink [branch_sinks [[lindex [buffer_pins $driver] 1] getNet]] {
            if {![dict exists $early $sink]} {
                return $branch
            }
        }
        lappend branch $driver
        set net [[lindex [buffer_pins $driver] 0] getNet]
    }
    return $branch
}

# Return the next slower flavour's master of a cell, or NULL
proc slower_master {inst} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base flavour]} {
        return NULL
    }
    set index [lsearch $::flavours $flavour]
    if {$index == [llength $::flavours] - 1} {
        return NULL
    }
    return [$::db findMaster ${base}_ASAP7_75t_[lindex $::flavours [expr {$index + 1}]]]
}

# Fail unless two masters share one footprint: size, pins and pin shapes
proc same_footprint {old new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "Port spread: [$new getName] is not the size of [$old getName]"
    }
    foreach mterm [$old getMTerms] {
        set twin [$new findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            error "Port spread: [$new getName] has no pin [$mterm getName]"
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set twin_shapes {}
        foreach mpin [$twin getMPins] {
            foreach box [$mpin getGeometry] {
                lappend twin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $shapes] ne [lsort $twin_shapes]} {
            error "Port spread: pin [$mterm getName] of [$new getName] differs from [$old getName]"
        }
    }
}

# Worst setup and hold slack in ps at every pin of the given registers
proc register_slacks {names} {
    set slacks [dict create]
    foreach name $names {
        foreach pin [get_pins -of_objects [sta::find_instance $name]] {
            set pin_name [get_full_name $pin]
            foreach {kind property} {setup slack_max hold slack_min} {
                set value [get_property $pin $property]
                if {[string is double -strict $value] && abs($value) < 1e20} {
                    dict set slacks $pin_name $kind [expr {double($value)}]
                }
            }
        }
    }
    return $slacks
}

set clock_pins [register_clock_pins]
set swapped {}
foreach {group clock patterns} $port_groups {
    set registers [dict get [port_registers $patterns $clock $clock_pins] registers]
    if {![dict size $registers]} {
        error "Port spread: no port register found for $group"
    }
    set limit [expr {floor(0.05 * round(1e12 * [[sta::find_clock $clock] period]))}]
    set goal [expr {$limit - $margin}]
    lassign [group_spread $registers $clock] spreads slow_entries
    note [format "%s: spread %s ps, target %.0f ps, the step's goal %.0f ps" $group \
        [join [lmap {corner value} $spreads {format "%s %.1f" $corner $value}] ", "] $limit $goal]
    if {[tcl::mathfunc::max {*}[dict values $spreads]] <= $goal} {
        continue
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $slow_entries {lindex $entry 0}]]
    # The early registers by timer name, and by the database's name, which escapes brackets
    set early [dict create]
    set early_db [dict create]
    foreach entry $slow_entries {
        if {[lindex $entry 0] < $latest - $goal} {
            dict set early [lindex $entry 1] [lindex $entry 0]
            dict set early_db [[sta::sta_to_db_inst [sta::find_instance [lindex $entry 1]]] getName] 1
        }
    }
    note [format "%s: %d early registers, before %.1f ps at the slow corner: %s" $group [dict size $early] \
        [expr {$latest - $goal}] [join [dict keys $early] " "]]
    # The branch's buffers, those above the most early registers first, and of those the farthest
    # from the registers first, so that each swap moves the early set together
    set branch [dict create]
    set depths [dict create]
    set served [dict create]
    foreach name [dict keys $early] {
        set depth 0
        foreach inst [own_branch $name $early_db] {
            dict set branch [$inst getName] $inst
            dict set depths [$inst getName] [incr depth]
            dict lappend served [$inst getName] $name
        }
    }
    if {![dict size $branch]} {
        note "$group: the early registers share every clock buffer with other sinks; nothing to slow"
        continue
    }
    set order {}
    dict for {name inst} $branch {
        lappend order [list $name [llength [lsort -unique [dict get $served $name]]] [dict get $depths $name]]
    }
    # lsort is stable: by depth, then by the count of early registers served
    set order [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $order]]
    note "$group: own branch, in swap order: [join [lmap entry $order {lindex $entry 0}] { }]"

    # One buffer one flavour slower at a time, until the group meets the goal. A swap after which a
    # pin of an early register falls under the smaller of its slack before the step and the floor is
    # taken back, and that buffer is not swapped again.
    set slacks_before [register_slacks [dict keys $early]]
    set met 0
    set blocked [dict create]
    for {set pass 1} {$pass < [llength $flavours] && !$met} {incr pass} {
        foreach entry $order {
            set name [lindex $entry 0]
            if {[dict exists $blocked $name]} {
                continue
            }
            set inst [dict get $branch $name]
            set old [$inst getMaster]
            set new [slower_master $inst]
            if {$new eq "NULL"} {
                continue
            }
            same_footprint $old $new
            replace_cell $name [$new getName]
            lassign [group_spread $registers $clock] spreads slow_entries
            set slacks_after [register_slacks [dict keys $early]]
            set losses {}
            dict for {pin before} $slacks_before {
                foreach {kind floor} [list setup $setup_floor hold $hold_floor] {
                    if {![dict exists $before $kind]} {
                        continue
                    }
                    set was [dict get $before $kind]
                    set now [dict get $slacks_after $pin $kind]
                    if {$now < min($was, $floor)} {
                        lappend losses [format "%s %s %.1f -> %.1f ps" $pin $kind $was $now]
                    }
                }
            }
            if {[llength $losses]} {
                replace_cell $name [$old getName]
                dict set blocked $name 1
                note "$group: $name to [$new getName] taken back: [join $losses {; }]"
                continue
            }
            lappend swapped [list $name [$old getName] [$new getName]]
            note [format "%s: %s %s -> %s, spread %s ps" $group $name [$old getName] [$new getName] \
                [join [lmap {corner value} $spreads {format "%s %.1f" $corner $value}] ", "]]
            if {[tcl::mathfunc::max {*}[dict values $spreads]] <= $goal} {
                set met 1
                break
            }
        }
    }
    lassign [group_spread $registers $clock] spreads slow_entries
    set slacks_after [register_slacks [dict keys $early]]
    note [format "%s: %s, spread %s ps" $group [expr {$met ? "goal met" : "goal not met"}] \
        [join [lmap {corner value} $spreads {format "%s %.1f" $corner $value}] ", "]]
    set worst [dict create setup 1e30 hold 1e30]
    dict for {pin after} $slacks_after {
        foreach kind {setup hold} {
            if {[dict exists $after $kind]} {
                dict set worst $kind [expr {min([dict get $worst $kind], [dict get $after $kind])}]
            }
        }
    }
    note [format "%s: worst slack at the early registers' pins after the swaps: setup %.1f ps, hold %.1f ps" \
        $group [dict get $worst setup] [dict get $worst hold]]
}

foreach entry $swapped {
    note "swap [join $entry { }]"
}
# Setup over the block as the timing ECO reads it, in func (scan_en at 0); hold in both modes
set_case_analysis 0 [get_ports scan_en]
set block_setup [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
note [format "%d swaps kept; worst setup %.1f ps (scan_en at 0), hold %.1f ps over the block" [llength $swapped] \
    $block_setup [sta::worst_slack -min]]
close $report
orfs_write_db $::env(RESULTS_DIR)/$output.odb
