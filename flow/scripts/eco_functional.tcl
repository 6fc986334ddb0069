# Functional ECO on the base database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ISPICA_ECO_BASE)
read_sdc $::env(ISPICA_ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(ISPICA_ECO_WORK)

# Find out whether the base is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "ECO: base [file tail $::env(ISPICA_ECO_BASE)], [llength [$block getInsts]] cells, routed $routed"

# Record every cell's master and place, to count what the change touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

if {$routed} {
    remove_fillers
}

# Return an instance by its netlist name, whose brackets the database escapes
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no cell $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $pin on [$inst getName]"
    }
    return $iterm
}

# Tie cells are made where they are read, one for each reading pin
set ::ties 0
proc tie_net {value x y} {
    set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set name eco_tie_$::ties
    incr ::ties
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $net
}

# Return the net that a patch reference names, for a pin at x y
proc ref_net {ref x y} {
    lassign $ref kind first second
    switch $kind {
        new { return [dict get $::new_nets $first] }
        flop { return [dict get $::flop_nets $first] }
        tie { return [tie_net $first $x $y] }
        port {
            set bterm [$::block findBTerm $first]
            if {$bterm eq "NULL"} {
                set bterm [$::block findBTerm "$first\[$second\]"]
            }
            return [$bterm getNet]
        }
        pin {
            set iterm [find_iterm [find_inst $first] $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_pin_net_[llength $::new_cells]"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "ECO: bad reference $ref"
}

# Join a pin to a net, taking it off its own net, which may then be dead
set ::loose_nets {}
proc join_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::loose_nets [$old getName]
        dict set ::touched_nets [$old getName] 1
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan chains of the base, as lists of flop names
set chain_file $::env(ISPICA_ECO_CHAINS)
set chains [dict create]
set chain_of [dict create]
set chain_handle [open $chain_file]
while {[gets $chain_handle line] >= 0} {
    if {[string match #* $line] || [llength $line] != 4} {
        continue
    }
    lassign [split $line] chain position name clock
    dict lappend chains $chain $name
    dict set chain_of $name [list $chain $clock]
}
close $chain_handle

# Patch commands, which eco/cone_patch.py writes
set new_nets [dict create]
set flop_nets [dict create]
set new_cells {}
set touched_nets [dict create]
set spare_map {}
set used_spares {}
set inserted_flops {}
set spare_reach [expr {$::env(ISPICA_ECO_SPARE_REACH) * $dbu}]

proc eco_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::new_nets $name $net
    dict set ::touched_nets $name 1
}

# Return 1 if a clock net comes from the clk port through buffers and inverters alone
proc ungated {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Take the nearest free spare flop within reach, else a new scan flop on the clock leaf and before the
# nearest clk flop in its chain
proc eco_flop {register name master x y peers} {
    set best ""
    set best_distance $::spare_reach
    set peer_names {}
    foreach peer $peers {
        lappend peer_names [string map {[ \\[ ] \\]} $peer]
    }
    foreach inst [expr {[llength $peers] || $::spare_reach == 0 ? {} : [$::block getInsts]}] {
        set inst_name [$inst getName]
        if {![string match spare_* $inst_name] || ![string match SDFH* [[$inst getMaster] getName]]
            || $inst_name in $::used_spares} {
            continue
        }
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL" || ![string match spare_*_low [$data getName]] || ![ungated [[$inst findITerm CLK] getNet]]} {
            continue
        }
        lassign [inst_centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance <= $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        lappend ::used_spares [$best getName]
        lappend ::spare_map [list $register [$best getName] [format %.1f [expr {$best_distance / double($::dbu)}]]]
        dict set ::flop_nets $register [[$best findITerm QN] getNet]
        dict set ::flop_inst $register $best
        puts "ECO: $register takes spare [$best getName], [format %.1f [expr {$best_distance / double($::dbu)}]] um away"
        return
    }

    # A clk flop in a chain near the place, on an ungated leaf or, for a gated register, on its gate's
    # tree, not a synchronizer or a spare; of those within 10 um of the nearest, the one in the shortest
    # chain, so that the chains stay balanced
    set candidates {}
    dict for {flop_name info} $::chain_of {
        if {[lindex $info 1] ne "clk" || [string match *sync* $flop_name] || [string match spare_* $flop_name]} {
            continue
        }
        set inst [$::block findInst $flop_name]
        if {$inst eq "NULL"} {
            continue
        }
        if {[llength $peers] ? $flop_name ni $peer_names : ![ungated [[$inst findITerm CLK] getNet]]} {
            continue
        }
        lassign [inst_centre $inst] fx fy
        lappend candidates [list [expr {abs($fx - $x) + abs($fy - $y)}] $inst [lindex $info 0]]
    }
    set candidates [lsort -integer -index 0 $candidates]
    set limit [expr {[lindex $candidates 0 0] + 10 * $::dbu}]
    set neighbour ""
    foreach candidate $candidates {
        lassign $candidate distance inst chain
        if {$distance > $limit} {
            break
        }
        set length [llength [dict get $::chains $chain]]
        if {[dict exists $::chain_added $chain]} {
            incr length [dict get $::chain_added $chain]
        }
        if {$neighbour eq "" || $length < $best_length} {
            set neighbour $inst
            set best_length $length
            set best_chain $chain
        }
    }
    dict incr ::chain_added $best_chain
    regsub {^DFFHQNx([0-9])_} $master {SDFHx\1_} scan_master
    set inst [odb::dbInst_create $::block [$::db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
    set output [odb::dbNet_create $::block "eco_[llength $::inserted_flops]_qn"]
    [$inst findITerm QN] connect $output
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    # The scan enable comes from the neighbour's branch of the scan_en tree, whose hold the base
    # repaired: joined to the port's own net, 17 new flops missed hold at FF by up to 48.6 ps
    # (run 16's base, first start with the far-load buffers)
    set scan_enable [[$neighbour findITerm SE] getNet]
    [$inst findITerm SE] connect $scan_enable
    set scan_in [[$neighbour findITerm SI] getNet]
    [$neighbour findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$neighbour findITerm SI] connect $output
    foreach net [list $output $scan_in $scan_enable [[$inst findITerm CLK] getNet]] {
        dict set ::touched_nets [$net getName] 1
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    lappend ::inserted_flops [list [$inst getName] [$neighbour getName]]
    dict set ::flop_nets $register $output
    dict set ::flop_inst $register $inst
    puts "ECO: $register is a new $scan_master on [[[$inst findITerm CLK] getNet] getName], before [$neighbour getName] in chain [lindex [dict get $::chain_of [$neighbour getName]] 0]"
}

proc eco_cell {name master x y pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    foreach pin $pins {
        lassign $pin pin_name ref
        set net [ref_net $ref $x $y]
        [find_iterm $inst $pin_name] connect $net
        dict set ::touched_nets [$net getName] 1
    }
}

proc eco_flop_input {register ref} {
    set inst [dict get $::flop_inst $register]
    lassign [inst_centre $inst] x y
    join_pin [$inst findITerm D] [ref_net $ref $x $y]
}

proc eco_tie {name pin value} {
    set inst [find_inst $name]
    lassign [inst_centre $inst] x y
    join_pin [find_iterm $inst $pin] [tie_net $value $x $y]
}

proc eco_rewire {name pin ref} {
    set inst [find_inst $name]
    lassign [inst_centre $inst] x y
    join_pin [find_iterm $inst $pin] [ref_net $ref $x $y]
}

proc eco_rewire_port {name ref} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    set net [ref_net $ref 0 0]
    $bterm disconnect
    $bterm connect $net
    lappend ::loose_nets [$old getName]
    dict set ::touched_nets [$net getName] 1
}

proc eco_move_loads {name pin ref} {
    set inst [find_inst $name]
    lassign [inst_centre $inst] x y
    set old [[find_iterm $inst $pin] getNet]
    set net [ref_net $ref $x $y]
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            join_pin $iterm $net
        }
    }
    foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $net
    }
    lappend ::loose_nets [$old getName]
}

# Mark every signal and clock net of a cell that the change takes out, so that it is routed again:
# a held wire would keep its stub to the cell's old pin, which then stands alone under the fill
# placed after the route (run 16's late change: M1 minimum-area and spacing markers at the three
# registers taken out, on their clock leaves)
proc touch_cell_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::touched_nets [$net getName] 1
        }
    }
}

