# Layout target check

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

# Return "none", or a count and the first few items of a list
proc listing {items} {
    if {![llength $items]} {
        return none
    }
    return "[llength $items] ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? { ...} : {}}])"
}

# Return an environment variable, or nothing
proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Return the output pin of a buffer, inverter or delay cell, or NULL for any other instance
proc single_stage_output {inst} {
    global single_stage
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists single_stage($name)]} {
        set inputs 0
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT { incr inputs }
                OUTPUT { lappend outputs [$mterm getName] }
            }
        }
        set sequential [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]
        set single_stage($name) [expr {![$master isBlock] && !$sequential && $inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
    }
    if {$single_stage($name) eq ""} {
        return NULL
    }
    return [$inst findITerm $single_stage($name)]
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[single_stage_output $driver] ne "NULL"} {
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    set input $pin
                }
            }
        } else {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Return the SI pins' flops and the output ports that a net reaches through buffers and inverters
proc scan_sinks {net} {
    set found {}
    set pending [list $net]
    set visited [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found "port:[$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[set output [single_stage_output $inst]] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

# Read the inputs
set db_file [need_file "database" [setting ISPICA_DB]]
set chains_file [need_file "chain report" [setting ISPICA_CHAINS]]
set spef_file [setting ISPICA_SPEF]
if {$spef_file ne ""} {
    need_file "parasitics" $spef_file
}
foreach name {SCRIPTS_DIR CORNERS ISPICA_FLOW_DIR} {
    if {[setting $name] eq ""} {
        puts "FAIL  inputs: $name is unset, so the flow's libraries and corners are unknown (run through make check-targets)"
        puts "0 passed, 1 failed"
        exit 1
    }
}
puts "Checking $db_file, corners $::env(CORNERS)"
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
set block [ord::get_db_block]

# Threshold voltage of the standard cells
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0 macros 0 taps 0 fillers 0]
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } elseif {[$master isFiller]} {
        dict incr counts fillers
    } elseif {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts LVT
    } elseif {[string match *_ASAP7_75t_R $name]} {
        dict incr counts RVT
    } else {
        dict incr counts other
        lappend others $name
    }
}
set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts other]}]
set slvt_limit 0.25
if {$cells == 0} {
    verdict slvt_share 0 "no standard cell found in $db_file"
} else {
    set shares {}
    foreach vt {RVT LVT SLVT} {
        lappend shares [format "%s %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
    }
    verdict slvt_share [expr {[dict get $counts SLVT] <= $slvt_limit * $cells}] \
        [format "%s of %d standard cells (every instance except %d macros, %d taps and %d fillers or decaps), at most %.0f%% SLVT, other masters: %s" \
            [join $shares ", "] $cells [dict get $counts macros] [dict get $counts taps] [dict get $counts fillers] \
            [expr {100 * $slvt_limit}] [listing [lsort -unique $others]]]
}

# Read the chain report
set reported [dict create]
set report_clocks [dict create]
set unparsed {}
set report [open $chains_file]
set line_number 0
foreach line [split [read $report] "\n"] {
    incr line_number
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields chain position name clock
    if {[llength $fields] != 4 || ![string is integer -strict $chain] || ![string is integer -strict $position]
            || $position != [expr {[dict exists $reported $chain] ? [llength [dict get $reported $chain]] : 0}]} {
        lappend unparsed $line_number
        continue
    }
    dict lappend reported $chain $name
    dict lappend report_clocks $chain $clock
}
close $report

# Trace each chain from scan_in to scan_out through the database
puts "Tracing 16 scan chains"
set traced [dict create]
set breaks {}
for {set chain 0} {$chain < 16} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
        lappend breaks "scan_in\[$chain\] missing"
        continue
    }
    set order {}
    set members [dict create]
    set net [$start getNet]
    set previous "scan_in\[$chain\]"
    while 1 {
        set flops {}
        set ports {}
        foreach sink [scan_sinks $net] {
            if {[string match port:scan_out* $sink]} {
                lappend ports [string range $sink 5 end]
            } elseif {![string match port:* $sink]} {
                lappend flops $sink
            }
        }
        if {$ports eq [list "scan_out\[$chain\]"] && ![llength $flops]} {
            break
        }
        if {[llength $flops] != 1 || [llength $ports]} {
            lappend breaks "chain $chain after $previous reaches [llength $flops] SI pins and scan outputs {$ports}"
            break
        }
        set flop [lindex $flops 0]
        set previous [$flop getName]
        if {[dict exists $members $previous]} {
            lappend breaks "chain $chain loops at $previous"
            break
        }
        dict set members $previous 1
        lappend order $previous
        set net NULL
        foreach pin [$flop getITerms] {
            if {[$pin isOutputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    dict set traced $chain $order
}

# Find the clock of every scan flop
set register_flops [dict create]
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
        if {[clock_source [$inst findITerm CLK]] eq "reg_clk"} {
            dict set register_flops [$inst getName] 1
        }
    }
}

# Chain lengths, in the report and in the database
set report_lengths {}
set traced_lengths {}
set missing_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $reported $chain]} {
        lappend missing_chains $chain
    }
    lappend report_lengths [expr {[dict exists $reported $chain] ? [llength [dict get $reported $chain]] : 0}]
    lappend traced_lengths [expr {[dict exists $traced $chain] ? [llength [dict get $traced $chain]] : 0}]
}
set extra_chains {}
foreach chain [dict keys $reported] {
    if {$chain < 0 || $chain > 15} {
        lappend extra_chains $chain
    }
}
set report_core [lrange $report_lengths 0 14]
set traced_core [lrange $traced_lengths 0 14]
set report_spread [expr {[tcl::mathfunc::max {*}$report_core] - [tcl::mathfunc::min {*}$report_core]}]
set traced_spread [expr {[tcl::mathfunc::max {*}$traced_core] - [tcl::mathfunc::min {*}$traced_core]}]
set readable [expr {![llength $unparsed] && ![llength $missing_chains] && ![llength $extra_chains] && [tcl::mathfunc::min {*}$report_core] > 0}]
verdict chain_balance [expr {$readable && $report_spread <= 1 && $traced_spread <= 1}] \
    [format "clk chains hold %d to %d flops in the report and %d to %d in the database, at most 1 apart, report lines unparsed: %s, chains missing: %s, unknown: %s" \
        [tcl::mathfunc::min {*}$report_core] [tcl::mathfunc::max {*}$report_core] \
        [tcl::mathfunc::min {*}$traced_core] [tcl::mathfunc::max {*}$traced_core] \
        [listing $unparsed] [listing $missing_chains] [listing $extra_chains]]

