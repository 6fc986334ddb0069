# Net names apart from instance names
#
# The clock trunk and its pads name each buffer and its output net alike. A Verilog netlist has one
# name space for nets and instances, so a simulator or a reader of the hand-off netlist stops there.
# Each such net takes the suffix _net.

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
        error "Net names: cannot rename $name, since $new exists"
    }
    $net rename $new
    incr renamed
}
puts "Net names: $renamed nets renamed apart from their instances"
