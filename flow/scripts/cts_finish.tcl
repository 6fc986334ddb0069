# Memory clocks and timing repair after the tree

set block [ord::get_db_block]

# Return the centre of a box in database units
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return a tree buffer's depth below the clk port, or -1 behind a clock gate or another clock
proc tree_depth {inst} {
    set depth 0
    while {[string match BUF* [[$inst getMaster] getName]]} {
        incr depth
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk" ? $depth : -1}]
        }
        set inst ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
            }
        }
        if {$inst eq ""} {
            return -1
        }
    }
    return -1
}

# Find the depth of each buffer of the clk tree, clock gates' subtrees aside
set depths [dict create]
set leaf_depth 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set depth [tree_depth $inst]
    if {$depth > 0} {
        dict lappend depths $depth $inst
        set leaf_depth [expr {max($leaf_depth, $depth)}]
    }
}
set branch_depth [expr {max(1, $leaf_depth - 3)}]

# Give each memory its own buffer beside its clock pin, fed from the nearest tree buffer three levels above
# the leaves, so that the long wire to the pin hangs on an early branch and not on the registers' leaves
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::memory_clock_pins {
    set memory [$block findInst [lindex $entry 0]]
    set pin [$memory findITerm clk]
    lassign [box_centre [$pin getBBox]] pin_x pin_y
    set nearest ""
    set best 0
    foreach candidate [dict get $depths $branch_depth] {
        lassign [box_centre [$candidate getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $candidate
            set best $distance
        }
    }
    set name [string map {/ _} [$memory getName]]
    set branch [odb::dbInst_create $block $buffer_master memory_clock_buffer_$name]
    set net [odb::dbNet_create $block memory_clock_$name]
    $net setSigType CLOCK
    [$branch findITerm A] connect [[$nearest findITerm Y] getNet]
    [$branch findITerm Y] connect $net
    $pin connect $net

    # Place the buffer outside the macro, on the side of its pins
    set outside [expr {[$memory getOrient] eq "MY" ? 3 : -4}]
    $branch setLocation [expr {$pin_x + $outside * $dbu}] [expr {min($pin_y, [[$memory getBBox] yMax] - 2 * $dbu)}]
    $branch setPlacementStatus PLACED
    puts [format "Clock: %s on its own branch from %s (depth %d of %d), %.1f um away" \
        [$memory getName] [$nearest getName] $branch_depth $leaf_depth [expr {$best / double($dbu)}]]
}
detailed_placement

# Time the ports against the built tree, then repair
set ::clock_tree_built 1
source $::env(ISPICA_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the new buffers
global_connect
