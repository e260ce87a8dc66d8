# Bittern top, functional mode

create_clock -name clk_s -period 6.0 [get_ports clk_s]
create_clock -name pclk -period 50.0 [get_ports pclk]

# split the clock gates by level
set top_gates {}
set part_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  if {[string match "u_part*" [get_full_name $gate]]} {
    lappend part_gates [get_full_name $gate]/GCLK
  } else {
    lappend top_gates [get_full_name $gate]/GCLK
  }
}

# The top's gate passes the clk_s edge that ends phase 3, so clk_q is every fourth clk_s pulse on its output
create_generated_clock -name clk_q -source [get_ports clk_s] -edges {1 2 9} [get_pins $top_gates]

# The partitions' gates exist only in a flat netlist; with their abstracts, clk_h stays inside the views
if {[llength $part_gates]} {
  create_generated_clock -name clk_h -source [get_ports clk_s] -edges {1 2 5} [get_pins $part_gates]
  set_clock_uncertainty -setup 0.36 [get_clocks clk_h]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_h]
}

# margins
set_clock_uncertainty -setup 0.18 [get_clocks clk_s]
set_clock_uncertainty -hold 0.05 [get_clocks clk_s]
set_clock_uncertainty -setup 0.72 [get_clocks clk_q]
set_clock_uncertainty -hold 0.05 [get_clocks clk_q]
set_clock_uncertainty -setup 1.5 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partition views carry no derate in their check arcs, so their hold arcs leave out the 5% that
# flat timing gives the partition's own tree. Raise the views' hold checks by 5%. In a flat netlist
# the partitions are hierarchical, and their cells take the derates above.
foreach part [get_cells -quiet u_part*] {
  if {![get_property $part is_hierarchical]} {
    set_timing_derate -early -cell_check 1.05 $part
  }
}

# scan controls
if {[info exists ::scan_controls_free]} {
  set scan_controls [get_ports {scan_en test_mode}]
} else {
  # Functional mode holds both scan controls low, so the gates and reset bypasses take their functional path
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports adc_gain*]

# ADC row
# The ADCs take clk_s from the same chip pad as the block, so their budgets count from the clk_s pin
# and the clock insertion delay at the port registers falls inside them.
set_input_delay -clock clk_s -max 3.9 [get_ports adc_data*]
set_input_delay -clock clk_s -min 1.0 [get_ports adc_data*]
set_output_delay -clock clk_s -max 3.9 [get_ports adc_gain*]
set_output_delay -clock clk_s -min 0.0 [get_ports adc_gain*]

# other budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_s]

# scan chains 0 to 29 run on clk_s, chain 30 on pclk
set scan_in_s {}
set scan_out_s {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend scan_in_s "scan_in\[$chain\]"
  lappend scan_out_s "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 3.0 [get_ports $scan_in_s]
set_input_delay {*}$outside -min 0.0 [get_ports $scan_in_s]
set_output_delay {*}$outside -max 3.0 [get_ports $scan_out_s]
set_output_delay {*}$outside -min 0.0 [get_ports $scan_out_s]
if {[info exists scan_controls]} {
  set_input_delay {*}$outside -max 3.0 $scan_controls
  set_input_delay {*}$outside -min 0.0 $scan_controls
}

# trigger serializers and fast commands
set outside_q [at_mean_arrival clk_q]
set_output_delay {*}$outside_q -max 10.8 [get_ports {trig_frame* trig_phase}]
set_output_delay {*}$outside_q -min 0.0 [get_ports {trig_frame* trig_phase}]
set_input_delay {*}$outside_q -max 9.6 [get_ports fcmd*]
set_input_delay {*}$outside_q -min 0.0 [get_ports fcmd*]

# partition results
# The partitions load res_* at the clk_s edge that ends phase 3, and the cluster captures them with clk_s
# registers at the edge that ends phase 1, two clk_s periods later, so the results are held through that
# capture. tests/clock_spacing_tb.sv asserts that res_* change only at the end of phase 3, and the capture
# registers load only when top_phase raises capture_load in phase 1. -end counts clk_s periods on both lines,
# also in a flat netlist where the launch clock is clk_h.
set part_results [get_pins {u_part*/res_valid* u_part*/res_time* u_part*/res_energy*}]
set_multicycle_path -setup -end 2 -through $part_results -to [get_clocks clk_s]
set_multicycle_path -hold -end 1 -through $part_results -to [get_clocks clk_s]

# APB, and the pclk scan chain (the last one) at half a period
set outside_p [at_mean_arrival pclk]
set_input_delay {*}$outside_p -max 22.0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$outside_p -min 0.0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$outside_p -max 22.0 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$outside_p -min 0.0 [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside_p -max 25.0 [get_ports {scan_in[30]}]
set_input_delay {*}$outside_p -min 0.0 [get_ports {scan_in[30]}]
set_output_delay {*}$outside_p -max 25.0 [get_ports {scan_out[30]}]
set_output_delay {*}$outside_p -min 0.0 [get_ports {scan_out[30]}]

# The APB handshake synchronizes its request and acknowledge both ways, so only the crossing wires are bounded and their hold is not checked
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks pclk] -to [get_clocks clk_s]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_s] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_s]
set_false_path -hold -from [get_clocks clk_s] -to [get_clocks pclk]

# Both resets assert asynchronously and are released through synchronizers, so only their wires are bounded
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
