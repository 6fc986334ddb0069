# Clock gates split by location

set block [ord::get_db_block]
set limit $::env(ISPICA_CLOCK_GATE_SINKS)
set span [expr {round($::env(ISPICA_CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]

# Return the centre of a pin in database units
proc pin_centre {pin} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split pins across the longer side of their box until each part has at most limit pins and a box
# no longer than span on either side. A part is cut at the widest gap between neighbouring flops
# near its middle, so that two separate groups of flops never share a copy of the gate.
proc split_pins {pins limit span} {
    if {[llength $pins] < 2} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lappend points [list $pin {*}[pin_centre $pin]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $limit && $width <= $span && $height <= $span} {
        return [list $pins]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]

    # Cut at the widest gap within the middle half of the sorted flops
    set count [llength $sorted]
    set cut [expr {$count / 2}]
    set widest -1
    for {set i [expr {max(1, $count / 4)}]} {$i <= max(1, 3 * $count / 4) && $i < $count} {incr i} {
        set gap [expr {[lindex $sorted $i $index] - [lindex $sorted $i-1 $index]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    set sorted [lmap point $sorted {lindex $point 0}]
    return [concat [split_pins [lrange $sorted 0 $cut-1] $limit $span] [split_pins [lrange $sorted $cut end] $limit $span]]
}

# Give each part of a large gate's flops a copy of the gate beside them, on the gate's own inputs.
# One gate with a deep tree of its own comes up to 130 ps after the free taps (run 9).
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads [lmap pin [$output getITerms] {expr {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getInst] ne $gate ? $pin : [continue]}}]
    set parts [split_pins $loads $limit $span]
    if {[llength $parts] < 2} {
        continue
    }
    set index 0
    foreach part $parts {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
            set net [odb::dbNet_create $block [$output getName]_part$index]
            $net setSigType CLOCK
            foreach name {CLK ENA SE} {
                [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach pin $part {
                $pin disconnect
                $pin connect $net
            }
            incr copies
        }

        # Place the gate at its flops' centre
        set sum_x 0
        set sum_y 0
        foreach pin $part {
            lassign [pin_centre $pin] x y
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Clock: [llength $gates] clock gates, $copies copies added so that none drives more than $limit flops or spans more than $::env(ISPICA_CLOCK_GATE_SPAN) um"
