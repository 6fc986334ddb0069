# Memory clock pins off the tree

# Disconnect the memories' clock pins, so that the tree builder balances the registers alone
set ::memory_clock_pins {}
if {$::env(ISPICA_MEMORY_CLOCK) eq "tree"} {
    puts "Clock: memory clock pins left on the tree builder's macro tree"
    return
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Clock: [llength $::memory_clock_pins] memory clock pins taken off the tree"
