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
    foreach candidate [dict get $depths $branch_depth] {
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
    puts [format "Clock: %s on its own branch from %s (depth %d of %d), %.1f um of wire" \
        [$memory getName] [$nearest getName] $branch_depth $leaf_depth [expr {$best / double($dbu)}]]
}
detailed_placement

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
