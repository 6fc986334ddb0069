# Detailed routing of the changed nets of a routed block
#
# The router reads the guides of every net and rips up any net near a violation from its fourth
# iteration on, so a plain detailed_route on a routed block reroutes the whole block (2.1 million
# violations at 30% of the first iteration, run 10). Marking the kept wires FIXED did not help: the
# route of 686 changed nets grew to 28 GB in its first iteration (run 11). Here every kept net is
# made special for the route, with its metal copied as special wiring, as the supply nets are; the
# router then treats it as fixed metal, and only the nets without a wire are routed.

# Return the four operands of a RECT op from the raw wire data, which the decoder's getRect cannot
# hand to Tcl
proc eco_rect_deltas {wire index} {
    set deltas {}
    for {set k $index} {$k < $index + 4} {incr k} {
        lappend deltas [$wire getData $k]
    }
    return $deltas
}

# A wire as its ops, with each path's non-default rule, for eco_encode_wire
proc eco_wire_ops {wire} {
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
    return $ops
}

# Write a net's wire again from the ops that eco_wire_ops gave
proc eco_encode_wire {net ops} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set map [dict create]
    foreach entry $ops {
        lassign $entry kind id value extra rule
        switch -- $kind {
            path {
                if {$rule ne ""} {
                    $encoder newPath $value ROUTED $rule
                } else {
                    $encoder newPath $value ROUTED
                }
            }
            junction {
                if {$rule ne ""} {
                    $encoder newPath [dict get $map $extra] ROUTED $rule
                } else {
                    $encoder newPath [dict get $map $extra] ROUTED
                }
            }
            short {
                if {$rule ne ""} {
                    $encoder newPathShort [dict get $map $extra] $value ROUTED $rule
                } else {
                    $encoder newPathShort [dict get $map $extra] $value ROUTED
                }
            }
            virtual {
                if {$rule ne ""} {
                    $encoder newPathVirtualWire [dict get $map $extra] $value ROUTED $rule
                } else {
                    $encoder newPathVirtualWire [dict get $map $extra] $value ROUTED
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
    return $wire
}

# A wire's raw op codes and operands, to compare a wire written again with the one it copies
proc eco_wire_raw {wire} {
    set raw {}
    set length [$wire length]
    for {set k 0} {$k < $length} {incr k} {
        lappend raw [$wire getOpcode $k] [$wire getData $k]
    }
    return $raw
}

# A net's global routing guides, to be given back after the route
proc eco_net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}

proc eco_restore_guides {net guides} {
    foreach entry $guides {
        lassign $entry layer via_layer x0 y0 x1 y1 congested jumper term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
}

# Width of a wire on a layer, under the path's non-default rule if it has one
proc eco_layer_width {layer ndr} {
    if {$ndr ne "" && $ndr ne "NULL"} {
        set rule [$ndr getLayerRule $layer]
        if {$rule ne "NULL"} {
            return [$rule getWidth]
        }
    }
    return [$layer getWidth]
}

# Keep-out of the cells that a change placed, resized or moved, on the lower metal layers
#
# A new cell lands where the base had only fill, and base wires may pass over that place: the held
# route reads both the cell's metal and the held wire as fixed, and so reports nothing where they
# meet. On run 16's late change 58 M2 shorts stood between held nets and the new flops' own M2 (an
# SDFH cell draws M2 inside), and LVS found 25 shorts through the new cells. Each changed cell's pin
# and obstruction shapes on M1 and M2 are taken here, grown by a margin that covers the layers'
# spacing and end-of-line keep-out, and a held net whose metal on those layers touches one of them
# is routed again instead of held (eco_route_once).
set ::eco_keepout_layers {M1 M2}
set ::eco_keepout_bin 2000
set ::eco_keepout_bins [dict create]
set ::eco_keepout_count 0
set ::eco_via_boxes [dict create]

# A master's box in the block's coordinates, for an instance at (x, y) with its orientation
proc eco_place_box {orient x y width height bx0 by0 bx1 by1} {
    switch -- $orient {
        R0 { return [list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]] }
        MX { return [list [expr {$x + $bx0}] [expr {$y + $height - $by1}] [expr {$x + $bx1}] [expr {$y + $height - $by0}]] }
        MY { return [list [expr {$x + $width - $bx1}] [expr {$y + $by0}] [expr {$x + $width - $bx0}] [expr {$y + $by1}]] }
        R180 { return [list [expr {$x + $width - $bx1}] [expr {$y + $height - $by1}] [expr {$x + $width - $bx0}] [expr {$y + $height - $by0}]] }
        default { error "ECO route: orientation $orient is not handled" }
    }
}

proc eco_keepout_add {layer box} {
    lassign $box x0 y0 x1 y1
    set bin $::eco_keepout_bin
    for {set ix [expr {int(floor(double($x0) / $bin))}]} {$ix <= int(floor(double($x1) / $bin))} {incr ix} {
        for {set iy [expr {int(floor(double($y0) / $bin))}]} {$iy <= int(floor(double($y1) / $bin))} {incr iy} {
            dict lappend ::eco_keepout_bins "$layer,$ix,$iy" $box
        }
    }
    incr ::eco_keepout_count
}

# Set the keep-out from a list of instances; margin in database units
proc eco_keepout {insts margin} {
    set ::eco_keepout_bins [dict create]
    set ::eco_keepout_count 0
    foreach inst $insts {
        set master [$inst getMaster]
        set orient [$inst getOrient]
        lassign [$inst getLocation] x y
        set width [$master getWidth]
        set height [$master getHeight]
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $::eco_keepout_layers} {
                continue
            }
            lassign [eco_place_box $orient $x $y $width $height [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            eco_keepout_add [$layer getName] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
    puts "ECO route: keep-out of [llength $insts] changed cells, $::eco_keepout_count shapes on $::eco_keepout_layers"
}

# Set the keep-out from boxes given as {layer x0 y0 x1 y1} in database units
proc eco_keepout_boxes {boxes} {
    set ::eco_keepout_bins [dict create]
    set ::eco_keepout_count 0
    set ::eco_keepout_layers {}
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ni $::eco_keepout_layers} {
            lappend ::eco_keepout_layers $layer
        }
        eco_keepout_add $layer [list $x0 $y0 $x1 $y1]
    }
}

# Return the routed signal nets whose metal touches the keep-out
proc eco_nets_in_keepout {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[eco_hold_wire $net] < 0} {
            lappend nets $net
        } else {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
        }
    }
    return $nets
}

