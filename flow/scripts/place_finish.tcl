# Supplies of the cells added in placement

global_connect

# Repair setup on the functional paths, with scan_en at 0 as in the func mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]

# Legalize the repaired cells and join their supplies
detailed_placement
check_placement -verbose
global_connect
