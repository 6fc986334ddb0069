# Scan chain stitching

set block [ord::get_db_block]
set core_chains 15

# Return the port that clocks a pin, through buffers, inverters and clock gates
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
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Return the flop that drives a data pin, through buffers and inverters
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm QN] ne "NULL"} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Return the synchronizer instance that holds a flop, or nothing: the first level of its path named *sync*
proc sync_group {name} {
    set parts [split $name /]
    for {set level 0} {$level < [llength $parts] - 1} {incr level} {
        if {[string match *sync* [lindex $parts $level]]} {
            return [join [lrange $parts 0 $level] /]
        }
    }
    return ""
}

# Return the output net of a pin, made if the pin has none
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Sort scan flops by clock domain
set domains [dict create clk {} reg_clk {}]
set syncs [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "Scan: [$inst getName] is clocked from '$clock', neither clk nor reg_clk"
    }
    set sync [sync_group [$inst getName]]
    if {$sync ne ""} {
        dict lappend syncs $sync $inst
    } else {
        dict lappend domains $clock [list $inst]
    }
}

# Keep each synchronizer's two stages together, first stage first
dict for {sync flops} $syncs {
    if {[llength $flops] != 2} {
        error "Scan: synchronizer $sync has [llength $flops] flops, not two"
    }
    lassign $flops first second
    if {[data_source [$first findITerm D]] eq [$second getName]} {
        lassign [list $second $first] first second
    }
    if {[data_source [$second findITerm D]] ne [$first getName]} {
        error "Scan: cannot find the first stage of $sync"
    }
    dict lappend domains [clock_source [$first findITerm CLK]] [list $first $second]
}

# Return the number of flops in a list of groups
proc flop_count {groups} {
    set count 0
    foreach group $groups {
        incr count [llength $group]
    }
    return $count
}

# Return a group's location as its first flop's
proc group_x {group} {
    return [lindex [[lindex $group 0] getLocation] 0]
}
proc group_y {group} {
    return [lindex [[lindex $group 0] getLocation] 1]
}

# Cut groups sorted by x into strips of equal flop counts
proc cut_strips {groups count} {
    set groups [lsort -command {apply {{a b} {expr {[group_x $a] - [group_x $b]}}}} $groups]
    set total [flop_count $groups]
    set strips {}
    set strip {}
    set taken 0
    foreach group $groups {
        lappend strip $group
        incr taken [llength $group]
        if {$taken * $count >= ([llength $strips] + 1) * $total && [llength $strips] < $count - 1} {
            lappend strips $strip
            set strip {}
        }
    }
    lappend strips $strip
    return $strips
}

# Order a strip up its west half and down its east half, so that both ends lie at the south edge
proc order_strip {strip} {
    set by_x [lsort -command {apply {{a b} {expr {[group_x $a] - [group_x $b]}}}} $strip]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -command {apply {{a b} {expr {[group_y $a] - [group_y $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -command {apply {{a b} {expr {[group_y $b] - [group_y $a]}}}} [lrange $by_x $half end]]
    set flops {}
    foreach group [concat $west $east] {
        lappend flops {*}$group
    }
    return $flops
}

set chains {}
foreach strip [cut_strips [dict get $domains clk] $core_chains] {
    lappend chains [list clk [order_strip $strip]]
}
lappend chains [list reg_clk [order_strip [dict get $domains reg_clk]]]

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance clock"
puts $report "# Each SDFH stage inverts (QN only), so scan_out shows a bit inverted once per stage it passed."
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [pin_net $flop QN]
        puts $report "$index $position [$flop getName] $clock"
        incr position
    }

    # Move scan_out from its tie cell to the last stage
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach pin [$tied getITerms] {
            if {[$pin isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach pin [$tied getITerms] {
                odb::dbInst_destroy [$pin getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts "Scan: chain $index on $clock, [llength $flops] flops"
    incr index
}
close $report
