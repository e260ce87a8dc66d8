# Bittern partition, functional mode

create_clock -name clk_s -period 6.0 [get_ports clk_s]

# The gates pass the clk_s edge that ends phases 1 and 3, so clk_h is every other clk_s pulse on their outputs
set gate_outputs {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  lappend gate_outputs [get_full_name $gate]/GCLK
}
create_generated_clock -name clk_h -source [get_ports clk_s] -edges {1 2 5} [get_pins $gate_outputs]

# margins
set_clock_uncertainty -setup 0.18 [get_clocks clk_s]
set_clock_uncertainty -hold 0.05 [get_clocks clk_s]
set_clock_uncertainty -setup 0.36 [get_clocks clk_h]
set_clock_uncertainty -hold 0.05 [get_clocks clk_h]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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

# port groups
set inputs_s [get_ports {rst_n sample_data* sample_gain* xing_phase* cfg_clear cfg_enable* cfg_threshold* \
  cfg_cfd* cfg_ped_lo* cfg_frac_bypass* cfg_res_bypass* cfg_tbl_req cfg_tbl_write cfg_tbl_addr* cfg_tbl_wdata* scan_in*}]
set outputs_s [get_ports {cfg_tbl_ack cfg_tbl_rdata* cfg_drained* res_drop* scan_out*}]
set outputs_h [get_ports {res_valid* res_time* res_energy*}]

# Half of each clock period at each level, counted from the mean clock arrival.
# The top captures the clk_h results on the clk_q edge at least 12 ns after their launch, so they get 6 ns here.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_s]
set_input_delay {*}$outside -max 3.0 $inputs_s
set_input_delay {*}$outside -min 0.0 $inputs_s
set_output_delay {*}$outside -max 3.0 $outputs_s
set_output_delay {*}$outside -min 0.0 $outputs_s
if {[info exists scan_controls]} {
  set_input_delay {*}$outside -max 3.0 $scan_controls
  set_input_delay {*}$outside -min 0.0 $scan_controls
}
set outside_h [at_mean_arrival clk_h]
set_output_delay {*}$outside_h -max 6.0 $outputs_h
set_output_delay {*}$outside_h -min 0.0 $outputs_h
