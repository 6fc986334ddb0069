# Floorplan and scan check

source [file join [file dirname [info script]] check_common.tcl]

# Return an environment variable, or nothing
proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Return whether two boxes {x0 y0 x1 y1} overlap with a positive area
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Return an odb box as a list
proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return the instance that drives a pin's net, through buffers when asked
proc driver_of {iterm {through_buffers 0}} {
    return [net_driver [$iterm getNet] $through_buffers]
}

# Return the instance or input port that drives a net, through buffers when asked
proc net_driver {net {through_buffers 0}} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port:[$bterm getName]"
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        # BUF* and the HB* hold cells are both non-inverting buffers (Liberty function "A")
        set master [[$driver getMaster] getName]
        if {!$through_buffers || !([string match BUF* $master] || [string match HB* $master])} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Read the inputs
set db_file [need_file "placed database" [setting ISPICA_DB]]
set config_file [need_file "flow settings" [setting ISPICA_CONFIG]]
set synth_file [need_file "synthesized database" [file join [file dirname $db_file] 1_synth.odb]]
puts "Checking $db_file against $config_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_block [[$synth_db getChip] getBlock]

# Read the flow settings
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
foreach key {ISPICA_DIE_WIDTH ISPICA_DIE_HEIGHT ISPICA_MAX_UTILIZATION ISPICA_NOTCH ISPICA_CORE_MARGIN MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
    if {![dict exists $settings $key]} {
        verdict settings 0 "$key is not set in $config_file"
    }
}

# Derive the L from the rule, independently of the flow's scripts
set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set notch_share [dict get $settings ISPICA_NOTCH]
set margin [expr {round([dict get $settings ISPICA_CORE_MARGIN] * $dbu)}]
set notch_x0 [expr {round((1.0 - $notch_share) * $die_x1 / (0.054 * $dbu)) * round(0.054 * $dbu)}]
set notch_y0 [expr {round((1.0 - $notch_share) * $die_y1 / (0.27 * $dbu)) * round(0.27 * $dbu)}]
set notch [list $notch_x0 $notch_y0 $die_x1 $die_y1]
set keep [list [expr {$notch_x0 - $margin}] [expr {$notch_y0 - $margin}] $die_x1 $die_y1]
set l_area [expr {(($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_x0 + $margin) * ($core_y1 - $notch_y0 + $margin)) / ($dbu * $dbu)}]

set width [expr {($die_x1 - $die_x0) / double($dbu)}]
set height [expr {($die_y1 - $die_y0) / double($dbu)}]
set box_area [expr {$width * $height}]
set outline_ok [expr {abs($width - [dict get $settings ISPICA_DIE_WIDTH]) < 0.054
    && abs($height - [dict get $settings ISPICA_DIE_HEIGHT]) < 0.27 && $box_area <= 77700.0}]
verdict outline $outline_ok \
    [format "die %.2f x %.2f um (%.0f um2, at most 77700), notch from (%.2f, %.2f), L core %.0f um2" \
        $width $height $box_area [expr {$notch_x0 / $dbu}] [expr {$notch_y0 / $dbu}] $l_area]

# Utilization of the L: synthesized cells plus macros, and the placed figure beside it
proc cell_areas {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}
lassign [cell_areas $synth_block] synth_cells synth_macros
lassign [cell_areas $block] placed_cells placed_macros
set ceiling [dict get $settings ISPICA_MAX_UTILIZATION]
set synth_util [expr {($synth_cells + $synth_macros) / $l_area}]
set placed_util [expr {($placed_cells + $placed_macros) / $l_area}]
verdict utilization [expr {$synth_util <= $ceiling && $placed_util <= $ceiling}] \
    [format "%.1f%% of the L at synthesis (%.0f um2 cells + %.0f um2 macros), %.1f%% placed, at most %.0f%%" \
        [expr {100 * $synth_util}] $synth_cells $synth_macros [expr {100 * $placed_util}] [expr {100 * $ceiling}]]

# Notch: rows, cells, pins, wires, obstructions and placement blockage
set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [box_list [$row getBBox]] $keep]} {
        incr rows_inside
    }
}
set cells_inside {}
foreach inst [$block getInsts] {
    set region [expr {[[$inst getMaster] isBlock] ? $notch : $keep}]
    if {[$inst isPlaced] && [overlaps [box_list [$inst getBBox]] $region]} {
        lappend cells_inside [$inst getName]
    }
}
verdict notch_cells [expr {$rows_inside == 0 && ![llength $cells_inside]}] \
    "$rows_inside rows and [llength $cells_inside] instances in the notch [lrange $cells_inside 0 4]"