# Database order against the report
set differing {}
for {set chain 0} {$chain < 16} {incr chain} {
    set listed [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : {}}]
    set found [expr {[dict exists $traced $chain] ? [dict get $traced $chain] : {}}]
    if {$listed ne $found} {
        lappend differing $chain
    }
}
verdict chain_trace [expr {![llength $breaks] && ![llength $differing] && [tcl::mathop::+ {*}$traced_lengths] > 0}] \
    "database lengths $traced_lengths, report lengths $report_lengths, chains unlike the report: [listing $differing], breaks: [listing $breaks]"

# The reg_clk chain
set register_chain [expr {[dict exists $traced 15] ? [dict get $traced 15] : {}}]
set strays {}
foreach name $register_chain {
    if {![dict exists $register_flops $name]} {
        lappend strays $name
    }
}
set absent {}
foreach name [dict keys $register_flops] {
    if {$name ni $register_chain} {
        lappend absent $name
    }
}
set mislabelled 0
dict for {chain clocks} $report_clocks {
    set expected [expr {$chain == 15 ? "reg_clk" : "clk"}]
    foreach clock $clocks {
        if {$clock ne $expected} {
            incr mislabelled
        }
    }
}
verdict chain_reg_clk [expr {[dict size $register_flops] > 0 && ![llength $strays] && ![llength $absent] && $mislabelled == 0}] \
    "[dict size $register_flops] of $scan_count scan flops are on reg_clk and chain 15 holds [llength $register_chain], in chain 15 but not on reg_clk: [listing $strays], on reg_clk but outside chain 15: [listing $absent], report lines naming the wrong clock: $mislabelled"

