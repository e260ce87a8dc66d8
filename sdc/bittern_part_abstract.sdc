# Bittern partition, timing views

# Only clk_s is defined, because the timing model drops arcs launched by a generated clock, so the gated registers are modelled from clk_s through their gates
create_clock -name clk_s -period 6.0 [get_ports clk_s]

# The views serve the func mode. With test_mode free, rst_n would reach every flop through the
# scan bypass of the reset copies and ask for a setup longer than the period at the top.
set_case_analysis 0 [get_ports test_mode]

# Ports get a slew and no driving cell, because the timing model counts a port's driver into every arc
# of that port, and the top times its own driver into the pin. The late clock takes the slew of the
# top's tree at the pins (0.65 to 0.75 ns), so the hold arcs match a flat timing. The early clock
# takes a sharper edge, because the top puts the pin's whole load at the end of its wire and so
# already counts part of the slow edge as wire delay.
set_input_transition -min 0.25 [get_ports clk_s]
set_input_transition -max 0.70 [get_ports clk_s]

# Give the data inputs a sharp edge for hold and a slow one for setup, so that both arcs stay on the
# safe side of the slews the top gives these pins (median 0.16 ns slow, 0.07 ns fast)
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk_s"} {
    lappend data_inputs $port
  }
}
set_input_transition -min 0.03 $data_inputs
set_input_transition -max 0.15 $data_inputs
set_load 0.010 [all_outputs]
