# Top partition row

# u_part0 to u_part3 from west to east on the ADC strip, channels between them.
# Each partition stands the smallest whole number of strap pitches from its neighbour, so its
# TopMetal1 supply straps lie exactly under the top's own. The outline has checked that the
# channel left over is at most TOP_CHANNEL.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set strip_top [odb::dbDoubleProperty_find $block top_strip_top]
if {$strip_top eq "NULL"} {
  error "top of the ADC strip not found"
}
set y [$strip_top getValue]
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
  set strap_pitch $::env(TOP_STRAP_PITCH)
  set pitch [expr {ceil($width / $strap_pitch - 1e-6) * $strap_pitch}]
  set x [expr {$x + $pitch}]
}
set channel [expr {$pitch - $width}]
puts [format "Partition pitch %.2f um, channel %.2f um" $pitch $channel]
if {$channel > $::env(TOP_CHANNEL) + 1e-6} {
  error [format "channel %.2f um is over %s um" $channel $::env(TOP_CHANNEL)]
}
