name,figure,value
ispica_mbs,bench_bytes_per_cycle,13.801
ispica_mbs,bench_cycles,14579
ispica_mbs,cell_area_um2,14038.1
ispica_mbs,core_area_um2,76126.1
ispica_mbs,die_area_um2,77356.4
ispica_mbs,excepted_endpoints,1108
ispica_mbs,exceptions,9
ispica_mbs,hold_slack_ns,0.009869
ispica_mbs,max_delays_ns,14.943
ispica_mbs,period_ns,0.943
ispica_mbs,power_mw,122.764
ispica_mbs,setup_slack_ns,0.011931
ispica_mbs,synth_cells,92991
ispica_mbs,timed_endpoints,50396
ispica_mbs,wire_length_um,1.21487e+06
ispica_mbs-eco,bench_bytes_per_cycle,13.801
ispica_mbs-eco,bench_cycles,14579
ispica_mbs-eco,cell_area_um2,14050.8
ispica_mbs-eco,core_area_um2,76126.1
ispica_mbs-eco,die_area_um2,77356.4
ispica_mbs-eco,eco_cells_added_moved,238
ispica_mbs-eco,eco_cells_removed,112
ispica_mbs-eco,eco_cells_resized,30
ispica_mbs-eco,excepted_endpoints,1140
ispica_mbs-eco,exceptions,9
ispica_mbs-eco,hold_slack_ns,0.010327
ispica_mbs-eco,max_delays_ns,14.943
ispica_mbs-eco,period_ns,0.943
ispica_mbs-eco,power_mw,122.796
ispica_mbs-eco,setup_slack_ns,0.012053
ispica_mbs-eco,synth_cells,92979
ispica_mbs-eco,timed_endpoints,50430
ispica_mbs-eco,wire_length_um,1.21736e+06
