# Ispica-MBS scan shift mode

set clk_period 10000
set reg_clk_period 10000

# Every port at 30% of its clock's period
set stream_in_delay [expr {0.30 * $clk_period}]
set stream_out_delay [expr {0.30 * $clk_period}]
set register_delay [expr {0.30 * $reg_clk_period}]
set other_delay_pct 0.30

set scan_enable 1

source flow/constraints/ispica_mbs_common.sdc
