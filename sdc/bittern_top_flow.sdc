# Bittern top, flow constraints

# The flow leaves scan_en and test_mode free so that repair also fixes hold on the shift paths
set ::scan_controls_free 1
source $::env(BITTERN_ROOT)/sdc/bittern_top_func.sdc

# Every sign-off mode holds scan_en and test_mode by case analysis, so no signed-off path starts at them.
# Give their setup the 40 ns shift period (six clk_s periods, counted at the launch) so that their
# trees over every scan flop and reset bypass do not steer setup repair. Hold stays at the clk_s edge.
set_multicycle_path -setup -start 6 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -start 5 -from [get_ports {scan_en test_mode}]

# The scan controls also reach pclk registers (the APB's scan enables and reset bypasses). The 6 ns
# clk_s to pclk bound of the functional SDC would apply there, and once the tree is built it also
# counts the clk_s latency of the inputs' reference pin, about 3 ns, which no repair can recover.
# Give them the same six clk_s periods as above.
set_max_delay -ignore_clock_latency 36.0 -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]

# In shift the ADC inputs have no minimum delay, counted from the mean clock arrival, against 1.0 ns
# from the clk_s pin in func. The mean arrival lies after 1.0 ns at every corner, so repairing hold
# for the functional budget also serves shift.
