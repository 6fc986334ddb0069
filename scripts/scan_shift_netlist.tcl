# Netlist for the scan shift simulation

read_db $::env(ISPICA_DB)
set block [ord::get_db_block]

# Bypass one stage when a damaged chain is asked for
if {[info exists ::env(ISPICA_BYPASS)] && $::env(ISPICA_BYPASS) ne ""} {
    lassign $::env(ISPICA_BYPASS) chain position
    set stages [dict create]
    set report [open $::env(ISPICA_CHAINS) r]
    while {[gets $report line] >= 0} {
        # Keep the backslashes of the instance names
        if {![regexp {^(\d+)\s+(\d+)\s+(\S+)} $line -> line_chain line_position instance]} {
            continue
        }
        if {$line_chain == $chain && $line_position in [list $position [expr {$position - 1}]]} {
            dict set stages $line_position $instance
        }
    }
    close $report

    # Feed the stage from the net in front of the previous stage
    set stage [$block findInst [dict get $stages $position]]
    set previous [$block findInst [dict get $stages [expr {$position - 1}]]]
    set upstream [[$previous findITerm SI] getNet]
    set scan_input [$stage findITerm SI]
    puts "Bypassing [$previous getName]: SI of [$stage getName] now on [$upstream getName]"
    $scan_input disconnect
    $scan_input connect $upstream
}

write_verilog $::env(ISPICA_NETLIST)
puts "Wrote $::env(ISPICA_NETLIST)"
