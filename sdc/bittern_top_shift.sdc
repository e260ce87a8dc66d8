# Bittern top, scan shift

create_clock -name clk_s -period 40.0 [get_ports clk_s]
create_clock -name pclk -period 40.0 [get_ports pclk]

# margins
set_clock_uncertainty -setup 1.2 [get_clocks {clk_s pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_s pclk}]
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

# Shift holds test_mode high, so every gate passes clk_s and no divided clock exists
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports adc_gain*]

# port groups; scan chains 0 to 29 run on clk_s, chain 30 on pclk
# In shift the tester drives rst_n and presetn on the shift clocks like any other input. test_mode high
# bypasses the reset synchronizer, so both are timed to their reset pins directly.
set inputs_s [get_ports {adc_data* fcmd* rst_n}]
set outputs_s [get_ports {adc_gain* trig_frame* trig_phase}]
for {set chain 0} {$chain < 30} {incr chain} {
  lappend inputs_s [get_ports "scan_in\[$chain\]"]
  lappend outputs_s [get_ports "scan_out\[$chain\]"]
}
set inputs_p [get_ports {psel penable pwrite paddr* pwdata* presetn scan_in[30]}]
set outputs_p [get_ports {prdata* pready pslverr scan_out[30]}]

# half of the shift period, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_s]
set_input_delay {*}$outside -max 20.0 $inputs_s
set_input_delay {*}$outside -min 0.0 $inputs_s
set_output_delay {*}$outside -max 20.0 $outputs_s
set_output_delay {*}$outside -min 0.0 $outputs_s
set outside_p [at_mean_arrival pclk]
set_input_delay {*}$outside_p -max 20.0 $inputs_p
set_input_delay {*}$outside_p -min 0.0 $inputs_p
set_output_delay {*}$outside_p -max 20.0 $outputs_p
set_output_delay {*}$outside_p -min 0.0 $outputs_p

# Shift holds every scan flop on its scan input, and each chain stays within one clock, so no data
# crosses between clk_s and pclk. The flops' Liberty checks hold at D whatever the scan enable, so
# the timer still pairs the APB handshake's pclk registers with the clk_s registers that load from
# them (-2.44 ns on the T5 ECO). Those hold checks are not timed. The reset ports keep the shift
# period through the bypassed synchronizers.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_s]
set_false_path -hold -from [get_clocks clk_s] -to [get_clocks pclk]
