# Clock trunk of the L outline

source $::env(ISPICA_FLOW_DIR)/scripts/notch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [notch_box] notch_x0

# Return a point moved off the notch and the macros, into the core, in database units
proc clock_spot {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [notch_box] notch_x0 notch_y0
    set clear [expr {3 * [$block getDbUnitsPerMicron]}]
    for {set round 0} {$round < 4} {incr round} {
        set x [expr {max([$core xMin] + $clear, min([$core xMax] - $clear, $x))}]
        set y [expr {max([$core yMin] + $clear, min([$core yMax] - $clear, $y))}]
        set moved 0
        foreach box [concat [list [list $notch_x0 $notch_y0 [$core xMax] [$core yMax]]] $::clock_keepouts] {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 - $clear || $x >= $x1 + $clear || $y <= $y0 - $clear || $y >= $y1 + $clear} {
                continue
            }
            set exits [list [list [expr {$x0 - $clear - $x}] 0] [list [expr {$x1 + $clear - $x}] 0] \
                [list 0 [expr {$y0 - $clear - $y}]] [list 0 [expr {$y1 + $clear - $y}]]]
            set best ""
            foreach exit $exits {
                lassign $exit dx dy
                set length [expr {abs($dx) + abs($dy)}]
                if {$best eq "" || $length < [lindex $best 0]} {
                    set best [list $length $dx $dy]
                }
            }
            set x [expr {$x + [lindex $best 1]}]
            set y [expr {$y + [lindex $best 2]}]
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# Create a clock buffer on a legal spot near a point, with an output net of its own name
proc clock_buffer {name master_name x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    lassign [clock_spot $x $y] x y
    set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
    set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x / $site * $site}] [expr {$y / $row * $row}]
    $inst setPlacementStatus PLACED
    if {[string match clock_trunk* $name]} {
        incr ::clock_trunk_buffers
    }
    return $net
}

# Return the centre of a list of {x y ...} points
proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Split {x y ...} points at the median of their longer side, the given number of times
proc bisect {points levels} {
    if {$levels <= 0 || [llength $points] < 2} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] [expr {$levels - 1}]] [bisect [lrange $sorted $half end] [expr {$levels - 1}]]]
}

# Return a trunk plan over tap points {x y index}: {tap x y index}, or {node x y children} with up to four children
proc trunk_plan {points} {
    if {[llength $points] == 1} {
        return [concat tap [lindex $points 0]]
    }
    lassign [centre $points] x y
    set children {}
    foreach part [bisect $points 2] {
        lappend children [trunk_plan $part]
    }
    return [list node $x $y $children]
}

# Return the buffers on the edge between two points: the repeaters and the end buffer
proc edge_stages {x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    return [expr {max(1, int(ceil($length / $::clock_spacing)))}]
}

# Return the greatest number of buffers from a point to any leaf of a plan
proc plan_depth {plan x0 y0} {
    lassign $plan kind x y children
    set stages [edge_stages $x0 $y0 $x $y]
    if {$kind eq "node"} {
        set deepest 0
        foreach child $children {
            set deepest [expr {max($deepest, [plan_depth $child $x $y])}]
        }
        return [expr {$stages + $deepest}]
    }
    return $stages
}

# Build the buffers of an edge along an L path and return the end buffer's output net. The path turns at
# whichever corner stays out of the notch, and the extra buffers of a short branch are spread along it.
proc build_edge {prefix input x0 y0 x1 y1 stages} {
    lassign [notch_box] notch_x0 notch_y0
    set corner_x $x1
    set corner_y $y0
    if {$corner_x >= $notch_x0 && $corner_y >= $notch_y0} {
        set corner_x $x0
        set corner_y $y1
    }
    set first [expr {abs($corner_x - $x0) + abs($corner_y - $y0)}]
    set length [expr {$first + abs($x1 - $corner_x) + abs($y1 - $corner_y)}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        if {$along <= $first && $first > 0} {
            set x [expr {$x0 + ($corner_x - $x0) * $along / $first}]
            set y [expr {$y0 + ($corner_y - $y0) * $along / $first}]
        } else {
            set rest [expr {$length - $first}]
            set share [expr {$rest > 0 ? ($along - $first) / $rest : 1.0}]
            set x [expr {$corner_x + ($x1 - $corner_x) * $share}]
            set y [expr {$corner_y + ($y1 - $corner_y) * $share}]
        }
        set name [expr {$stage == $stages ? $prefix : "${prefix}_repeater_$stage"}]
        set net [clock_buffer $name $::env(ISPICA_CLOCK_TRUNK_BUFFER) $x $y $net]
    }
    return $net
}