# Time the clock trees with propagated clocks
puts "Reading the constraints and parasitics"
set parasitics ""
set setup_failed [catch {
    set ::clock_tree_built 1
    read_sdc [file join $::env(ISPICA_FLOW_DIR) constraints ispica_mbs_func.sdc]
    if {[setting LAYER_PARASITICS_FILE] ne ""} {
        source $::env(LAYER_PARASITICS_FILE)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
    }

    # Read the SPEF into each corner, because a plain read_spef reaches the first corner only
    if {$spef_file ne ""} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef_file
        }
        set parasitics "parasitics from [file tail $spef_file] at every corner"
    } else {
        estimate_parasitics -placement
        set parasitics "parasitics estimated from placement"
    }

    # Search the whole design once, so that the path iterators below find the arrivals
    sta::worst_slack -max
} message]
set corners $::env(CORNERS)
if {$setup_failed || "slow" ni $corners} {
    set reason [expr {$setup_failed ? "timing setup failed: $message" : "no slow corner among {$corners}"}]
    verdict port_insertion 0 $reason
    verdict port_skew 0 $reason
    puts "$passed passed, $failed failed"
    exit 1
}

set clock_pins [register_clock_pins]

# Port registers and their clock arrival, by group
set insertion_limit 450.0
set spread_share 0.05
foreach {group clock patterns} $port_groups {
    puts "Measuring the $clock arrival at the $group port registers"
    set found [port_registers $patterns $clock $clock_pins]
    set registers [dict get $found registers]
    set scope "[dict size $registers] flops on $clock ([dict get $found from_inputs] after [dict get $found inputs] inputs, [dict get $found to_outputs] before [dict get $found outputs] outputs, [dict get $found memories] memory pins aside)"
    if {![dict size $registers]} {
        verdict port_insertion 0 "$group: no port register found, $scope"
        verdict port_skew 0 "$group: no port register found, $scope"
        continue
    }

    # Collect the arrivals at every corner
    lassign [group_arrivals $registers $clock $corners] arrivals unclocked
    set spread_limit [expr {floor($spread_share * round(1e12 * [[sta::find_clock $clock] period]))}]
    set unclocked_note "flops without a propagated $clock arrival: [listing $unclocked]"

    # Judge the insertion delay at the slow corner and the spread at every corner
    set latest {}
    foreach corner $corners {
        if {![dict exists $arrivals $corner]} {
            continue
        }
        dict set latest $corner [lindex [lsort -real -index 0 [dict get $arrivals $corner]] end]
    }
    if {[dict exists $latest slow]} {
        lassign [dict get $latest slow] slow_latest slow_name
        set others {}
        dict for {corner entry} $latest {
            if {$corner ne "slow"} {
                lappend others [format "%s %.1f ps" $corner [lindex $entry 0]]
            }
        }
        verdict port_insertion [expr {$slow_latest <= $insertion_limit && ![llength $unclocked]}] \
            [format "%s: latest arrival %.1f ps at slow (%.0f allowed) on %s, %s, %s, %s" $group $slow_latest $insertion_limit \
                $slow_name [expr {[llength $others] ? [join $others ", "] : "no other corner"}] $parasitics $unclocked_note]
    } else {
        verdict port_insertion 0 "$group: no arrival at the slow corner, $unclocked_note"
    }
    foreach corner $corners {
        if {![dict exists $arrivals $corner]} {
            verdict port_skew 0 "$group at $corner: no arrival found, $scope"
            continue
        }
        set values [lmap entry [dict get $arrivals $corner] {lindex $entry 0}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        verdict port_skew [expr {$high - $low <= $spread_limit && ![llength $unclocked]}] \
            [format "%s at %s: %s, arrival min/mean/max %.1f/%.1f/%.1f ps, spread %.1f ps (%.0f allowed), %s" \
                $group $corner $scope $low $mean $high [expr {$high - $low}] $spread_limit $unclocked_note]
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
