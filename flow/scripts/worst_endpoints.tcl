# Timing of a routed database as the timing ECO measures it, and its worst setup endpoints

# Load a stage's database with the flow's libraries and wire settings but without its SDC. The stage
# SDC that the flow writes after the tree holds each port budget's -reference_pin as the tree step
# chose it, the register then nearest the mean clock arrival. Sign-off reads the project's SDC on the
# routed parasitics, and on run 14b it took another register: the flow's frozen one took the clock
# 15 ps earlier, and an input port path read 28.2 ps in the flow and 13.5 ps in sign-off.
proc load_routed_design {design_file} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$design_file
    if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
        source $::env(LAYER_PARASITICS_FILE)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
    }
}

# Read the SPEF into both corners, then the project's SDC with the wires annotated, as sign-off reads
# it, so that at_mean_arrival takes the register nearest the routed mean (with both corners loaded,
# the one nearest at both), then the SPEF once more: the SDC's set_load takes the port nets' wires
# off the timer until the parasitics are read again.
proc read_routed_timing {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(ISPICA_SDC)
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set_propagated_clock [all_clocks]
}

# Worst setup endpoints at the slow corner, one line each: pin and slack in ps, worst first

proc write_worst_endpoints {file_name count} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set out [open $file_name w]
    puts $out "# endpoint slack_ps, the $count worst setup endpoints at the slow corner with scan_en at 0"
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $out
}

# Return setup WNS and TNS with scan_en at 0 and hold WNS with it free, in ps
proc slack_figures {} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    unset_case_analysis [get_ports scan_en]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    return [list $setup $total $hold]
}