set covered_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_list $box] x0 y0 x1 y1
    if {$x0 <= $notch_x0 && $y0 <= $notch_y0 && $x1 >= $die_x1 && $y1 >= $die_y1} {
        lappend covered_layers [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered_layers} {
        lappend missing [$layer getName]
    }
}
verdict notch_obstructions [expr {![llength $missing]}] "routing layers without a full obstruction: [expr {[llength $missing] ? $missing : {none}}]"

set hard_blockage 0
foreach blockage [$block getBlockages] {
    lassign [box_list [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= [lindex $keep 0] && $y0 <= [lindex $keep 1] && $x1 >= $die_x1 && $y1 >= $die_y1} {
        set hard_blockage 1
    }
}
verdict notch_blockage $hard_blockage "a hard placement blockage covers the notch and its margin"

set wires_inside 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps [box_list $wire] $notch]} {
                incr wires_inside
            }
        }
    }
    # A routed wire: every point of its paths, where its segments end and its vias sit. The notch is
    # a corner of the die, so a segment that crosses it must end in it.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                if {$x > [lindex $notch 0] && $x < [lindex $notch 2] && $y > [lindex $notch 1] && $y < [lindex $notch 3]} {
                    incr wires_inside
                    break
                }
            }
        }
    }
}
verdict notch_routing [expr {$wires_inside == 0}] "$wires_inside supply shapes or signal wires reach into the notch"

# Pins by interface
set wrong {}
set clk_offset ""
set supply_inside {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $pins {
            foreach box [$bpin getBoxes] {
                if {[overlaps [box_list $box] $notch]} {
                    lappend supply_inside $name
                }
            }
        }
        continue
    }
    if {![llength $pins]} {
        lappend wrong "$name:unplaced"
        continue
    }
    lassign [box_list [[lindex $pins 0] getBBox]] x0 y0 x1 y1
    set side inside
    if {$x0 <= $die_x0} { set side west }
    if {$x1 >= $die_x1} { set side east }
    if {$y0 <= $die_y0} { set side south }
    if {$y1 >= $die_y1} { set side north }
    if {[overlaps [list $x0 $y0 $x1 $y1] $notch] || ($side eq "north" && $x1 > $notch_x0) || ($side eq "east" && $y1 > $notch_y0)} {
        lappend wrong "$name:notch"
        continue
    }
    switch -glob $name {
        s_axis_* { set expected west }
        m_axis_* - m_desc_* { set expected east }
        default { set expected south }
    }
    if {$side ne $expected} {
        lappend wrong "$name:$side"
    }
    if {$name eq "clk"} {
        set clk_offset [expr {abs(($x0 + $x1) / 2 - $notch_x0) / $dbu}]
    }
}
verdict pin_sides [expr {![llength $wrong] && ![llength $supply_inside]}] \
    "misplaced: [expr {[llength $wrong] ? [lrange $wrong 0 9] : {none}}], supply pins in the notch: [llength $supply_inside]"
verdict clock_pin [expr {$clk_offset ne "" && $clk_offset <= 10.0}] "clk lies [expr {$clk_offset eq {} ? {nowhere} : [format %.1f $clk_offset]}] um from the junction of the legs"