# 1 if a box on a layer touches the keep-out
proc eco_keepout_hit {layer x0 y0 x1 y1} {
    if {$::eco_keepout_count == 0 || $layer ni $::eco_keepout_layers} {
        return 0
    }
    set bin $::eco_keepout_bin
    for {set ix [expr {int(floor(double($x0) / $bin))}]} {$ix <= int(floor(double($x1) / $bin))} {incr ix} {
        for {set iy [expr {int(floor(double($y0) / $bin))}]} {$iy <= int(floor(double($y1) / $bin))} {incr iy} {
            if {![dict exists $::eco_keepout_bins "$layer,$ix,$iy"]} {
                continue
            }
            foreach box [dict get $::eco_keepout_bins "$layer,$ix,$iy"] {
                lassign $box k0 l0 k1 l1
                if {$x0 < $k1 && $k0 < $x1 && $y0 < $l1 && $l0 < $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# 1 if a via placed at (x, y) has metal in the keep-out
proc eco_via_hit {via x y} {
    if {$::eco_keepout_count == 0} {
        return 0
    }
    set key [$via getName]
    if {![dict exists $::eco_via_boxes $key]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set ::eco_via_boxes $key $boxes
    }
    foreach entry [dict get $::eco_via_boxes $key] {
        lassign $entry layer x0 y0 x1 y1
        if {[eco_keepout_hit $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]} {
            return 1
        }
    }
    return 0
}

# Copy a regular wire's metal into special wiring of the same net: each segment as a rectangle with
# its ends extended as the wire's points say (half the width unless given), each via at its point,
# and each patch rectangle. The router then sees the net's metal as fixed shapes, as it sees the
# supply grid, and routes nothing of it. Returns the number of shapes, or -1 with nothing held when
# the net's metal touches the keep-out of the changed cells (eco_keepout).
proc eco_hold_wire {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set ndr ""
    set last ""
    set shapes 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set ndr ""
                set last ""
            }
            4 - 5 {
                set width [eco_layer_width $layer $ndr]
                if {$op == 4} {
                    lassign [$decoder getPoint] x y
                    set ext [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {$last ne ""} {
                    lassign $last x0 y0 ext0
                    if {$x0 != $x || $y0 != $y} {
                        set half [expr {$width / 2}]
                        if {$y0 == $y} {
                            if {$x0 < $x} {
                                set box [list [expr {$x0 - $ext0}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $width - $half}]]
                            } else {
                                set box [list [expr {$x - $ext}] [expr {$y - $half}] [expr {$x0 + $ext0}] [expr {$y + $width - $half}]]
                            }
                            set direction 1
                        } elseif {$x0 == $x} {
                            if {$y0 < $y} {
                                set box [list [expr {$x - $half}] [expr {$y0 - $ext0}] [expr {$x + $width - $half}] [expr {$y + $ext}]]
                            } else {
                                set box [list [expr {$x - $half}] [expr {$y - $ext}] [expr {$x + $width - $half}] [expr {$y0 + $ext0}]]
                            }
                            set direction 2
                        } else {
                            error "ECO route: net [$net getName] has a diagonal segment"
                        }
                        if {[eco_keepout_hit [$layer getName] {*}$box]} {
                            odb::dbSWire_destroy $swire
                            return -1
                        }
                        odb::dbSBox_create $swire $layer {*}$box STRIPE $direction
                        incr shapes
                    }
                }
                set last [list $x $y $ext]
            }
            6 - 7 {
                if {$op == 6} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                if {$last eq ""} {
                    error "ECO route: net [$net getName] has a via without a point"
                }
                lassign $last x y
                if {[eco_via_hit $via $x $y]} {
                    odb::dbSWire_destroy $swire
                    return -1
                }
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr shapes
                # The path goes on in the via's other layer, with that layer's default extension
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                set width [eco_layer_width $layer $ndr]
                set last [list $x $y [expr {$width / 2}]]
            }
            8 {
                lassign [eco_rect_deltas $wire [$decoder getJunctionId]] dx1 dy1 dx2 dy2
                lassign $last x y
                set box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
                set direction [expr {($dx2 - $dx1) >= ($dy2 - $dy1) ? 1 : 2}]
                if {[eco_keepout_hit [$layer getName] {*}$box]} {
                    odb::dbSWire_destroy $swire
                    return -1
                }
                odb::dbSBox_create $swire $layer {*}$box STRIPE $direction
                incr shapes
            }
            11 {
                set ndr [[$decoder getRule] getNonDefaultRule]
            }
        }
    }
    return $shapes
}

# Route the nets without a wire after global_route -end_incremental, and return their count.
#
# Every other signal and clock net keeps its wire: for the route it is made special, with a copy of
# its metal as special wiring, so that the router reads it as fixed metal and neither rips up nor
# reroutes it. The router then drops the regular wires of those nets, so each is kept as its ops
# beforehand and written again afterwards, and its raw ops are compared with the original's. Their
# guides are taken off for the route and given back, so that a later incremental global route
# still finds them.
# Access points stored by the base's route are cleared first: the router crashed writing its own
# over them (signal 11 in dbITerm::setAccessPoint).
#
# With hold_only, a dict keyed by net name, only those nets are held; every other routed net stays a
# regular net with its wire, which the router loads as its initial routing and may rip up at a marker
# (route_settle.tcl).
proc eco_route_once {route_args {hold_only {}}} {
    set block [ord::get_db_block]
    set held {}
    set open 0
    set released 0
    set shapes 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr open
            continue
        }
        if {[dict size $hold_only] > 0 && ![dict exists $hold_only [$net getName]]} {
            incr kept
            continue
        }
        set count [eco_hold_wire $net]
        if {$count < 0} {
            # Its metal meets a changed cell: routed again within its own guides
            odb::dbWire_destroy $wire
            incr released
            incr open
            continue
        }
        lappend held [list $net [eco_wire_ops $wire] [eco_wire_raw $wire] [eco_net_guides $net]]
        $net clearGuides
        incr shapes $count
        $net setSpecial
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            $master clearPinAccess 0
        }
    }
    puts "ECO route: [llength $held] nets held as special wiring ($shapes shapes), $open nets to route, $released of them\
        released since their metal meets a changed cell, $kept routed nets left to the router"
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]

    # Give the held nets back their regular state and wires, each equal to the original op for op
    set changed 0
    foreach entry $held {
        lassign $entry net ops raw guides
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        eco_restore_guides $net $guides
        set wire [eco_encode_wire $net $ops]
        if {[eco_wire_raw $wire] ne $raw} {
            incr changed
            puts "ECO route: held net [$net getName] was not written back as it was"
        }
    }
    if {$changed > 0} {
        error "ECO route: $changed held nets were not written back as they were"
    }
    puts "ECO route: [llength $held] held nets written back unchanged"
    return $violations
}

# Route the changed nets with every other wire held, and fail on any violation left
proc eco_route_changed_nets {route_args} {
    set violations [eco_route_once $route_args]
    if {$violations > 0} {
        error "ECO route: $violations violations left by the route of the changed nets"
    }
}
