# Layout picture of a database

# Load the database named by the environment
read_db $::env(ISPICA_DB)

# Show cells, macros, pins and blockages, with signal wires when asked, then save the picture
proc save_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    if {![info exists ::env(ISPICA_WIRES)] || !$::env(ISPICA_WIRES)} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 900.0}] $::env(ISPICA_PICTURE)
}

# The picture is drawn by the viewer, which runs the procedure once it is up
gui::show save_picture false
