# Partition scan flops and pins

source $::env(BITTERN_ROOT)/flow/common/scan.tcl
source $::env(BITTERN_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]

# sample pins, channel i in the i-th eighth of the south edge
set slice [expr {$die_width / 8.0}]
for {set channel 0} {$channel < 8} {incr channel} {
  set names {}
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend names "sample_data\[[expr {14 * $channel + $bit}]\]"
  }
  lappend names "sample_gain\[$channel\]"
  place_pin_row $names south [expr {$channel * $slice}] [expr {($channel + 1) * $slice}]
}

# clock in the middle of the south edge, next to the sample registers
place_pin -pin_name clk_s -layer Metal2 -location [list [expr {$die_width / 2.0}] 0] \
  -pin_size {0.4 2.0} -force_to_die_boundary

# Everything else leaves on the north edge over the corridor west of the SRAM column,
# because the column reaches the north edge and its Metal4 blocks pin access
set names {rst_n}
foreach bus {xing_phase cfg_clear cfg_enable cfg_threshold cfg_cfd cfg_ped_lo cfg_frac_bypass cfg_res_bypass
  cfg_tbl_req cfg_tbl_write cfg_tbl_addr cfg_tbl_wdata cfg_tbl_ack cfg_tbl_rdata cfg_drained
  scan_en test_mode scan_in scan_out} {
  lappend names {*}[port_bits $bus]
}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend names "res_valid\[$channel\]"
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend names "res_time\[[expr {10 * $channel + $bit}]\]"
  }
  for {set bit 0} {$bit < 17} {incr bit} {
    lappend names "res_energy\[[expr {17 * $channel + $bit}]\]"
  }
  lappend names "res_drop\[$channel\]"
}
set corridor_east [expr {$die_width - $::env(PART_SRAM_WIDTH) - 20.0}]
place_pin_row $names north 10.0 $corridor_east

check_all_pins_placed
