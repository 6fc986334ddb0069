# Ispica-MBS constraints shared by the modes

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
if {$scan_enable ne "free"} {
    # Hold the scan enable at 0 in functional use and at 1 while the chains shift.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach memory {fakeram7_128x64 fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# Port groups
set stream_in [get_ports -filter "direction == input" s_axis_*]
set stream_ready [get_ports s_axis_tready]
set egress_out [get_ports -filter "direction == output" {m_axis_* m_desc_*}]
set egress_ready [get_ports {m_axis_tready m_desc_tready}]
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n}]
set register_out [get_ports {reg_ack reg_rdata*}]
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains_in [get_ports "scan_in\[$chain\]"]
    lappend core_chains_out [get_ports "scan_out\[$chain\]"]
}
set port_chain_in [get_ports {scan_in[15]}]
set port_chain_out [get_ports {scan_out[15]}]

set core_other_delay [expr {ceil($other_delay_pct * $clk_period)}]
set port_other_delay [expr {ceil($other_delay_pct * $reg_clk_period)}]

# Budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# Stream input
set_input_delay {*}$core_clock -max $stream_in_delay $stream_in
set_input_delay {*}$core_clock -min 0 $stream_in
set_output_delay {*}$core_clock -max $stream_in_delay $stream_ready
set_output_delay {*}$core_clock -min 0 $stream_ready

# Tagged data and descriptor outputs
set_output_delay {*}$core_clock -max $stream_out_delay $egress_out
set_output_delay {*}$core_clock -min 0 $egress_out
set_input_delay {*}$core_clock -max $stream_out_delay $egress_ready
set_input_delay {*}$core_clock -min 0 $egress_ready

# Register port
set_input_delay {*}$port_clock -max $register_delay $register_in
set_input_delay {*}$port_clock -min 0 $register_in
set_output_delay {*}$port_clock -max $register_delay $register_out
set_output_delay {*}$port_clock -min 0 $register_out

# Scan chains: 0 to 14 on clk, 15 on reg_clk
set_input_delay {*}$core_clock -max $core_other_delay $core_chains_in
set_input_delay {*}$core_clock -min 0 $core_chains_in
set_output_delay {*}$core_clock -max $core_other_delay $core_chains_out
set_output_delay {*}$core_clock -min 0 $core_chains_out
set_input_delay {*}$port_clock -max $port_other_delay $port_chain_in
set_input_delay {*}$port_clock -min 0 $port_chain_in
set_output_delay {*}$port_clock -max $port_other_delay $port_chain_out
set_output_delay {*}$port_clock -min 0 $port_chain_out

# Scan enable, timed from clk into both domains
set_input_delay {*}$core_clock -max $core_other_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Core reset
set_input_delay {*}$core_clock -max $core_other_delay [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# rst_n is asynchronous and enters only the first stage of u_core_reset, so bound it to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# u_core_reset takes rst_n at any phase of clk, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and enters only the first stage of u_reg_reset, so bound it to one reg_clk period.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
# u_reg_reset takes reg_rst_n at any phase of reg_clk, so no hold check applies.
set_false_path -hold -from [get_ports reg_rst_n]

# Clock crossings
# Only sync_2ff first stages and held read data lie on the crossing to reg_clk, so bound it to one reg_clk period.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Only sync_2ff first stages and held request data lie on the crossing to clk, so bound it to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so the crossing from clk has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so the crossing from reg_clk has no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