# Macros: orientation, groups, keep-outs and channels
set bad_orient {}
set bad_place {}
set no_halo {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$master eq "fakeram_256x128" && [$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "$name:[$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad_place "$name:[$inst getPlacementStatus]"
    }
    switch -glob $name {
        u_slice_a/* { set ok [expr {$core_y1 - $y1 < 2 * $dbu && $x1 <= $notch_x0}] }
        u_slice_b/* { set ok [expr {$y1 <= $notch_y0 && $notch_y0 - $y1 < 2 * $margin && $x0 >= $notch_x0 - $margin}] }
        u_flow_control/* { set ok [expr {$x0 - $core_x0 < 40 * $dbu && $core_y1 - $y1 < 40 * $dbu}] }
        u_descriptors/* { set ok [expr {$x1 <= $notch_x0 && $y1 < $die_y1 / 2}] }
        default { set ok 0 }
    }
    if {!$ok} {
        lappend bad_place "$name:region"
    }
    if {[$inst getHalo] eq "NULL"} {
        lappend no_halo $name
        set halo $box
    } else {
        set keepout [$inst getHalo]
        set halo [list [expr {$x0 - [$keepout xMin]}] [expr {$y0 - [$keepout yMin]}] [expr {$x1 + [$keepout xMax]}] [expr {$y1 + [$keepout yMax]}]]
    }
    lappend macro_boxes [list $name $halo [$inst getOrient] $box]
}
verdict macro_orientation [expr {![llength $bad_orient]}] "256x128 macros off R0/MY: [expr {[llength $bad_orient] ? $bad_orient : {none}}]"
verdict macro_placement [expr {[llength $macro_boxes] == 16 && ![llength $bad_place]}] \
    "[llength $macro_boxes] macros, out of their group's region or not fixed: [expr {[llength $bad_place] ? $bad_place : {none}}]"

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [box_list [$inst getBBox]]
    foreach macro $macro_boxes {
        if {[overlaps $box [lindex $macro 1]]} {
            lappend intruders "[$inst getName]@[lindex $macro 0]"
        }
    }
}
verdict keepouts [expr {![llength $no_halo] && ![llength $intruders]}] \
    "macros without a halo: [llength $no_halo], cells inside a halo: [llength $intruders] [lrange $intruders 0 4]"

# Each MY macro and the R0 macro east of it share a channel under a soft blockage
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_list [$blockage getBBox]]
    }
}
set pairs 0
set open_channels {}
foreach left $macro_boxes {
    lassign $left name halo orient box
    if {$orient ne "MY"} {
        continue
    }
    foreach right $macro_boxes {
        lassign $right other - other_orient other_box
        if {$other_orient eq "R0" && [lindex $other_box 1] == [lindex $box 1] && [lindex $other_box 0] > [lindex $box 2] \
                && [lindex $other_box 0] - [lindex $box 2] < 20 * $dbu} {
            incr pairs
            set channel [list [lindex $box 2] [lindex $box 1] [lindex $other_box 0] [lindex $box 3]]
            set found 0
            foreach blockage $soft {
                if {[overlaps $blockage $channel]} {
                    set found 1
                }
            }
            if {!$found} {
                lappend open_channels "$name/$other"
            }
        }
    }
}
verdict channels [expr {$pairs >= 7 && ![llength $open_channels]}] \
    "$pairs MY/R0 pairs face a shared channel, without a soft blockage: [expr {[llength $open_channels] ? $open_channels : {none}}]"

# Room for the late change: a screen at each place, spare cells within reach, spare flops in the chains
set chains_text ""
if {[setting ISPICA_CHAINS] ne "" && [file exists [setting ISPICA_CHAINS]]} {
    set chains_file [open [setting ISPICA_CHAINS]]
    set chains_text [read $chains_file]
    close $chains_file
}
set rooms {}
set room_faults {}
foreach blockage [$block getBlockages] {
    set property [odb::dbStringProperty_find $blockage ispica_screen]
    if {$property eq "NULL"} {
        continue
    }
    set name [$property getValue]
    lassign [box_list [$blockage getBBox]] x0 y0 x1 y1
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set used 0.0
    set spares 0
    set far 0
    set unchained 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set master [$inst getMaster]
        if {[string match spare_${name}_* $inst_name]} {
            incr spares
            lassign [$inst getLocation] x y
            if {abs($x - $centre_x) + abs($y - $centre_y) > 20 * $dbu} {
                incr far
            }
            if {[$master isSequential] && [string first " $inst_name " $chains_text] < 0} {
                incr unchained
            }
        }
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
            continue
        }
        lassign [box_list [$inst getBBox]] a0 b0 a1 b1
        set width [expr {min($a1, $x1) - max($a0, $x0)}]
        set height [expr {min($b1, $y1) - max($b0, $y0)}]
        if {$width > 0 && $height > 0} {
            set used [expr {$used + double($width) * $height}]
        }
    }
    set density [expr {$used / (double($x1 - $x0) * ($y1 - $y0))}]
    lappend rooms [format "%s %.0f%% %d spares" $name [expr {100 * $density}] $spares]
    if {[$blockage getMaxDensity] > 50 || $density > 0.6 || $spares < 18 || $far > 0 || $unchained > 0} {
        lappend room_faults "$name: density [format %.0f [expr {100 * $density}]]%, $spares spares, $far beyond 20 um, $unchained flops outside the chains"
    }
}
verdict eco_room [expr {[llength $rooms] == 6 && ![llength $room_faults]}] \
    "[llength $rooms] reserved places ([join $rooms {, }]), faults: [expr {[llength $room_faults] ? $room_faults : {none}}]"

# Routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
verdict routing_layers [expr {$max_layer eq "M7" && $min_layer eq "M2"}] "signals on $min_layer to $max_layer, expected M2 to M7"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
verdict signal_layers [expr {![llength $high]}] "signal pins or wires above M7: [expr {[llength $high] ? [lrange $high 0 4] : {none}}]"

# Supplies: every supply pin on a net, and each grid in one piece
set loose {}
set supply_pins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $supply_pins $master]} {
        set names {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend names [$mterm getName]
            }
        }
        dict set supply_pins $master $names
    }
    foreach name [dict get $supply_pins $master] {
        if {[[$inst findITerm $name] getNet] eq "NULL"} {
            lappend loose "[$inst getName]/$name"
        }
    }
}
set broken {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
        lappend broken $net
    }
}
verdict supplies [expr {![llength $loose] && ![llength $broken]}] \
    "unconnected supply pins: [llength $loose] [lrange $loose 0 4], grids not in one piece: [expr {[llength $broken] ? $broken : {none}}]"

# Scan flops: every plain flop but the reset synchronizers'
set plain {}
set scan_flops [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops $name $inst
    } elseif {[string match DFF* $master] && ![string match u_core_reset/* $name] && ![string match u_reg_reset/* $name]} {
        lappend plain $name
    }
}
verdict scan_flops [expr {![llength $plain] && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, plain flops outside the reset synchronizers: [llength $plain] [lrange $plain 0 4]"

# Scan chains, once stitched
set stitched 0
dict for {name inst} $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        set stitched 1
        break
    }
}
if {$stitched} {
    set chains_file [need_file "chain report" [setting ISPICA_CHAINS]]
    set chains [dict create]
    set report [open $chains_file]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
            continue
        }
        lassign [regexp -all -inline {\S+} $line] chain position name clock
        dict lappend chains $chain $name
    }
    close $report

    set problems {}
    set lengths {}
    set seen [dict create]
    for {set chain 0} {$chain < 16} {incr chain} {
        if {![dict exists $chains $chain]} {
            lappend problems "chain $chain missing"
            continue
        }
        set expected_clock [expr {$chain < 15 ? "clk" : "reg_clk"}]
        set previous "port:scan_in\[$chain\]"
        set last ""
        foreach name [dict get $chains $chain] {
            if {![dict exists $scan_flops $name]} {
                lappend problems "$name not a scan flop"
                continue
            }
            set inst [dict get $scan_flops $name]
            dict incr seen $name
            if {[clock_port [$inst findITerm CLK]] ne $expected_clock} {
                lappend problems "$name in chain $chain not on $expected_clock"
            }
            set source [driver_of [$inst findITerm SI] 1]
            set source_name [expr {[string match port:* $source] ? $source : ($source eq "" ? "" : [$source getName])}]
            if {$source_name ne $previous} {
                lappend problems "$name SI from '$source_name', not $previous"
            }
            set se [driver_of [$inst findITerm SE] 1]
            if {$se ne "port:scan_en"} {
                lappend problems "$name SE not on scan_en"
            }
            set previous $name
            set last $inst
        }
        lappend lengths [llength [dict get $chains $chain]]
        if {$last ne ""} {
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            if {[net_driver [$scan_out getNet] 1] ne $last} {
                lappend problems "chain $chain does not end on scan_out\[$chain\]"
            }
            # The last flop must not be a synchronizer's first stage: no other flop of its synchronizer reads it
            set parts [split [$last getName] /]
            set sync ""
            for {set level 0} {$level < [llength $parts] - 1} {incr level} {
                if {[string match *sync* [lindex $parts $level]]} {
                    set sync [join [lrange $parts 0 $level] /]
                    break
                }
            }
            if {$sync ne ""} {
                dict for {other inst} $scan_flops {
                    if {[string match $sync/* $other] && $other ne [$last getName] && [driver_of [$inst findITerm D] 1] eq $last} {
                        lappend problems "chain $chain ends on the first stage of $sync"
                    }
                }
            }
        }
    }
    set missing_flops [expr {[dict size $scan_flops] - [dict size $seen]}]
    set core_lengths [lrange $lengths 0 14]
    set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : 0}]

    # The stitcher keeps each synchronizer's two stages together, so a cut can move one flop either way.
    verdict chain_count [expr {[dict size $chains] == 16}] "[dict size $chains] chains, lengths $lengths"
    verdict chain_balance [expr {$spread <= 2}] "clk chains within $spread flops of each other (2 allowed)"
    verdict chain_cover [expr {$missing_flops == 0}] "$missing_flops scan flops in no chain"
    verdict chain_structure [expr {![llength $problems]}] \
        "[llength $problems] problems (domains, links, ends): [lrange $problems 0 5]"
} else {
    puts "NOTE  chains: no scan flop has SI connected yet, so the chains are not judged"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
