# Timing repair on global-route parasitics

# Repair slew and capacitance, then legalize and route the changed nets. The routed
# wires gave slice B nets up to 570 ps of slew where the global route's estimate passed 320 (run 10),
# so the repair aims well under the limit.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ISPICA_ROUTE_SLEW_MARGIN) -cap_margin $::env(ISPICA_ROUTE_CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup with scan_en at 0, as in the func mode, and hold with scan_en free, as after the tree.
# Timed free, scan_en would put every scan flop's SE pin among the setup misses at the core clock,
# though it only changes while the chains shift at 100 MHz.
# The margins cover the change from the global route's estimate to the extracted routing: setup
# -8.8 ps became -50.5 ps and hold +9.4 ps became -5.4 ps (run 10).
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ISPICA_ROUTE_SETUP_MARGIN) -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ISPICA_ROUTE_HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Join the supplies of the new cells and report the result
global_connect
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
