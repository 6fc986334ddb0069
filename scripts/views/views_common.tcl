# Libraries and parasitics of a view corner

# Return the Liberty files of one corner (SS, TT or FF), macros included
proc corner_libraries {corner} {
    set names [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
    if {![dict exists $names $corner]} {
        error "views: unknown corner $corner, expected SS, TT or FF"
    }
    set name [dict get $names $corner]
    set slvt [string map {PLACEHOLDER SL} $::env(${name}_T)]
    return [concat $::env($name) $slvt $::env(ADDITIONAL_LIBS)]
}

# Return whether a stage's database has its clock tree
proc tree_built {stage} {
    return [expr {[regexp {^(\d+)_} $stage -> number] && $number >= 4}]
}

# Read a mode's constraints with every input driven ideally. write_timing_model would count
# the SDC's driving cell into every arc, and the chip's own driver is added when the view is used.
proc read_mode_sdc {mode {drivers 1}} {
    set names {::set_driving_cell ::sta::set_driving_cell}
    if {!$drivers} {
        foreach name $names {
            rename $name ${name}_kept
            proc $name {args} {}
        }
    }
    set status [catch {read_sdc $::env(ISPICA_FLOW_DIR)/constraints/ispica_mbs_$mode.sdc} message]
    if {!$drivers} {
        foreach name $names {
            rename $name {}
            rename ${name}_kept $name
        }
    }
    if {$status} {
        error $message
    }
}

# Read a corner's parasitics with the divider that the file names. Sign-off writes "|"
# where the flat layout's names hold a slash, and the reader would look for modules there.
proc read_corner_spef {file {corner ""}} {
    set header [open $file]
    set divider /
    while {[gets $header line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $header
    if {$divider eq "|"} {
        plain_names
    }
    sta::set_path_divider $divider
    if {$corner eq ""} {
        read_spef $file
    } else {
        read_spef -corner $corner $file
    }
    sta::set_path_divider /
}

# Unescape the slashes that the tree builder escapes in names under a kept module, as sign-off
# does before it extracts, so that its parasitics find every net of this session's database
proc plain_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} {
            $object rename $plain
            incr renamed
        }
    }
    puts "Parasitics: $renamed escaped names made plain to match the extraction"
}
