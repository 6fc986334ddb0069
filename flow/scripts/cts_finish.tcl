# Memory clocks, tap trim and timing repair after the tree

set block [ord::get_db_block]

# Return the centre of a box in database units
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the height of each buffer below a net above the registers, 1 for a buffer that drives no other,
# into the array named heights. Clock gates and the feeds of the trunk's gate taps end the walk.
proc clock_heights {net heights_name} {
    upvar #0 $heights_name heights
    set highest 0
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [string match clock_tap_*_gates [$inst getName]]} {
            continue
        }

        # Skip the tree builder's dummy loads, whose outputs are open
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set height [expr {1 + [clock_heights $output $heights_name]}]
        set heights([$inst getName]) $height
        set highest [expr {max($highest, $height)}]
    }
    return $highest
}

# Find the height of each buffer of the free clk tree
array unset ::clock_height
set leaf_depth [clock_heights [[$block findBTerm clk] getNet] ::clock_height]
set branch_height 4
set branch_buffers {}
foreach name [array names ::clock_height] {
    if {$::clock_height($name) == $branch_height && ![string match clock_trunk* $name]} {
        lappend branch_buffers [$block findInst $name]
    }
}

# Give each memory a branch of two buffers from the nearest tree buffer three levels above the leaves:
# one beside the tree buffer drives the wire, and one beside the macro drives its clock pin. The macro
# pin's 25 fF at the end of a long wire would cost over 100 ps, and the wire hung straight on the tree
# buffer would slow the registers below it.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::memory_clock_pins {
    set memory [$block findInst [lindex $entry 0]]
    set pin [$memory findITerm clk]
    lassign [box_centre [$pin getBBox]] pin_x pin_y
    set nearest ""
    set best 0
    foreach candidate $branch_buffers {
        lassign [box_centre [$candidate getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $candidate
            set best $distance
        }
    }
    set name [string map {/ _} [$memory getName]]
    set driver [odb::dbInst_create $block $buffer_master memory_clock_driver_$name]
    set receiver [odb::dbInst_create $block $buffer_master memory_clock_buffer_$name]
    set wire [odb::dbNet_create $block memory_clock_wire_$name]
    set net [odb::dbNet_create $block memory_clock_$name]
    $wire setSigType CLOCK
    $net setSigType CLOCK
    [$driver findITerm A] connect [[$nearest findITerm Y] getNet]
    [$driver findITerm Y] connect $wire
    [$receiver findITerm A] connect $wire
    [$receiver findITerm Y] connect $net
    $pin connect $net

    # Place the driver on its tree buffer and the receiver outside the macro on its pin side
    lassign [box_centre [$nearest getBBox]] tree_x tree_y
    $driver setLocation $tree_x $tree_y
    $driver setPlacementStatus PLACED
    set outside [expr {[$memory getOrient] eq "MY" ? 3 : -4}]
    $receiver setLocation [expr {$pin_x + $outside * $dbu}] [expr {min($pin_y, [[$memory getBBox] yMax] - 2 * $dbu)}]
    $receiver setPlacementStatus PLACED
    puts [format "Clock: %s on its own branch from %s (height %d of %d), %.1f um of wire" \
        [$memory getName] [$nearest getName] $branch_height $leaf_depth [expr {$best / double($dbu)}]]
}

# Return the mean late arrival in ps of the clock at the CLK pins of the named instances
proc mean_arrival {names} {
    set sum 0.0
    set count 0
    foreach name $names {
        set pin [sta::find_pin $name/CLK]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Return the distance from a pin's driver to the pin, in um
proc clock_wire_length {pin} {
    set block [ord::get_db_block]
    lassign [[$pin getInst] getLocation] x y
    foreach term [[$pin getNet] getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] from_x from_y
            return [expr {(abs($x - $from_x) + abs($y - $from_y)) / double([$block getDbUnitsPerMicron])}]
        }
    }
    return 0.0
}

