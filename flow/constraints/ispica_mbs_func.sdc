# Ispica-MBS functional mode

set clk_period 943
set reg_clk_period 4000

# Port budgets in ps
set stream_in_delay 380
set stream_out_delay 470
set register_delay 2000
set other_delay_pct 0.30

# Hold scan_en low unless the flow's own file has left it free
if {![info exists scan_enable]} {
    set scan_enable 0
}

source flow/constraints/ispica_mbs_common.sdc
