# Port register groups and their clock arrivals, shared by the layout target check
# (scripts/check_targets.tcl) and the port spread step of the timing ECO
# (flow/scripts/clock_port_spread.tcl), so that the step aims at the check's own measure

# Port groups: name, clock and port patterns
set port_groups {s_axis clk s_axis_* m_axis clk {m_axis_* m_desc_*} reg reg_clk reg_*}

# Return the edge, rise or fall, on which a register's clock pin launches data
proc active_edge {pin} {
    set active ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Return {corner ps} for a clock's propagated arrival at a register's clock pin on its active edge.
# The arrival is the mean of the early and the late one, which takes the derates back out.
proc clock_arrivals {pin clock} {
    set edge [active_edge $pin]
    if {$edge eq ""} {
        return {}
    }
    set vertex [lindex [$pin vertices] 0]
    set bounds [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name source_edge] || $name ne $clock} {
                continue
            }
            set offset [[sta::find_clock $clock] time [expr {$source_edge eq "^" ? "rise" : "fall"}]]
            set time [expr {1e12 * ([$path arrival] - $offset)}]
            if {[dict exists $bounds $corner $side]} {
                set time [tcl::mathfunc::$side $time [dict get $bounds $corner $side]]
            }
            dict set bounds $corner $side $time
        }
        $paths finish
    }
    set found [dict create]
    dict for {corner sides} $bounds {
        if {[dict exists $sides min] && [dict exists $sides max]} {
            dict set found $corner [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
        }
    }
    return $found
}

# Return the register clock pins by instance name, memories and clock gates aside
proc register_clock_pins {} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            dict set clock_pins [get_full_name [$pin instance]] $pin
        }
    }
    return $clock_pins
}

# Return a group's port registers: the registers that its inputs reach and those that reach its
# outputs, with counts, as a dict (registers: name to clock pin; inputs, outputs, from_inputs,
# to_outputs, memories)
proc port_registers {patterns clock clock_pins} {
    set inputs {}
    foreach port [get_ports -filter "direction == input" $patterns] {
        if {[get_full_name $port] ne $clock} {
            lappend inputs $port
        }
    }
    set outputs [get_ports -filter "direction == output" $patterns]
    set registers [dict create]
    set memories 0
    set from_inputs 0
    set to_outputs 0
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set name [get_full_name [$pin instance]]
            if {[dict exists $clock_pins $name] && [dict get $clock_pins $name] ne $pin} {
                if {![dict exists $registers $name]} {
                    incr from_inputs
                }
                dict set registers $name [dict get $clock_pins $name]
            } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                incr memories
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set name [get_full_name [$pin instance]]
            if {[dict exists $clock_pins $name] && [dict get $clock_pins $name] eq $pin} {
                incr to_outputs
                dict set registers $name $pin
            } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                incr memories
            }
        }
    }
    return [dict create registers $registers inputs [llength $inputs] outputs [llength $outputs] \
        from_inputs $from_inputs to_outputs $to_outputs memories $memories]
}

# Return {arrivals unclocked}: the arrivals as a dict of corner to a list of {ps name}, and the
# registers without a propagated arrival at some corner
proc group_arrivals {registers clock corners} {
    set arrivals [dict create]
    set unclocked {}
    dict for {name pin} $registers {
        set times [clock_arrivals $pin $clock]
        foreach corner $corners {
            if {[dict exists $times $corner]} {
                dict lappend arrivals $corner [list [dict get $times $corner] $name]
            } elseif {$name ni $unclocked} {
                lappend unclocked $name
            }
        }
    }
    return [list $arrivals $unclocked]
}
