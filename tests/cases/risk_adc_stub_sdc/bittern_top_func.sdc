# Bad input for scripts/risk_adc.tcl: the top's clocks and margins without the port budgets

create_clock -name clk_s -period 6.0 [get_ports clk_s]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.18 [get_clocks clk_s]
set_clock_uncertainty -hold 0.05 [get_clocks clk_s]