# Build a plan below a net driven at a point, so that every leaf ends the same number of buffers after it
proc build_plan {plan input x0 y0 prefix depth} {
    lassign $plan kind x y children
    if {$kind eq "node"} {
        set below 0
        foreach child $children {
            set below [expr {max($below, [plan_depth $child $x $y])}]
        }
        set net [build_edge $prefix $input $x0 $y0 $x $y [expr {$depth - $below}]]
        set index 0
        foreach child $children {
            build_plan $child $net $x $y ${prefix}_$index $below
            incr index
        }
        return
    }

    # Drive the tap. The feed of its clock gates branches off one trunk buffer earlier, because a gate and
    # the tree below it take about one buffer's delay more than the tap's own tree.
    set tap [lindex $::clock_taps [lindex $plan 3]]
    set name [dict get $tap name]
    set before $input
    set gate_input $input
    if {$depth > 1} {
        set before [build_edge ${name}_trunk $input $x0 $y0 $x $y [expr {$depth - 1}]]
        set gate_input [[[[ord::get_db_block] findInst ${name}_trunk] findITerm A] getNet]
    }
    set tap_net [clock_buffer $name $::env(ISPICA_CLOCK_TAP_BUFFER) $x $y $before]
    foreach pin [dict get $tap pins] {
        $pin disconnect
        $pin connect $tap_net
    }
    lappend ::clock_tree_nets [$tap_net getName]
    dict set ::clock_tap_info $name [dict create registers [lmap pin [dict get $tap pins] {[$pin getInst] getName}] \
        gates {} kind [dict get $tap kind] leg [dict get $tap leg]]
    set gates [dict get $tap gates]
    if {[llength $gates]} {
        lassign [centre [lmap pin $gates {clock_pin_point $pin}]] gate_x gate_y
        set gate_net [clock_buffer ${name}_gates $::env(ISPICA_CLOCK_TAP_BUFFER) $gate_x $gate_y $gate_input]
        foreach pin $gates {
            $pin disconnect
            $pin connect $gate_net
        }
        lappend ::clock_tree_nets [$gate_net getName]
        dict set ::clock_tap_info $name gates [lmap pin $gates {[$pin getInst] getName}]
    }
}

# Return {x y} of a pin's instance centre in database units
proc clock_pin_point {pin} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::clock_spacing [expr {$::env(ISPICA_CLOCK_SPACING) * $dbu}]
set ::clock_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set ::clock_trunk_buffers 0
set ::clock_tree_nets {}
set ::clock_tap_info [dict create]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Sort the clk sinks into registers and clock gates
set registers {}
set gates {}
set others {}
foreach pin [$clock_net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
        lappend gates $pin
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        lappend registers $pin
    } elseif {[$pin isInputSignal]} {
        lappend others $pin
    }
}
puts "Clock: clk reaches [llength $registers] registers and [llength $gates] clock gates directly, [llength $others] other pins stay on the port net"

# List the nets behind the clock gates, gates behind gates too
set gated_nets {}
set pending $gates
set gated_registers 0
while {[llength $pending]} {
    set pending [lassign $pending pin]
    set net [[[$pin getInst] findITerm GCLK] getNet]
    if {$net eq "NULL" || [$net getName] in $gated_nets} {
        continue
    }
    lappend gated_nets [$net getName]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
            lappend pending $load
        } else {
            incr gated_registers
        }
    }
}
puts "Clock: [llength $gated_nets] gated clock nets with $gated_registers loads"

# Find the port registers of each stream group on clk, as sign-off does
set port_groups {s_axis s_axis_* m_axis {m_axis_* m_desc_*}}
set on_clock [dict create]
foreach pin $registers {
    dict set on_clock [[$pin getInst] getName] $pin
}
set port_of [dict create]
foreach {group patterns} $port_groups {
    set found {}
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                lappend found [[sta::sta_to_db_inst [$pin instance]] getName]
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                lappend found [[sta::sta_to_db_inst [$pin instance]] getName]
            }
        }
    }
    set elsewhere 0
    foreach name [lsort -unique $found] {
        if {[dict exists $on_clock $name] && ![dict exists $port_of $name]} {
            dict set port_of $name $group
        } elseif {![dict exists $on_clock $name]} {
            incr elsewhere
        }
    }
    puts "Clock: $group port registers found, $elsewhere of them off the free clock"
}

