# Bad input for scripts/risk_align.tcl: clk_s named on a port that the partition does not have

create_clock -name clk_s -period 6.0 [get_ports clk_sample]
set_clock_uncertainty -setup 0.18 [get_clocks clk_s]
