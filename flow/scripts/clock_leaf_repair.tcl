# Clock leaves: dummy loads held at their size, and far registers given a buffer of their own
#
# On the routed base of run 12, 143 register clock pins were over the clock slew limit at TT (worst
# 206 ps). Two causes were read from sign-off's parasitics:
# - The tree builder's dummy loads (clkload*, about 830) had been resized by the later repairs, up to
#   INVx13 and CKINVDCx20 and into the SLVT flavour, so that their input pins loaded the leaf nets: one
#   slice B leaf of 13 registers within 32 um of its buffer carried 28 fF and read 118 ps.
# - 27 nets of the tree builder's lowest levels drove registers more than 45 um from their buffer, up
#   to 111 um, with 10 to 16 fF of wire each.
# The first is fixed by marking every dummy load dont_touch, which the repairs respect; the second by
# splitting each such net: its far registers, in groups of at most ISPICA_CLOCK_LEAF_SINKS whose box
# is at most ISPICA_CLOCK_LEAF_SPAN um on a side, each get a buffer at their centre. The split uses
# split_pins and pin_centre of clock_split_procs.tcl, which clock_gate_split.tcl has sourced before the
# tree was built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The supply pins are tied first: global_connect leaves a dont_touch cell as it is, and on run 14 the
# 686 dummy loads reached sign-off with their VDD and VSS pins on no net
global_connect
set loads 0
foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr loads
    }
}
puts "Clock: $loads dummy loads held at their size"

set reach [expr {$::env(ISPICA_CLOCK_LEAF_REACH) * $dbu}]
set master [[ord::get_db] findMaster $::env(ISPICA_CLOCK_LEAF_BUFFER)]
if {$master eq "NULL"} {
    error "clock leaf buffer $::env(ISPICA_CLOCK_LEAF_BUFFER) not found"
}

# Collect the nets first: the split creates nets of its own
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        } elseif {[[$pin getMTerm] getName] eq "CLK" && [[$pin getInst] getMaster] ne "NULL"
                  && [[[$pin getInst] getMaster] isSequential]} {
            lappend sinks $pin
        }
    }
    if {$driver eq "" || ![llength $sinks]} {
        continue
    }
    lassign [pin_centre $driver] from_x from_y
    set far [lmap pin $sinks {
        lassign [pin_centre $pin] x y
        expr {abs($x - $from_x) + abs($y - $from_y) > $reach ? $pin : [continue]}
    }]
    if {[llength $far]} {
        lappend candidates [list $net $far]
    }
}

# A far register first moves to the nearest other leaf of the same kind whose buffer lies within the
# reach: below the same clock gate for a gated register, below any free tap for a free one (the taps
# are trimmed to one arrival), with at most ISPICA_CLOCK_LEAF_TAKE registers added to any leaf. A leaf
# buffer of its own adds a stage: on run 14 the port register u_egress/egress_release sat alone behind
# one, 87.5 ps after its group's mean at SS against the 47 ps allowed, and no other leaf of its own
# tap lay within the reach.
proc clock_same_root {a b} {
    if {$a eq $b} {
        return 1
    }
    set free {^clock_tap_(west|east|s_axis|m_axis)[_a-z0-9]*$}
    return [expr {[regexp $free $a] && [regexp $free $b] && ![string match *_gates $a] && ![string match *_gates $b]}]
}
proc clock_subtree_root {net} {
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^clock_(tap|trunk)} $name]} {
            return $name
        }
        set next ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set next [$pin getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return $name
        }
        set net $next
    }
}
set leaves {}
foreach candidate $candidates {
    lassign $candidate net far
    lappend leaves $net
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && $net ni $leaves} {
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal] && [[$pin getMTerm] getName] eq "CLK" && [[[$pin getInst] getMaster] isSequential]} {
                lappend leaves $net
                break
            }
        }
    }
}
set leaf_driver [dict create]
set leaf_root [dict create]
foreach net $leaves {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            dict set leaf_driver $net [pin_centre $pin]
            dict set leaf_root $net [clock_subtree_root $net]
        }
    }
}
set taken [dict create]
set moved 0
set kept_candidates {}
foreach candidate $candidates {
    lassign $candidate net far
    if {![dict exists $leaf_root $net]} {
        lappend kept_candidates $candidate
        continue
    }
    set root [dict get $leaf_root $net]
    set left {}
    foreach pin $far {
        lassign [pin_centre $pin] x y
        set best ""
        set best_distance $reach
        dict for {other centre} $leaf_driver {
            if {$other eq $net || ![clock_same_root [dict get $leaf_root $other] $root]
                || ([dict exists $taken $other] && [dict get $taken $other] >= $::env(ISPICA_CLOCK_LEAF_TAKE))} {
                continue
            }
            lassign $centre ox oy
            set distance [expr {abs($x - $ox) + abs($y - $oy)}]
            if {$distance <= $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend left $pin
        } else {
            $pin disconnect
            $pin connect $best
            dict incr taken $best
            incr moved
        }
    }
    if {[llength $left]} {
        lappend kept_candidates [list $net $left]
    }
}
set candidates $kept_candidates
puts "Clock: $moved far registers moved to a nearer leaf of their own subtree"

set split 0
set added 0
set span [expr {round($::env(ISPICA_CLOCK_LEAF_SPAN) * $dbu)}]
foreach candidate $candidates {
    lassign $candidate net far
    foreach group [split_pins $far $::env(ISPICA_CLOCK_LEAF_SINKS) $span] {
        set name clock_leaf_[incr ::clock_leaf_count]
        set inst [odb::dbInst_create $block $master $name]
        set leaf [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $leaf
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign [pin_centre $pin] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $pin disconnect
            $pin connect $leaf
        }
        set count [llength $group]
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        incr added
    }
    incr split
}
puts "Clock: $split nets with registers over $::env(ISPICA_CLOCK_LEAF_REACH) um from their buffer split by $added leaf buffers"
