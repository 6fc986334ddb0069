# Clock gates split by location

set block [ord::get_db_block]
set limit $::env(ISPICA_CLOCK_GATE_SINKS)
set span [expr {round($::env(ISPICA_CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]

source $::env(ISPICA_FLOW_DIR)/scripts/clock_split_procs.tcl

# Give each part of a large gate's flops a copy of the gate beside them, on the gate's own inputs.
# One gate with a deep tree of its own comes up to 130 ps after the free taps (run 9).
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads [lmap pin [$output getITerms] {expr {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getInst] ne $gate ? $pin : [continue]}}]
    set parts [split_pins $loads $limit $span]
    if {[llength $parts] < 2} {
        continue
    }
    set index 0
    foreach part $parts {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
            set net [odb::dbNet_create $block [$output getName]_part$index]
            $net setSigType CLOCK
            foreach name {CLK ENA SE} {
                [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach pin $part {
                $pin disconnect
                $pin connect $net
            }
            incr copies
        }

        # Place the gate at its flops' centre
        set sum_x 0
        set sum_y 0
        foreach pin $part {
            lassign [pin_centre $pin] x y
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Clock: [llength $gates] clock gates, $copies copies added so that none drives more than $limit flops or spans more than $::env(ISPICA_CLOCK_GATE_SPAN) um"
