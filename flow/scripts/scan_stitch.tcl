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

# Cut a list of items, each of a size, into a number of runs of about equal total size
proc cut_even {items sizes count} {
    set total [tcl::mathop::+ 0 {*}$sizes]
    set runs {}
    set run {}
    set taken 0
    foreach item $items size $sizes {
        lappend run $item
        incr taken $size
        if {$taken * $count >= ([llength $runs] + 1) * $total && [llength $runs] < $count - 1} {
            lappend runs $run
            set run {}
        }
    }
    lappend runs $run
    return $runs
}

# Return the flop count of each group in a list
proc group_sizes {groups} {
    return [lmap group $groups {llength $group}]
}

# Cut groups sorted by x into strips of equal flop counts
proc cut_strips {groups count} {
    set groups [lsort -command {apply {{a b} {expr {[group_x $a] - [group_x $b]}}}} $groups]
    return [cut_even $groups [group_sizes $groups] $count]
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

# Return a flop's clock leaf: the net on its clock pin
proc clock_leaf {inst} {
    return [[$inst findITerm CLK] getNet]
}

# Order groups by clock leaf: leaves cut into strips by their centre, each strip up its west half and
# down its east half, and the flops of one leaf in nearest-neighbour order from where the last leaf ended.
# Neighbours in a chain then share a leaf, except at one link per leaf, so that their skew stays small.
proc order_by_leaf {groups count} {
    set leaves [dict create]
    foreach group $groups {
        dict lappend leaves [clock_leaf [lindex $group 0]] $group
    }
    # One pseudo group per leaf, at its centre, carrying the leaf's groups
    set items {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach group $members {
            set sum_x [expr {$sum_x + [group_x $group]}]
            set sum_y [expr {$sum_y + [group_y $group]}]
        }
        set n [llength $members]
        lappend items [list [expr {$sum_x / $n}] [expr {$sum_y / $n}] [flop_count $members] $members]
    }
    set items [lsort -real -index 0 $items]
    set strips [cut_even $items [lmap item $items {lindex $item 2}] $count]

    set ordered {}
    set at_x ""
    set at_y ""
    foreach strip $strips {
        set half [expr {[llength $strip] / 2}]
        set west [lsort -real -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set east [lsort -real -decreasing -index 1 [lrange $strip $half end]]
        foreach item [concat $west $east] {
            set pending [lindex $item 3]
            if {$at_x eq ""} {
                set at_x [group_x [lindex $pending 0]]
                set at_y [group_y [lindex $pending 0]]
            }
            while {[llength $pending]} {
                set best 0
                set best_distance -1
                set index 0
                foreach group $pending {
                    set distance [expr {abs([group_x $group] - $at_x) + abs([group_y $group] - $at_y)}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set group [lindex $pending $best]
                set pending [lreplace $pending $best $best]
                lappend ordered $group
                set at_x [group_x [lindex $group end]]
                set at_y [group_y [lindex $group end]]
            }
        }
    }
    return $ordered
}

# Cut an ordered list of groups into a number of chains of equal flop counts
proc cut_chains {groups count} {
    return [lmap run [cut_even $groups [group_sizes $groups] $count] {concat {*}$run}]
}

# Location before placement (the first stitch), clock leaf after the tree (set by cts_finish.tcl)
if {![info exists ::scan_order]} {
    set ::scan_order location
}
set chains {}
if {$::scan_order eq "leaf"} {
    foreach flops [cut_chains [order_by_leaf [dict get $domains clk] $core_chains] $core_chains] {
        lappend chains [list clk $flops]
    }
    lappend chains [list reg_clk [lindex [cut_chains [order_by_leaf [dict get $domains reg_clk] 1] 1] 0]]
} else {
    foreach strip [cut_strips [dict get $domains clk] $core_chains] {
        lappend chains [list clk [order_strip $strip]]
    }
    lappend chains [list reg_clk [order_strip [dict get $domains reg_clk]]]
}

# Return the output of a buffer, or nothing for another cell
proc buffer_output {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
    }
    return [[$inst findITerm Y] getNet]
}

# Buffers between chain stages from an earlier stitch and its repair, which a new order may leave
# without loads. The port buffers of scan_in and scan_out stay.
set scan_buffers [dict create]
foreach chain $chains {
    foreach flop [lindex $chain 1] {
        set net [[$flop findITerm SI] getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || [buffer_output $driver] eq ""} {
                break
            }
            dict set scan_buffers [$driver getName] $driver
            set net [[$driver findITerm A] getNet]
        }
    }
}

# Stitch each chain from scan_in, or its port buffer, to scan_out, or its port buffer
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance clock"
puts $report "# Each SDFH stage inverts (QN only), so scan_out shows a bit inverted once per stage it passed."
puts $report "# Order: $::scan_order"
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach pin [$previous getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [buffer_output $inst] ne "" && [string match input* [$inst getName]]} {
            set previous [buffer_output $inst]
            dict unset scan_buffers [$inst getName]
        }
    }
    set position 0
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [pin_net $flop QN]
        puts $report "$index $position [$flop getName] $clock"
        incr position
    }

    # Move the input of the buffers in front of scan_out (its port buffer, and any that a repair put
    # on the port's wire), or the port itself, to the last stage; a tie cell left without loads goes.
    # Only the port buffer was looked for before: where a repair had put a wire buffer in front of
    # the port, the port moved to the last stage alone, and its old net, still named after the
    # port, kept its buffers and joined the port again in the netlist (run 12, scan_out[4] to [8]).
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tail $scan_out
    set tied [$scan_out getNet]
    for {set depth 0} {$tied ne "NULL" && $depth < 16} {incr depth} {
        set driver ""
        set loads 0
        foreach pin [$tied getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } elseif {[$pin isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || [buffer_output $driver] eq "" || $loads + [llength [$tied getBTerms]] != 1} {
            break
        }
        set tail [$driver findITerm A]
        set tied [$tail getNet]
        dict unset scan_buffers [$driver getName]
    }
    if {$tied ne "NULL"} {
        $tail disconnect
    }
    $tail connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach pin [$tied getITerms] {
            if {[$pin isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach pin [$tied getITerms] {
                if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$pin getInst]
                }
            }
            if {![llength [$tied getITerms]]} {
                odb::dbNet_destroy $tied
            }
        }
    }
    puts "Scan: chain $index on $clock, [llength $flops] flops, ordered by $::scan_order"
    incr index
}
close $report
# The placed database keeps the first stitch, whose report stays beside the later one's
if {$::scan_order eq "location"} {
    file copy -force $::env(REPORTS_DIR)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains_place.txt
}

# Remove the earlier stitch's buffers that now drive nothing, from the chain's end back
set removed 0
for {set pass 0} {$pass < 16} {incr pass} {
    set changed 0
    dict for {name inst} $scan_buffers {
        set output [buffer_output $inst]
        set loads 0
        if {$output ne "NULL"} {
            foreach pin [$output getITerms] {
                if {[$pin isInputSignal]} {
                    incr loads
                }
            }
            incr loads [llength [$output getBTerms]]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            dict unset scan_buffers $name
            incr removed
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}
puts "Scan: $removed buffers of the earlier stitch removed"
