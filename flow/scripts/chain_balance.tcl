# Balance of the clk scan chains after a functional ECO
#
# Sourced by eco_functional.tcl, whose globals it uses: revised (chain to its flops in order, database
# names), chains and chain_of (the base's chains), dbu, touched_nets, and the procedures find_inst,
# find_iterm and inst_centre. It sets chain_moves, one {flop from to before distance_um} a move.

# Balance the clk chains again. The new flops join a chain near their place, and on run 16's base they
# lay where only chains 0 to 6 run, which left those chains 758 to 768 long against 762 for the rest
# (the plan keeps the chains within one flop). The base stitches its chains in order across the
# block, so chain i runs beside chains i-1 and i+1. Each chain's target is the mean length, rounded
# down or up, with the longer targets where they make the fewest moves, and the surplus of chains 0
# to i is passed from chain i to chain i+1 (or back, if negative). A flop f moves from chain A to a
# neighbouring chain B before a flop g of B near it: f's successor in A takes f's scan input, f takes
# g's scan input, and g takes f's output. Each move changes three links and moves no cell; the
# nearest pairs go first. Only direct links are cut (QN to SI on one net, without a hold buffer
# between), the first and last flop of a chain stay, and synchronizers and spares stay put.
proc scan_inst {name} {
    return [find_inst $name]
}
proc chain_qn_net {name} {
    return [[find_iterm [scan_inst $name] QN] getNet]
}
proc direct_link {from to} {
    set net [chain_qn_net $from]
    return [expr {$net ne "NULL" && [[find_iterm [scan_inst $to] SI] getNet] eq $net}]
}
proc movable_flop {chain index} {
    set flops [dict get $::revised $chain]
    set name [lindex $flops $index]
    if {$index < 1 || $index >= [llength $flops] - 1 || [string match *sync* $name] || [string match spare_* $name]} {
        return 0
    }
    return [expr {[direct_link [lindex $flops [expr {$index - 1}]] $name]
        && [direct_link $name [lindex $flops [expr {$index + 1}]]]}]
}
proc receiving_flop {chain index} {
    set flops [dict get $::revised $chain]
    set name [lindex $flops $index]
    if {$index < 1 || [string match *sync* $name] || [string match spare_* $name]} {
        return 0
    }
    return [expr {[direct_link [lindex $flops [expr {$index - 1}]] $name]}]
}

set clk_chains {}
dict for {chain flops} $revised {
    if {[lindex [dict get $chain_of [lindex [dict get $chains $chain] 0]] 1] eq "clk"} {
        lappend clk_chains $chain
    }
}
set clk_chains [lsort -integer $clk_chains]
proc chain_lengths {} {
    return [lmap chain $::clk_chains {llength [dict get $::revised $chain]}]
}
puts "ECO: clk chain lengths before balancing: [chain_lengths]"

# Targets: the mean length rounded down, one more for as many chains as the remainder, placed by
# dynamic programming so that the flops passed between neighbouring chains are fewest
proc chain_targets {} {
    set lengths [chain_lengths]
    set count [llength $lengths]
    set total [tcl::mathop::+ {*}$lengths]
    set base [expr {$total / $count}]
    set extra [expr {$total % $count}]
    # cost(i, used): fewest passed flops over chains 0..i with `used` longer targets among them
    set cost [dict create {-1 0} [list 0 {}]]
    set prefix 0
    for {set i 0} {$i < $count} {incr i} {
        incr prefix [lindex $lengths $i]
        set next [dict create]
        dict for {key entry} $cost {
            lassign $key last used
            lassign $entry value choices
            foreach add {0 1} {
                set now [expr {$used + $add}]
                if {$now > $extra} {
                    continue
                }
                set surplus [expr {$prefix - ($i + 1) * $base - $now}]
                set new_value [expr {$value + ($i < $count - 1 ? abs($surplus) : 0)}]
                if {$i == $count - 1 && $surplus != 0} {
                    continue
                }
                set new_key [list $i $now]
                if {![dict exists $next $new_key] || [lindex [dict get $next $new_key] 0] > $new_value} {
                    dict set next $new_key [list $new_value [concat $choices [expr {$base + $add}]]]
                }
            }
        }
        set cost $next
    }
    return [lindex [dict get $cost [list [expr {$count - 1}] $extra]] 1]
}

