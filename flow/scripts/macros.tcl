# Macro placement

source $::env(ISPICA_FLOW_DIR)/scripts/notch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign [notch_box] notch_x0 notch_y0
set margin $::env(ISPICA_CORE_MARGIN)
set inner_x [expr {$notch_x0 / double($dbu) - $margin}]
set inner_y [expr {$notch_y0 / double($dbu) - $margin}]

# Channel between facing pin edges, gap between backs, halo around each macro
set channel 12.0
set gap 4.0
set halo 2.0
set east_margin 15.0

# Return the instances of a master whose names match a pattern, sorted by name
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no $master instance matches $pattern"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place one macro by its lower-left corner in um, fix it and give it a halo
proc place_one {inst x y orient} {
    global halo dbu
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set keep [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $keep $keep $keep $keep
}

# Mark a channel between two macros as a soft placement blockage
proc soft_channel {x0 y0 x1 y1} {
    global dbu
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# Place stack group A along the north edge, ending at the notch: a single macro, then two MY/R0 pairs
set stacks [find_macros fakeram_256x128 u_slice_a/u_stack_*/u_ram]
set width 16.72
set height 84.0
# Leave room for place_macro, which snaps the pins onto the tracks
set snap 0.3
set top [expr {$core_y1 - $height - $snap}]
set x [expr {$inner_x - 2 * (2 * $width + $channel) - 2 * $gap - $width}]
place_one [lindex $stacks 0] $x $top R0
set x [expr {$x + $width + $gap}]
foreach {left right} [lrange $stacks 1 end] {
    place_one $left $x $top MY
    place_one $right [expr {$x + $width + $channel}] $top R0
    soft_channel [expr {$x + $width}] $top [expr {$x + $width + $channel}] $core_y1
    set x [expr {$x + 2 * $width + $channel + $gap}]
}

# Place the context memories 2 x 2 in the north-west corner, pins facing a shared channel
set contexts [find_macros fakeram7_128x64 u_flow_control/u_context_*/u_ram]
set small 21.6
set y [expr {$core_y1 - $small - $snap}]
foreach {left right} $contexts {
    place_one $left $core_x0 $y MY
    place_one $right [expr {$core_x0 + $width + $channel}] $y R0
    set y [expr {$y - $small - $gap}]
}
soft_channel [expr {$core_x0 + $width}] [expr {$y + $small + $gap}] [expr {$core_x0 + $width + $channel}] $core_y1

# Place stack group B under the notch: the westmost faces west, then two MY/R0 pairs.
# Narrow the channels and the east margin together where the notch is short of room.
set stacks [find_macros fakeram_256x128 u_slice_b/u_stack_*/u_ram]
set room [expr {$core_x1 - $inner_x - 5 * $width - 2 * $gap}]
set scale [expr {min(1.0, $room / ($east_margin + 3 * $channel))}]
if {$scale < 0.5} {
    error "Macros: the notch is [format %.1f [expr {$core_x1 - $inner_x}]] um wide, too narrow for stack group B"
}
set pair_channel [expr {$channel * $scale}]
set bottom [expr {$inner_y - $height - $snap}]
set x [expr {$core_x1 - $east_margin * $scale - 2 * (2 * $width + $pair_channel) - 2 * $gap - $width}]
set group_b_west $x
place_one [lindex $stacks 0] $x $bottom R0
set x [expr {$x + $width + $gap}]
foreach {left right} [lrange $stacks 1 end] {
    place_one $left $x $bottom MY
    place_one $right [expr {$x + $width + $pair_channel}] $bottom R0
    soft_channel [expr {$x + $width}] $bottom [expr {$x + $width + $pair_channel}] $inner_y
    set x [expr {$x + 2 * $width + $pair_channel + $gap}]
}

# Place the descriptor memories in the south-east of the west leg, clear of the south pins
# and of the approach to group B's west pins
set descriptors [concat [find_macros fakeram_256x64 u_descriptors/u_lo/u_ram] [find_macros fakeram_256x64 u_descriptors/u_hi/u_ram]]
set lift 20.0
set x [expr {min($inner_x, $group_b_west) - $channel - 2 * $width - $channel}]
set y [expr {$core_y0 + $lift}]
place_one [lindex $descriptors 0] $x $y MY
place_one [lindex $descriptors 1] [expr {$x + $width + $channel}] $y R0
soft_channel [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + 42.0}]
