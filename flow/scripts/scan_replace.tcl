# Scan flop replacement

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_net
}

# Swap each plain flop for the scan flop of the same drive, keeping its name
set swapped 0
set kept 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
            lappend others "[$inst getName] $master_name"
        }
        continue
    }
    set name [$inst getName]
    if {[string match u_core_reset/* $name] || [string match u_reg_reset/* $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set pins {}
    foreach pin {D CLK QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_net
    incr swapped
}

puts "Scan: $swapped flops replaced, $kept reset synchronizer flops kept"
foreach other $others {
    puts "Scan: no scan twin for $other"
}
