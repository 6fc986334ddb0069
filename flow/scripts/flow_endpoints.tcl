# The flow's worst setup endpoints on a routed database, timed as the timing ECO times them: both
# corners loaded, the ECO's own extraction read for each, scan_en at 0

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(ISPICA_FLOW_DIR)/scripts/worst_endpoints.tcl
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef]} {
    error "flow endpoints: $spef is missing; run make eco first"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]
write_worst_endpoints $::env(REPORTS_DIR)/5_4_eco_endpoints.rpt 100
report_worst_slack -max
