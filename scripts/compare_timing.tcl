# Flow timing against sign-off's parasitics

source [file join [file dirname [info script]] check_common.tcl]

# Read the slow corner alone, as sign-off does, with the functional constraints
set endpoint_file [need_file "flow endpoint report" $::env(ISPICA_ENDPOINTS)]
read_routed_slow "sign-off SPEF of the slow corner"

# Read the flow's worst endpoints and their slack
set flow_slack [dict create]
set report [open $endpoint_file]
while {[gets $report line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match #* $line] || ![llength $fields]} {
        continue
    }
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
        verdict endpoints 0 "unreadable line in $endpoint_file: $line"
        continue
    }
    dict set flow_slack [lindex $fields 0] [lindex $fields 1]
}
close $report
if {[dict size $flow_slack] < 100} {
    verdict endpoints 0 "[dict size $flow_slack] endpoints read from $endpoint_file, 100 expected"
}

# Time each endpoint on sign-off's parasitics and compare
set worst 0.0
set worst_pin ""
foreach {pin slack} $flow_slack {
    set signoff_slack [get_property [exact_pin $pin] slack_max]
    set difference [expr {$slack - $signoff_slack}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_pin $pin
    }
    puts [format "%-60s flow %8.1f  sign-off parasitics %8.1f  difference %6.1f ps" $pin $slack $signoff_slack $difference]
}
verdict agreement [expr {abs($worst) <= 5.0}] \
    [format "%d worst setup endpoints at SS, largest difference %.1f ps at %s (at most 5)" [dict size $flow_slack] $worst $worst_pin]
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