# Candidate moves from chain `from` to chain `to` within a reach, nearest first: {distance f g}
proc candidate_moves {from to reach} {
    set bin_size [expr {10 * $::dbu}]
    set bins [dict create]
    set index 0
    foreach name [dict get $::revised $to] {
        if {[receiving_flop $to $index]} {
            lassign [inst_centre [scan_inst $name]] x y
            dict lappend bins "[expr {$x / $bin_size}] [expr {$y / $bin_size}]" [list $name $x $y]
        }
        incr index
    }
    set moves {}
    set span [expr {int(ceil(double($reach) / $bin_size))}]
    set index 0
    foreach name [dict get $::revised $from] {
        if {![movable_flop $from $index]} {
            incr index
            continue
        }
        incr index
        lassign [inst_centre [scan_inst $name]] x y
        set bx [expr {$x / $bin_size}]
        set by [expr {$y / $bin_size}]
        for {set i -$span} {$i <= $span} {incr i} {
            for {set j -$span} {$j <= $span} {incr j} {
                set key "[expr {$bx + $i}] [expr {$by + $j}]"
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach entry [dict get $bins $key] {
                    lassign $entry other ox oy
                    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                    if {$distance <= $reach} {
                        lappend moves [list $distance $name $other]
                    }
                }
            }
        }
    }
    return [lsort -integer -index 0 $moves]
}

# Move a flop f from chain `from` before flop g of chain `to`, if the links still allow it
proc chain_move {f from g to distance} {
    set from_flops [dict get $::revised $from]
    set to_flops [dict get $::revised $to]
    set fi [lsearch -exact $from_flops $f]
    set gi [lsearch -exact $to_flops $g]
    if {$fi < 0 || $gi < 0 || ![movable_flop $from $fi] || ![receiving_flop $to $gi]} {
        return 0
    }
    set p [lindex $from_flops [expr {$fi - 1}]]
    set n [lindex $from_flops [expr {$fi + 1}]]
    set q [lindex $to_flops [expr {$gi - 1}]]
    foreach name [list $f $g $p $n $q] {
        if {[dict exists $::chain_used $name]} {
            return 0
        }
    }
    set p_net [chain_qn_net $p]
    set f_net [chain_qn_net $f]
    set q_net [chain_qn_net $q]
    set f_si [find_iterm [scan_inst $f] SI]
    set n_si [find_iterm [scan_inst $n] SI]
    set g_si [find_iterm [scan_inst $g] SI]
    $n_si disconnect
    $n_si connect $p_net
    $f_si disconnect
    $f_si connect $q_net
    $g_si disconnect
    $g_si connect $f_net
    foreach net [list $p_net $f_net $q_net] {
        dict set ::touched_nets [$net getName] 1
    }
    dict set ::revised $from [lreplace $from_flops $fi $fi]
    dict set ::revised $to [linsert $to_flops $gi $f]
    foreach name [list $f $g $p $n $q] {
        dict set ::chain_used $name 1
    }
    set um [format %.1f [expr {double($distance) / $::dbu}]]
    lappend ::chain_moves [list $f $from $to $g $um]
    puts "ECO: chain move $f from chain $from to chain $to before $g, $um um"
    return 1
}

set chain_moves {}
set chain_used [dict create]
set targets [chain_targets]
puts "ECO: clk chain targets: $targets"
for {set i 0} {$i < [llength $clk_chains] - 1} {incr i} {
    # Count what chain i must pass on from its lengths now: moves from chain i-1 have already come in
    set want [expr {[lindex [chain_lengths] $i] - [lindex $targets $i]}]
    if {$want == 0} {
        continue
    }
    set from [lindex $clk_chains [expr {$want > 0 ? $i : $i + 1}]]
    set to [lindex $clk_chains [expr {$want > 0 ? $i + 1 : $i}]]
    set left [expr {abs($want)}]
    foreach reach_um {5 15 40} {
        foreach move [candidate_moves $from $to [expr {$reach_um * $dbu}]] {
            if {$left == 0} {
                break
            }
            lassign $move distance f g
            if {[chain_move $f $from $g $to $distance]} {
                incr left -1
            }
        }
        if {$left == 0} {
            break
        }
    }
    if {$left > 0} {
        puts "ECO: $left flops could not pass between chains $from and $to within 40 um"
    }
}
set lengths [chain_lengths]
puts "ECO: clk chain lengths after [llength $chain_moves] moves: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    puts "ECO: the clk chains stay more than one flop apart"
}
