# Top scan flops, pins and channels

source $::env(BITTERN_ROOT)/flow/common/scan.tcl
source $::env(BITTERN_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set part [[ord::get_db] findMaster bittern_part]
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]
set strap_pitch $::env(TOP_STRAP_PITCH)
set part_pitch [expr {ceil($part_width / $strap_pitch - 1e-6) * $strap_pitch}]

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
set clock_x [expr {$core_left + $part_pitch + ($part_pitch + $part_width) / 2.0}]
place_pin -pin_name clk_s -layer Metal2 -location [list $clock_x 0] -pin_size {0.4 2.0} -force_to_die_boundary

# Partition scan ports straight above the partition's own scan pins, on the same layer and
# track, so that each chain leaves the partition on one straight wire across the band
set scan_spans {}
for {set index 0} {$index < 4} {incr index} {
  set part_x [expr {$core_left + $index * $part_pitch}]
  set low {}
  set high {}
  for {set chain 0} {$chain < 6} {incr chain} {
    foreach bus {scan_in scan_out} {
      set mterm [$part findMTerm "$bus\[$chain\]"]
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set layer [[$box getTechLayer] getName]
      set x [expr {$part_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      place_pin -pin_name "$bus\[[expr {6 * $index + $chain}]\]" -layer $layer -location [list $x $die_top] \
        -pin_size {0.3 1.0} -force_to_die_boundary
      lappend low $x
      lappend high $x
    }
  }
  lappend scan_spans [expr {[tcl::mathfunc::min {*}$low] - 2.0}] [expr {[tcl::mathfunc::max {*}$high] + 2.0}]
}

# spread pins along the north edge from x_start to x_end, stepping over the partitions' scan spans
proc place_north_row {names x_start x_end spans} {
  set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set free [expr {$x_end - $x_start}]
  foreach {low high} $spans {
    if {$low < $x_end && $high > $x_start} {
      set free [expr {$free - ($high - $low)}]
    }
  }
  set pitch [expr {$free / ([llength $names] + 1.0)}]
  set x $x_start
  set index 0
  foreach name $names {
    set x [expr {$x + $pitch}]
    foreach {low high} $spans {
      if {$x > $low && $x < $high + $pitch} {
        set x [expr {$x + ($high - $low)}]
      }
    }
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.3 1.0} -force_to_die_boundary
    incr index
  }
}

# The frame and the reset leave from the middle of the north edge, over the ranking and the reset
# synchronizer, because the frame hold register and the synchronizer follow their pins.
set middle [expr {$die_width / 2.0}]
set names {}
foreach bus {trig_frame trig_phase rst_n} {
  lappend names {*}[port_bits $bus]
}
place_north_row $names [expr {$middle - 500.0}] [expr {$middle + 500.0}] $scan_spans

# fast command, scan controls and the top's clk_s scan ports west of them
set names {}
foreach bus {fcmd scan_en test_mode} {
  lappend names {*}[port_bits $bus]
}
for {set chain $::env(SCAN_CHAIN_FIRST)} {$chain < $::env(SCAN_CHAIN_FIRST) + $::env(SCAN_CHAIN_COUNT)} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_north_row $names 20.0 [expr {$middle - 520.0}] $scan_spans

# APB and the pclk scan chain on the west edge, beside the north band
set names {}
foreach bus {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr} {
  lappend names {*}[port_bits $bus]
}
lappend names "scan_in\[$::env(SCAN_PCLK_CHAIN)\]" "scan_out\[$::env(SCAN_PCLK_CHAIN)\]"
set band_bottom [expr {$core_bottom + $::env(TOP_STRIP_HEIGHT) + $part_height + 10.0}]
place_pin_column $names $band_bottom [expr {$die_top - 20.0}]

check_all_pins_placed

# Keep global placement out of the channels between the partitions, where it spread the cluster
# units, ranking and configuration up to 1 mm below the band. The blockages are soft, so that
# repair buffers on the nets between the strip and the band can still stand there. The strip gets
# no region of its own, because the global placer then counts these blockages into the region
# (GPL-0301 at 730%), and its cells stay in the strip anyway, held by the ADC pins below and the
# partitions' sample pins above.
set strip_top [expr {$core_bottom + $::env(TOP_STRIP_HEIGHT)}]
set band_bottom [expr {$strip_top + $part_height}]
for {set index 0} {$index < 3} {incr index} {
  set left [expr {$core_left + $index * $part_pitch + $part_width}]
  set right [expr {$core_left + ($index + 1) * $part_pitch}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$strip_top + 20.0}]] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$band_bottom - 20.0}]]]
  $blockage setSoft
}
puts "Channels: 3 soft placement blockages"

# hand the strip's top edge to the partition placement, which runs in a session of its own
odb::dbDoubleProperty_create $block top_strip_top $strip_top
