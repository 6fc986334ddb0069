# The flow's worst setup endpoints on a routed database, timed as the timing ECO times them: both
# corners loaded, the ECO's own extraction read for each, scan_en at 0

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ISPICA_FLOW_DIR)/scripts/worst_endpoints.tcl
load_routed_design 5_route.odb
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef]} {
    error "flow endpoints: $spef is missing; run make eco first"
}
read_routed_timing $spef
set_case_analysis 0 [get_ports scan_en]
write_worst_endpoints $::env(REPORTS_DIR)/5_4_eco_endpoints.rpt 100
report_worst_slack -max
