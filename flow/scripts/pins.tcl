# Pin sides by interface

source $::env(ISPICA_FLOW_DIR)/scripts/notch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
lassign [notch_box] notch_x0 notch_y0
set notch_x0 [expr {$notch_x0 / double($dbu)}]
set notch_y0 [expr {$notch_y0 / double($dbu)}]

# Return the names of the block's ports that match any of the patterns
proc port_names {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Keep the notch edges free
exclude_io_pin_region -region top:$notch_x0-$die_x1
exclude_io_pin_region -region right:$notch_y0-$die_y1

# Stream input on the west edge, below the context memories
set west_top $die_y1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < 0.2 * [$die xMax]} {
            set west_top [expr {min($west_top, [$box yMin] / double($dbu) - 5.0)}]
        }
    }
}
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:0-$west_top

# Tagged data and descriptors on the east edge of the lower leg
set_io_pin_constraint -pin_names [port_names m_axis_* m_desc_*] -region right:0-$notch_y0

# Register port, scan, resets and reg_clk on the south edge
set_io_pin_constraint -pin_names [port_names reg_* scan_* rst_n] -region bottom:*

# Core clock on the south edge at the junction of the two legs
set_io_pin_constraint -pin_names clk -region bottom:[expr {$notch_x0 - 4.0}]-[expr {$notch_x0 + 4.0}]