# Put each register with a point {x y pin} into its leg, and each port register into its group's tap in that leg
set legs {west east}
set leg_points [dict create west {} east {}]
set port_points [dict create]
foreach pin $registers {
    lassign [clock_pin_point $pin] x y
    set leg [expr {$x < $notch_x0 ? "west" : "east"}]
    set name [[$pin getInst] getName]
    if {[dict exists $port_of $name]} {
        dict lappend port_points [dict get $port_of $name]_$leg [list $x $y $pin]
    } else {
        dict lappend leg_points $leg [list $x $y $pin]
    }
}

# Partition each leg's other registers by region into taps of at most ISPICA_CLOCK_TAP_SINKS
set ::clock_taps {}
foreach leg $legs {
    set points [dict get $leg_points $leg]
    if {![llength $points]} {
        continue
    }
    set levels [expr {int(ceil(log(max(1.0, [llength $points] / double($::env(ISPICA_CLOCK_TAP_SINKS)))) / log(2)))}]
    set index 0
    foreach part [bisect $points $levels] {
        lassign [centre $part] x y
        lappend ::clock_taps [dict create name clock_tap_${leg}_$index leg $leg kind region x $x y $y \
            pins [lmap point $part {lindex $point 2}] gates {}]
        incr index
    }
}
dict for {group points} $port_points {
    lassign [centre $points] x y
    set leg [lindex [split $group _] end]
    lappend ::clock_taps [dict create name clock_tap_$group leg $leg kind port x $x y $y \
        pins [lmap point $points {lindex $point 2}] gates {}]
}

# Give each clock gate to the nearest region tap of its leg
foreach pin $gates {
    lassign [clock_pin_point $pin] x y
    set leg [expr {$x < $notch_x0 ? "west" : "east"}]
    set nearest -1
    set best 0
    set index 0
    foreach tap $::clock_taps {
        if {[dict get $tap kind] eq "region" && [dict get $tap leg] eq $leg} {
            set distance [expr {abs([dict get $tap x] - $x) + abs([dict get $tap y] - $y)}]
            if {$nearest < 0 || $distance < $best} {
                set nearest $index
                set best $distance
            }
        }
        incr index
    }
    if {$nearest < 0} {
        set nearest 0
    }
    set tap [lindex $::clock_taps $nearest]
    dict lappend tap gates $pin
    lset ::clock_taps $nearest $tap
}

# Plan one trunk a leg from the root buffer at the pin, then build it with equal buffers to every tap
set root_box [$clock_port getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {[$core yMin]}]
set root_net [clock_buffer clock_trunk_root $::env(ISPICA_CLOCK_TRUNK_BUFFER) $root_x $root_y $clock_net]
set plans {}
set depth 0
foreach leg $legs {
    set points {}
    set index 0
    foreach tap $::clock_taps {
        if {[dict get $tap leg] eq $leg} {
            lappend points [list [dict get $tap x] [dict get $tap y] $index]
        }
        incr index
    }
    if {[llength $points]} {
        set plan [trunk_plan $points]
        lappend plans $leg $plan
        set depth [expr {max($depth, [plan_depth $plan $root_x $root_y])}]
    }
}
foreach {leg plan} $plans {
    build_plan $plan $root_net $root_x $root_y clock_trunk_$leg $depth
}

# Report the taps
foreach tap $::clock_taps {
    set inst [$block findInst [dict get $tap name]]
    lassign [$inst getLocation] x y
    puts [format "Clock: %-24s %-6s %-4s %5d registers %3d gates at (%.1f, %.1f) um" [dict get $tap name] \
        [dict get $tap kind] [dict get $tap leg] [llength [dict get $tap pins]] [llength [dict get $tap gates]] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "Clock: trunk of $::clock_trunk_buffers buffers, [expr {$depth + 1}] from the pin to every tap buffer, [llength $::clock_tree_nets] tap and gate feed nets"

# Let the tree builder buffer the taps, the gate feeds, the gated nets and reg_clk, and nothing above them
lappend ::clock_tree_nets {*}$gated_nets [[[$block findBTerm reg_clk] getNet] getName]
# Buffer every long clock wire below the taps and gates: one leaf below a slice B gate copy ran
# 124 um from its buffer, with 401 ps of clock slew at TT (run 10)
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(ISPICA_CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(ISPICA_CLOCK_CLUSTER_DIAMETER) -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -distance_between_buffers $::env(ISPICA_CLOCK_BUFFER_DISTANCE) -clk_nets [join $::clock_tree_nets " "]]
