# Bittern partition, scan shift

create_clock -name clk_s -period 40.0 [get_ports clk_s]

# margins
set_clock_uncertainty -setup 1.2 [get_clocks clk_s]
set_clock_uncertainty -hold 0.05 [get_clocks clk_s]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds test_mode high, so every gate passes clk_s and no divided clock exists
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port groups
set inputs_s [get_ports {rst_n sample_data* sample_gain* xing_phase* cfg_clear cfg_enable* cfg_threshold* \
  cfg_cfd* cfg_ped_lo* cfg_frac_bypass* cfg_res_bypass* cfg_tbl_req cfg_tbl_write cfg_tbl_addr* cfg_tbl_wdata* scan_in*}]
set outputs_s [get_ports {cfg_tbl_ack cfg_tbl_rdata* cfg_drained* res_drop* scan_out* res_valid* res_time* res_energy*}]

# half of the shift period, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_s]
set_input_delay {*}$outside -max 20.0 $inputs_s
set_input_delay {*}$outside -min 0.0 $inputs_s
set_output_delay {*}$outside -max 20.0 $outputs_s
set_output_delay {*}$outside -min 0.0 $outputs_s
