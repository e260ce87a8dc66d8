# Top partition row

# u_part0 to u_part3 from west to east on the ADC strip, channels between them
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set site_width 0.48
set strip [$block findRegion adc_strip]
if {$strip eq "NULL"} {
  error "ADC strip not found"
}
set y [ord::dbu_to_microns [[lindex [$strip getBoundaries] 0] yMax]]
set x $core_left
for {set index 0} {$index < 4} {incr index} {
  set part [$block findInst u_part$index]
  if {$part eq "NULL"} {
    error "u_part$index not found"
  }
  $part setOrient R0
  $part setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $part setPlacementStatus FIRM
  puts [format "Partition u_part%d at (%.2f, %.2f)" $index $x $y]
  set width [ord::dbu_to_microns [[$part getMaster] getWidth]]
  set x [expr {$x + ceil(($width + $::env(TOP_CHANNEL)) / $site_width) * $site_width}]
}
