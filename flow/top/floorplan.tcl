# Top scan flops, pins and ADC strip

source $::env(BITTERN_ROOT)/flow/common/scan.tcl
source $::env(BITTERN_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set site_width 0.48
set part [[ord::get_db] findMaster bittern_part]
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]
set part_pitch [expr {ceil(($part_width + $::env(TOP_CHANNEL)) / $site_width) * $site_width}]

# ADC pins under their partition, channel i of a partition in its i-th eighth
for {set channel 0} {$channel < 32} {incr channel} {
  set left [expr {$core_left + ($channel / 8) * $part_pitch + ($channel % 8) * $part_width / 8.0}]
  set names {}
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend names "adc_data\[[expr {14 * $channel + $bit}]\]"
  }
  lappend names "adc_gain\[$channel\]"
  place_pin_row $names south $left [expr {$left + $part_width / 8.0}]
}

# clock in the middle of the south edge, in the channel between u_part1 and u_part2
place_pin -pin_name clk_s -layer Metal2 -location [list [expr {$die_width / 2.0}] 0] \
  -pin_size {0.4 2.0} -force_to_die_boundary

# trigger, fast command, reset and scan on the north edge
set names {}
foreach bus {trig_frame trig_phase fcmd rst_n scan_en test_mode scan_in scan_out} {
  lappend names {*}[port_bits $bus]
}
place_pin_row $names north 20.0 [expr {$die_width - 20.0}]

# APB on the west edge, beside the north band
set names {}
foreach bus {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr} {
  lappend names {*}[port_bits $bus]
}
set band_bottom [expr {$core_bottom + $::env(TOP_STRIP_HEIGHT) + $part_height + 10.0}]
place_pin_column $names $band_bottom [expr {$die_top - 20.0}]

check_all_pins_placed

# The ADC interface is guided into the strip under the partitions, so its port and output registers stay on the pin row.
# A guide, not a fence, because port and repair buffers join no group and could not be legalized out of a full-width fence.
set strip_top [expr {$core_bottom + $::env(TOP_STRIP_HEIGHT)}]
set region [odb::dbRegion_create $block adc_strip]
$region setRegionType SUGGESTED
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [ord::microns_to_dbu $strip_top]
set group [odb::dbGroup_create $region adc_strip]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_adc_if/*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  error "no ADC interface cells found for the strip"
}
puts "ADC strip: $members cells"