# Return the first reader of a net that is neither a scan input nor a buffer whose own net leads to
# scan inputs alone, or "" if the net feeds the chain alone. The base's hold repair put buffers on
# some chain links: on run 16's base u_resolver/m_last reaches the next flop's SI through hold32021.
proc chain_only_reader {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set reader [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set master [[$reader getMaster] getName]
        set output [$reader findITerm Y]
        if {$depth < 8 && [regexp {^(BUF|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"
                && [chain_only_reader [$output getNet] [expr {$depth + 1}]] eq ""} {
            continue
        }
        return [$reader getName]
    }
    return ""
}

# Take out a register that the revision no longer has, once the patch leaves it read by its chain
# alone (scan inputs, directly or through buffers): the chain closes over it, its readers taking
# its scan input's net, and the sweep then takes its input cone
set removed_flops {}
proc remove_register {name} {
    set inst [find_inst $name]
    set qn [$inst findITerm QN]
    if {$qn eq "NULL"} {
        error "ECO: register $name is a [[$inst getMaster] getName], without the scan flop's QN"
    }
    set output [$qn getNet]
    set reader [chain_only_reader $output]
    if {$reader ne ""} {
        dict set ::kept_registers $name $reader
        return 0
    }
    set chain_loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend chain_loads $iterm
        }
    }
    set scan_in [[$inst findITerm SI] getNet]
    foreach iterm $chain_loads {
        join_pin $iterm $scan_in
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in
    }
    dict set ::touched_nets [$scan_in getName] 1
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
        lappend ::loose_nets [$data getName]
    }
    lappend ::removed_flops [$inst getName]
    touch_cell_nets $inst
    odb::dbInst_destroy $inst
    dict unset ::touched_nets [$output getName]
    odb::dbNet_destroy $output
    return 1
}

