# Detailed routing of the changed nets of a routed block
#
# The router reads the guides of every net and rips up any net near a violation from its fourth
# iteration on, so a plain detailed_route on a routed block reroutes the whole block (2.1 million
# violations at 30% of the first iteration, run 10). Here the nets that keep their wires lose their
# guides and have their wires marked FIXED for the route, so that only the nets without a wire are
# routed, and every other wire stays exactly as it was.

# Return the four operands of a RECT op from the raw wire data, which the decoder's getRect cannot
# hand to Tcl
proc eco_rect_deltas {wire index} {
    set deltas {}
    for {set k $index} {$k < $index + 4} {incr k} {
        lappend deltas [$wire getData $k]
    }
    return $deltas
}

# Encode a wire again with another wire type, keeping every op and non-default rule
proc eco_set_wire_type {wire type} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch -- $op {
            0 { lappend ops [list path $id [$decoder getLayer] ""] }
            1 { lappend ops [list junction $id [$decoder getLayer] [$decoder getJunctionValue]] }
            2 { lappend ops [list short $id [$decoder getLayer] [$decoder getJunctionValue]] }
            3 { lappend ops [list virtual $id [$decoder getLayer] [$decoder getJunctionValue]] }
            4 { lappend ops [list point $id [$decoder getPoint]] }
            5 { lappend ops [list point $id [$decoder getPoint_ext]] }
            6 { lappend ops [list via $id [$decoder getVia]] }
            7 { lappend ops [list techvia $id [$decoder getTechVia]] }
            8 { lappend ops [list rect $id [eco_rect_deltas $wire $id]] }
            9 { lappend ops [list iterm $id [$decoder getITerm]] }
            10 { lappend ops [list bterm $id [$decoder getBTerm]] }
            11 {
                set last [lindex $ops end]
                lset ops end [linsert $last 4 [$decoder getRule]]
            }
            default {
                error "ECO route: op $op of net [[$wire getNet] getName] is not handled"
            }
        }
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set map [dict create]
    foreach entry $ops {
        lassign $entry kind id value extra rule
        switch -- $kind {
            path {
                if {$rule ne ""} {
                    $encoder newPath $value $type $rule
                } else {
                    $encoder newPath $value $type
                }
            }
            junction {
                if {$rule ne ""} {
                    $encoder newPath [dict get $map $extra] $type $rule
                } else {
                    $encoder newPath [dict get $map $extra] $type
                }
            }
            short {
                if {$rule ne ""} {
                    $encoder newPathShort [dict get $map $extra] $value $type $rule
                } else {
                    $encoder newPathShort [dict get $map $extra] $value $type
                }
            }
            virtual {
                if {$rule ne ""} {
                    $encoder newPathVirtualWire [dict get $map $extra] $value $type $rule
                } else {
                    $encoder newPathVirtualWire [dict get $map $extra] $value $type
                }
            }
            point { dict set map $id [$encoder addPoint {*}$value] }
            via { dict set map $id [$encoder addVia $value] }
            techvia { dict set map $id [$encoder addTechVia $value] }
            rect { $encoder addRect {*}$value }
            iterm { $encoder addITerm $value }
            bterm { $encoder addBTerm $value }
        }
    }
    $encoder end
}

# Route the nets without a wire after global_route -end_incremental, and return their count
proc eco_route_changed_nets {route_args} {
    set block [ord::get_db_block]
    set fixed {}
    set open 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr open
            continue
        }
        $net clearGuides
        eco_set_wire_type [$net getWire] FIXED
        lappend fixed $net
    }
    puts "ECO route: [llength $fixed] wires kept and marked FIXED, $open nets to route"
    detailed_route {*}$route_args

    # Restore the kept wires' type
    foreach net $fixed {
        eco_set_wire_type [$net getWire] ROUTED
    }
    return $open
}
