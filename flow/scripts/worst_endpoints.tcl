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