# Put a number of pad buffers in front of a pin, spread evenly from the net's driver to the pin, so
# that they also repeat a long trunk wire. Placed all at the pin, they left one tap behind about
# 200 um of unbuffered trunk wire, 60 ps at placement and 120 ps at global routing (run 11).
proc clock_pads {pin count {buffer ""}} {
    set block [ord::get_db_block]
    if {$buffer eq ""} {
        set buffer $::env(ISPICA_CLOCK_PAD_BUFFER)
    }
    set master [[ord::get_db] findMaster $buffer]
    lassign [[$pin getInst] getLocation] x y
    lassign [list $x $y] from_x from_y
    foreach term [[$pin getNet] getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] from_x from_y
        }
    }
    for {set pad 0} {$pad < $count} {incr pad} {
        set name clock_pad_[incr ::clock_pad_count]
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$inst findITerm A] connect [$pin getNet]
        [$inst findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        set share [expr {($pad + 1.0) / ($count + 1)}]
        $inst setLocation [expr {round($from_x + $share * ($x - $from_x))}] [expr {round($from_y + $share * ($y - $from_y))}]
        $inst setPlacementStatus PLACED
    }
}

# Take a number of pad buffers out from in front of a pin
proc clock_unpads {pin count} {
    for {set pad 0} {$pad < $count} {incr pad} {
        set net [$pin getNet]
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $input
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# Return the registers and the clock gates below a clock net, through buffers, as {registers gates}
proc clock_loads {net} {
    set registers {}
    set gates {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {![$pin isInputSignal]} {
            continue
        }
        if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lassign [clock_loads [[$inst findITerm Y] getNet]] more_registers more_gates
            lappend registers {*}$more_registers
            lappend gates {*}$more_gates
        } elseif {[string match ICG* $master]} {
            lappend gates [$inst getName]
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            lappend registers [$inst getName]
        }
    }
    return [list $registers $gates]
}

# Trim the trunk's taps and clock gates to the latest tap's mean arrival at the slow corner: pad buffers
# ahead of an early tap or gate, fewer pads where one came out late, and a late gate moved up to the
# input of its feed. What stays late is reported below.
if {[dict size $::clock_tap_info]} {
    set_propagated_clock [all_clocks]
    set ::clock_pad_count 0
    set gate_registers [dict create]
    set gate_feeds [dict create]
    dict for {tap info} $::clock_tap_info {
        set pending [dict get $info gates]
        foreach gate $pending {
            dict set gate_feeds $gate [[[$block findInst ${tap}_gates] findITerm A] getNet]
        }
        while {[llength $pending]} {
            set pending [lassign $pending gate]
            lassign [clock_loads [[[$block findInst $gate] findITerm GCLK] getNet]] registers inner
            dict set gate_registers $gate $registers
            lappend pending {*}$inner
        }
    }
    set moved {}
    set pad_delay 25.0
    set tolerance $::env(ISPICA_CLOCK_TRIM_PS)
    set pads [dict create]
    set padded {}
    for {set round 1} {$round <= 5} {incr round} {
        estimate_parasitics -placement
        set means [dict create]
        dict for {tap info} $::clock_tap_info {
            dict set means $tap [mean_arrival [dict get $info registers]]
        }
        dict for {gate names} $gate_registers {
            dict set means $gate [mean_arrival $names]
        }

        # Measure what a pad buffer gave in the last round
        set gain 0.0
        set count 0
        foreach {item added before} $padded {
            set gain [expr {$gain + ([dict get $means $item] - $before) / $added}]
            incr count
        }
        if {$count} {
            set pad_delay [expr {max(5.0, $gain / $count)}]
        }
        # Aim at the tap that was latest before any pad went in
        if {$round == 1} {
            set latest [lindex [lsort -real -decreasing -stride 2 -index 1 [dict filter $means script {item mean} {dict exists $::clock_tap_info $item}]] 0]
        }
        set target [dict get $means $latest]
        set padded {}
        set changes 0
        dict for {item mean} $means {
            if {$mean eq ""} {
                continue
            }
            set early [expr {$target - $mean}]
            set steps [expr {max(-8, min(8, round($early / $pad_delay)))}]
            set pin [[$block findInst $item] findITerm [expr {[dict exists $::clock_tap_info $item] ? "A" : "CLK"}]]
            set own [expr {[dict exists $pads $item] ? [dict get $pads $item] : 0}]
            if {$early > $tolerance && $steps > 0} {
                clock_pads $pin $steps
                dict set pads $item [expr {$own + $steps}]
                lappend padded $item $steps $mean
                incr changes
            } elseif {$early < -$tolerance && $own > 0 && $steps < 0} {
                set steps [expr {min($own, -$steps)}]
                clock_unpads $pin $steps
                dict set pads $item [expr {$own - $steps}]
                lappend padded $item [expr {-$steps}] $mean
                incr changes
            } elseif {-$early > $pad_delay && [dict exists $gate_feeds $item] && $item ni $moved} {
                # Move a gate on the free clock that is late by more than a pad to its feed's input, which
                # skips the feed buffer and its tree. A gate behind a gate must stay where it is. A
                # gate far from the trunk gets a tap buffer every 30 um on the way, since the bare
                # trunk wire read 123 ps and 100 ps of slew at global routing, and one weak pad
                # halfway still 77 ps (run 11).
                $pin disconnect
                $pin connect [dict get $gate_feeds $item]
                # The repeaters stay out of the trim's own count of pads, so that it never takes them out
                set length [clock_wire_length $pin]
                if {$length > $::env(ISPICA_CLOCK_BUFFER_DISTANCE)} {
                    clock_pads $pin [expr {int($length / $::env(ISPICA_CLOCK_BUFFER_DISTANCE))}] $::env(ISPICA_CLOCK_TAP_BUFFER)
                }
                lappend moved $item
                incr changes
            }
        }
        set last [lrange [lsort -real -decreasing -stride 2 -index 1 [dict filter $means script {item mean} {expr {$mean ne ""}}]] 0 1]
        puts [format "Clock: trim round %d, target %.1f ps (%s), latest %.1f ps (%s), %d taps and gates changed, %.1f ps a pad" \
            $round $target $latest [lindex $last 1] [lindex $last 0] $changes $pad_delay]
        if {!$changes} {
            break
        }
    }

    # Report the taps and gates against the target
    estimate_parasitics -placement
    set free {}
    dict for {tap info} $::clock_tap_info {
        set mean [mean_arrival [dict get $info registers]]
        lappend free $mean
        puts [format "Clock: %-24s %5d registers, mean arrival %.1f ps" $tap [llength [dict get $info registers]] $mean]
    }
    set gated {}
    dict for {gate names} $gate_registers {
        set mean [mean_arrival $names]
        if {$mean ne ""} {
            lappend gated $mean
            puts [format "Clock: gate %s, %d registers, mean arrival %.1f ps" $gate [llength $names] $mean]
        }
    }
    set pad_count 0
    foreach inst [$block getInsts] {
        if {[string match clock_pad_* [$inst getName]]} {
            incr pad_count
        }
    }
    set low [tcl::mathfunc::min {*}$free]
    set high [tcl::mathfunc::max {*}$free]
    puts [format "Clock: tap means %.1f to %.1f ps, %d pad buffers, %d gates moved up to their feed's input" $low $high $pad_count [llength $moved]]
    if {[llength $gated]} {
        puts [format "Clock: %d gated groups, means %.1f to %.1f ps, from %.1f to %+.1f ps off the free taps' range" [llength $gated] \
            [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] \
            [expr {min(0.0, [tcl::mathfunc::min {*}$gated] - $low)}] [expr {max(0.0, [tcl::mathfunc::max {*}$gated] - $high)}]]
    } else {
        puts "Clock: no clock gate on clk"
    }

    # Give the trunk's nets the tree builder's rule for root nets
    set rule NULL
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            set rule [$net getNonDefaultRule]
            break
        }
    }
    if {$rule ne "NULL"} {
        set count 0
        foreach net [$block getNets] {
            if {[regexp {^clock_(trunk|tap|pad)} [$net getName]]} {
                $net setNonDefaultRule $rule
                incr count
            }
        }
        puts "Clock: rule [$rule getName] on $count trunk, tap and pad nets"
    }
}

# Dummy loads held at their size, and the far registers of long leaves on leaf buffers of their own
source $::env(ISPICA_FLOW_DIR)/scripts/clock_leaf_repair.tcl
detailed_placement

# Stitch the chains again by clock leaf, now that the leaves are known: chained neighbours on one leaf
# have almost no skew between them, so their shift paths need no hold buffers
set ::scan_order leaf
source $::env(ISPICA_FLOW_DIR)/scripts/scan_stitch.tcl

# Time the ports against the built tree, then repair
set ::clock_tree_built 1
source $::env(ISPICA_SDC)
estimate_parasitics -placement

# Setup on the functional paths with scan_en at 0, as in the func mode; hold with scan_en free, so that
# the shift paths get their hold buffers too
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Connect the supplies of the new buffers
global_connect
