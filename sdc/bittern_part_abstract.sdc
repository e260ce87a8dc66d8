# Bittern partition, timing views

# Only clk_s is defined, because the timing model drops arcs launched by a generated clock, so the gated registers are modelled from clk_s through their gates
create_clock -name clk_s -period 6.0 [get_ports clk_s]

# The views serve the func mode. With test_mode free, rst_n would reach every flop through the
# scan bypass of the reset copies and ask for a setup longer than the period at the top.
set_case_analysis 0 [get_ports test_mode]

# The clock port stays undriven, because the timing model would count its driver into every arc
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk_s"} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 [all_outputs]
