# Bittern top, timing views

# Only the master clocks are defined, because the timing model drops arcs launched by a generated
# clock, so the clk_q registers are modelled from clk_s through the top's clock gate
create_clock -name clk_s -period 6.0 [get_ports clk_s]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_propagated_clock [all_clocks]

# The views serve the func mode, so both scan controls are held low and the gates and reset
# bypasses take their functional path
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Keep the func mode's margins and the partitions' check derate below, although the views come
# out the same without them, because write_timing_model sets the derates aside and leaves clock
# uncertainty out of its check arcs
set_clock_uncertainty -setup 0.18 [get_clocks clk_s]
set_clock_uncertainty -hold 0.05 [get_clocks clk_s]
set_clock_uncertainty -setup 1.5 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Raise the partition views' hold checks by 5%, because those views carry no derate in their check
# arcs and flat timing gives the partition's own tree that much
foreach part [get_cells -quiet u_part*] {
  if {![get_property $part is_hierarchical]} {
    set_timing_derate -early -cell_check 1.05 $part
  }
}

# Ports get a slew and no driving cell, because the timing model counts a port's driver into every
# arc of that port, and the chip times its own driver into the pin. The range covers the slews that
# sg13g2_buf_4 gives these ports on sign-off's parasitics, 0.01 ns fast to 0.13 ns slow (pclk), so
# a sharp edge serves the hold arcs and a slow one the setup and output arcs.
set_input_transition -min 0.01 [all_inputs]
set_input_transition -max 0.13 [all_inputs]

# load the outputs
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports adc_gain*]
