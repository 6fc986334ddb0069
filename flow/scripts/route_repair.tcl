# Timing repair on global-route parasitics

# Repair slew, capacitance and fanout, then legalize and route the changed nets
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup with scan_en at 0, as in the func mode, and hold with scan_en free, as after the tree.
# Timed free, scan_en would put every scan flop's SE pin among the setup misses at the core clock,
# though it only changes while the chains shift at 100 MHz.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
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
