# Bittern partition, flow constraints

# The flow leaves scan_en and test_mode free so that repair also fixes hold on the shift paths
set ::scan_controls_free 1
source $::env(BITTERN_ROOT)/sdc/bittern_part_func.sdc

# Every sign-off mode holds scan_en and test_mode by case analysis, so no signed-off path starts at them.
# Give their setup the 40 ns shift period (six clk_s periods, counted at the launch) so that their
# trees over every scan flop and reset bypass do not steer setup repair. Hold stays at the clk_s edge.
set_multicycle_path -setup -start 6 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -start 5 -from [get_ports {scan_en test_mode}]

# In func rst_n ends at the one reset register, and only the scan bypass, which test_mode selects, takes it
# to every reset pin. Time it at about the shift budget (15 ns here against 18.8 ns in the shift SDC).
set_multicycle_path -setup -start 3 -from [get_ports rst_n]
set_multicycle_path -hold -start 2 -from [get_ports rst_n]