set pending_removals {}
proc eco_remove_register {name} {
    lappend ::pending_removals $name
}

set flop_inst [dict create]
set chain_added [dict create]
source $::env(ISPICA_ECO_PATCH)

# Sweep the cells that drive nothing any more, back from the nets that lost readers
set removed {}
proc sweep {} {
    set work $::loose_nets
    set ::loose_nets {}
    while {[llength $work]} {
        set net [$::block findNet [lindex $work end]]
        set work [lrange $work 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers || $driver eq ""} {
            continue
        }
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]
            || [string match spare_* [$driver getName]]} {
            continue
        }
        set busy 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set other [$iterm getNet]
                if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
                    set busy 1
                }
            }
        }
        if {$busy} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
                lappend work [$input getName]
                dict set ::touched_nets [$input getName] 1
            }
        }
        lappend ::removed [$driver getName]
        touch_cell_nets $driver
        odb::dbInst_destroy $driver
        dict unset ::touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

# Sweep, take out the registers that the revision dropped, and sweep again behind them until nothing
# more goes
set remaining $pending_removals
while {1} {
    sweep
    set kept_registers [dict create]
    set still {}
    foreach name $remaining {
        if {![remove_register $name]} {
            lappend still $name
        }
    }
    if {[llength $still] == [llength $remaining]} {
        break
    }
    set remaining $still
}
dict for {name reader} $kept_registers {
    puts "ECO: $name is still read by $reader, kept"
}
puts "ECO: [llength $new_cells] cells added, [llength $removed_flops] registers taken out, [llength $removed] cells swept, [llength $spare_map] spare flops reused"

# A new cell that reads a base net far from that net's driver would load the driver with its wire:
# on run 16's base two new gates read the core reset register's output 130 and 160 um away, and the
# register's own path to u_classifier/context_out took 238 ps of slew and 130 ps of clock to
# output, -62.8 ps at SS. Such loads are taken off the net by a buffer beside its driver, so that
# the base's loads keep the load and slew they had; the timing ECO's rounds then judge the new
# wire's slew on the routed parasitics (slew_repeaters.tcl).
set far_reach [expr {40 * $dbu}]
set far_buffers 0
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [$driver getInst] in $new_cells} {
        continue
    }
    lassign [inst_centre [$driver getInst]] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] in $new_cells} {
            lassign [inst_centre [$iterm getInst]] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
                lappend far $iterm
            }
        }
    }
    if {![llength $far]} {
        continue
    }
    set buffer_name eco_far_[incr far_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] $buffer_name]
    set far_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    dict set touched_nets [$far_net getName] 1
    puts "ECO: $buffer_name beside [[$driver getInst] getName] takes [llength $far] new loads of $name farther than 40 um"
}

