# Layout check verdicts

set passed 0
set failed 0

# Print one check's verdict and count it
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

# Stop with a failure when an input is missing
proc need_file {label path} {
    if {$path eq "" || ![file exists $path]} {
        puts "FAIL  inputs: $label ([expr {$path eq {} ? {unset} : $path}]) is missing"
        puts "0 passed, 1 failed"
        exit 1
    }
    return $path
}


# Read the slow corner alone, as sign-off does, the routed database of ISPICA_DB, the functional
# constraints and the SPEF of ISPICA_SPEF
proc read_routed_slow {spef_label} {
    set db_file [need_file "routed database" $::env(ISPICA_DB)]
    set spef_file [need_file $spef_label $::env(ISPICA_SPEF)]
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
    read_db $db_file
    # As sign-off reads them: the SPEF, the SDC on the annotated wires (its port budgets take the
    # register nearest the routed mean clock arrival), and the SPEF again, since the SDC's set_load
    # takes the port nets' wires off the timer. With the SDC read first, an input port path of run
    # 14b read 22.2 ps here and 13.5 ps in sign-off.
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc flow/constraints/ispica_mbs_func.sdc
    read_spef $spef_file
}

# Return the timer's pin of an exact hierarchical name, which may hold brackets and dollars that
# get_pins would read as a pattern; stop on a name that the timer does not know
proc exact_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "no pin named $name"
    }
    return $pin
}
