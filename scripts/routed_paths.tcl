# Routed path lists at the slow corner:
# - for each memory, the worst path from its read data to a register and from a register to its
#   inputs, with the distance between the two ends
# - for each clock gate, the slack at its enable
# - the paths from the core reset's synchronizer to the output ports

source [file join [file dirname [info script]] check_common.tcl]

read_routed_slow "SPEF of the slow corner"
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# Return the centre of an instance pin or a port in um
proc pin_centre {pin} {
    set name [get_full_name $pin]
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
        set box [$bterm getBBox]
    } else {
        set slash [string last / $name]
        # The database escapes the brackets in instance names that the timer shows bare
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "no instance or port for the pin $name"
        }
        set box [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Return slack, distance and the far end's name of a path
proc path_figures {path far_end} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [pin_centre $start] x0 y0
    lassign [pin_centre $end] x1 y1
    set far [expr {$far_end eq "start" ? [get_full_name $start] : [get_full_name $end]}]
    return [list [get_property $path slack] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $far]
}

# Report the worst of a set of paths and count those under 50 ps; return its slack, or nothing
proc report_worst {macro direction paths far_end} {
    set tight 0
    set worst ""
    foreach path $paths {
        set figures [path_figures $path $far_end]
        if {[lindex $figures 0] < 50} {
            incr tight
        }
        if {$worst eq "" || [lindex $figures 0] < [lindex $worst 0]} {
            set worst $figures
        }
    }
    if {$worst eq ""} {
        verdict "paths_$macro" 0 "no timed path $direction $macro"
        return ""
    }
    lassign $worst slack distance far
    puts [format "%-28s %-4s %9.1f %9.1f %6d  %s (%d paths)" $macro $direction $slack $distance $tight $far [llength $paths]]
    return $slack
}

puts [format "%-28s %-4s %9s %9s %6s  %s" macro dir "slack/ps" "dist/um" "< 50ps" "far end of the worst path"]
set macros 0
set worst 1e9
foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    # Out: from the macro's clock through its read data; in: to its inputs. Each search's paths are
    # read before the next search, which frees them.
    set slacks {}
    set out [find_timing_paths -from [exact_pin $name/clk] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    lappend slacks [report_worst $name out $out end]
    set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        exact_pin $name/[[$iterm getMTerm] getName]
    }]
    set in [find_timing_paths -to $inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    lappend slacks [report_worst $name in $in start]
    foreach slack $slacks {
        if {$slack ne ""} {
            set worst [expr {min($worst, $slack)}]
        }
    }
}
verdict macro_paths [expr {$macros == 16 && $worst >= 0}] [format "%d macros, worst macro path slack %.1f ps at SS" $macros $worst]

# Clock gate enables, worst first
set gates {}
foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set slack [get_property [exact_pin [$inst getName]/ENA] slack_max]
        lappend gates [list $slack [$inst getName]]
    }
}
set gates [lsort -real -index 0 $gates]
puts "\nClock gate enables at SS, the ten worst of [llength $gates]:"
foreach gate [lrange $gates 0 9] {
    puts [format "  %8.1f ps  %s/ENA" {*}$gate]
}
set worst_gate [expr {[llength $gates] ? [lindex $gates 0 0] : "none"}]
verdict gate_enables [expr {[llength $gates] > 0 && $worst_gate >= 0}] "[llength $gates] clock gates, worst enable slack $worst_gate ps at SS"

# Output ports behind the core reset: the worst path from the synchronizer's second stage (reset_out) to each
set reset_flops [lmap inst [$::block getInsts] {
    if {![string match u_core_reset/reset_out* [$inst getName]]} continue
    $inst getName
}]
if {[llength $reset_flops] != 1} {
    verdict reset_outputs 0 "[llength $reset_flops] cells match u_core_reset/reset_out*, one expected"
} else {
    set reset_flop [exact_pin [lindex $reset_flops 0]/CLK]
    puts "\nOutput ports timed from u_core_reset at SS, the ten worst:"
    set paths [find_timing_paths -from $reset_flop -to [all_outputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    set ports [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] [get_full_name [get_property $path endpoint]]}]]
    foreach port [lrange $ports 0 9] {
        puts [format "  %8.1f ps  %s" {*}$port]
    }
    set worst_port [expr {[llength $ports] ? [lindex $ports 0 0] : "none"}]
    verdict reset_outputs [expr {[llength $ports] > 0 && $worst_port >= 20}] \
        "[llength $ports] output ports behind the core reset, worst slack $worst_port ps at SS (20 ps wanted)"
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
