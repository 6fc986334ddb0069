# Clock sink grouping shared by the clock gate split, the leaf repair and the clock slew ECO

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