# Legalize the new cells alone: every other cell is locked for the placer
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# Count against the base: added, removed, resized and moved cells
set added 0
set moved 0
set resized 0
set moved_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
        incr moved
        lappend moved_names $name
    }
}
# Fill cells taken off a routed base for the change and placed again after it are not counted
set removed_count 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL" && ![regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
        incr removed_count
    }
}
set counts [open $report_dir/eco_cells.txt w]
puts $counts "added $added"
puts $counts "removed $removed_count"
puts $counts "resized $resized"
puts $counts "moved $moved"
puts $counts "added_and_moved [expr {$added + $moved}]"
foreach entry $spare_map {
    puts $counts "spare [join $entry { }]"
}
foreach entry $inserted_flops {
    puts $counts "new_flop [join $entry { }]"
}
foreach name $removed_flops {
    puts $counts "register_removed $name"
}
foreach name $removed {
    puts $counts "swept $name"
}
foreach name $moved_names {
    puts $counts "moved_cell $name"
}
close $counts
puts "ECO: $added cells added, $removed_count removed, $resized resized, $moved moved; added and moved [expr {$added + $moved}] of at most 500"

# Chains in the revision's order: each new flop before its neighbour, removed registers out
set before_flop [dict create]
foreach entry $inserted_flops {
    lassign $entry flop neighbour
    dict lappend before_flop $neighbour $flop
}
set revised [dict create]
dict for {chain names} $chains {
    set flops {}
    foreach name $names {
        if {[dict exists $before_flop $name]} {
            lappend flops {*}[dict get $before_flop $name]
        }
        if {$name ni $removed_flops} {
            lappend flops $name
        }
    }
    dict set revised $chain $flops
}

# Balance the clk chains again (chain_balance.tcl)
source $::env(ISPICA_FLOW_DIR)/scripts/chain_balance.tcl
set counts [open $report_dir/eco_cells.txt a]
foreach entry $chain_moves {
    puts $counts "chain_move [join $entry { }]"
}
close $counts

# Chain report in the revised order
set out [open $::env(ISPICA_ECO_CHAINS_OUT) w]
puts $out "# chain position instance clock"
puts $out "# Each SDFH stage inverts (QN only), so scan_out shows a bit inverted once per stage it passed."
dict for {chain flops} $revised {
    set clock [lindex [dict get $chain_of [lindex [dict get $chains $chain] 0]] 1]
    set position 0
    foreach name $flops {
        puts $out "$chain $position $name $clock"
        incr position
    }
}
close $out

# Route the touched nets again on a routed base
if {$routed} {
    dict for {name flag} $touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched_nets] nets to route again"
    # A full global route gives every net its guides: the base's last held route (route_cleanup.tcl)
    # may have left its kept nets without any, and an incremental global route then wrote no
    # guide for the opened nets (DRT-0626, run 12)
    global_route -allow_congestion
    # A net left with one pin by the change (a memory output whose load was swept) keeps the base's
    # guides, since the global route skips it, and the detailed route then stops on its pin (DRT-0222,
    # run 14a's late change): such a net takes no guide, as in the base's own route
    set stale 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2
            && [llength [$net getGuides]] > 0} {
            $net clearGuides
            incr stale
        }
    }
    puts "ECO: stale guides taken off $stale nets of one pin"
    source $::env(ISPICA_FLOW_DIR)/scripts/eco_route.tcl
    # Route held nets again where their M1 or M2 meets a new cell (eco_route.tcl, eco_keepout). The
    # cells are taken from the block, since new_cells can name a cell that the sweep took out again.
    set placed_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend placed_cells $inst
        }
    }
    eco_keepout $placed_cells [expr {round(0.05 * $dbu)}]
    # The route then hardly converges: on run 16's base 45 markers stood after the fifth pass and
    # 28 from the ninth to the eleventh, at up to 4 minutes a pass, where a held net cannot give
    # way. Ten passes are run, and the cleanup routes every net that the markers left name again,
    # held nets too.
    set violations [eco_route_once [list -output_drc $::env(REPORTS_DIR)/5_3_eco_functional_drc.rpt -verbose 1 \
        -droute_end_iter 10]]
    filler_placement $::env(FILL_CELLS)
    global_connect
} else {
    set violations 0
}

orfs_write_db $::env(ISPICA_ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ISPICA_ECO_OUT)].sdc
puts "ECO: wrote $::env(ISPICA_ECO_OUT)"
# Markers against held nets stay until those nets are routed again: the database is written with
# them, and eco/eco.mk routes the nets that they name again (route_cleanup.tcl), as the timing
# ECO does
if {$violations > 0} {
    error "ECO: $violations violations left by the route of the changed nets"
}
