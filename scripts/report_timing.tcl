# Timing summary of a placed database

# Load the libraries of every corner, the design and its constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ISPICA_STAGE).odb
if {[info exists ::env(ISPICA_CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built $::env(ISPICA_CLOCK_TREE_BUILT)
}
read_sdc $::env(ISPICA_SDC)
source $::env(ISPICA_FLOW_DIR)/scripts/layer_rc.tcl
estimate_parasitics -placement

# Report the constraints' coverage and the slack
puts "== check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "== worst slack and total negative slack, setup then hold"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
    puts "== $corner corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
puts "== worst setup paths"
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -fields {slew cap fanout}
puts "== worst hold paths"
report_checks -path_delay min -group_path_count 8 -format end
