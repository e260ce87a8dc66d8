# Top outline

# The four partitions stand side by side over a strip for the ADC interface.
# The band above the partitions holds its cells at 50% once the tree and repair
# have added their usual fifth, so that placement need not spill into the
# channels. The strip is filled to 40% only, because the port buffers and the
# repair buffers of the ADC nets land there too.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height 3.78
set site_width 0.48
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]

# partition size from its abstract
set part [$db findMaster bittern_part]
if {$part eq "NULL"} {
  error "no abstract of bittern_part loaded"
}
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]

# the top's own cells, flops at their scan twins' size
set cell_area 0.0
set adc_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {$::env(REMOVE_ABC_BUFFERS) && [string match "sg13g2_buf_*" $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^sg13g2_(df\w+)$} $name -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
  }
  if {[string match "u_adc_if/*" [$inst getName]]} {
    set adc_area [expr {$adc_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Width from the partition row, band height from the cells. Partitions stand the smallest
# whole number of strap pitches apart that is no narrower than a partition, so that their
# TopMetal1 straps lie under the top's own. The channel this leaves must not exceed TOP_CHANNEL.
set strap_pitch $::env(TOP_STRAP_PITCH)
set part_pitch [expr {ceil($part_width / $strap_pitch - 1e-6) * $strap_pitch}]
if {$part_pitch - $part_width > $::env(TOP_CHANNEL) + 1e-6} {
  error [format "partitions %.2f um wide leave %.2f um channels on the %.1f um strap pitch, over %s um" \
    $part_width [expr {$part_pitch - $part_width}] $strap_pitch $::env(TOP_CHANNEL)]
}
set core_width [expr {3 * $part_pitch + ceil($part_width / $site_width) * $site_width}]
set strip [expr {max($::env(TOP_ADC_STRIP), 1.2 * $adc_area / 0.4 / $core_width)}]
set strip [expr {ceil($strip / $row_height) * $row_height}]
set band [expr {1.2 * $cell_area / $target / $core_width}]
set band [expr {ceil(max($band, 60.0) / $row_height) * $row_height}]
if {[info exists ::env(TOP_BAND_HEIGHT_MAX)]} {
  set band [expr {min($band, $::env(TOP_BAND_HEIGHT_MAX))}]
}
set core_height [expr {$strip + ceil($part_height / $row_height) * $row_height + $band}]
puts [format "Outline: ADC interface %.0f um2, other top cells %.0f um2, partitions %.2f x %.2f um" \
  $adc_area $cell_area $part_width $part_height]
puts [format "Outline: core %.2f x %.2f um, ADC strip %.2f um, north band %.2f um" $core_width $core_height $strip $band]

set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(TOP_STRIP_HEIGHT) $strip
unset ::env(CORE_UTILIZATION)
