# Partition SRAM column

# The four SRAMs stand in one column at the east edge, top one flush with the
# north edge. Each faces its pins (bottom edge, R0) to a band of lookup logic
# below it, and a keep-out around each stays free of cells.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78
set site_width 0.48
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
set band $::env(PART_SRAM_BAND)

# SRAMs by name, pair 0 lowest
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
  error "expected 4 SRAMs, found [llength $srams]"
}

# stack them from the top down on the site and row grid
set width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set x [expr {$core_left + floor(($core_right - $width - $core_left) / $site_width) * $site_width}]
set y_top [expr {$core_top - $height}]
set pitch [expr {$height + 2 * $keepout_y + $band}]
set index 3
foreach sram [lreverse $srams] {
  set y [expr {$y_top - (3 - $index) * $pitch}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
  $sram setOrient R0
  $sram setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $sram setPlacementStatus FIRM
  puts [format "SRAM %s at (%.2f, %.2f)" [$sram getName] $x $y]

  # keep-out, open to the core edge on the east
  set box [$sram getBBox]
  set left [expr {[$box xMin] - [ord::microns_to_dbu $keepout_x]}]
  set bottom [expr {[$box yMin] - [ord::microns_to_dbu $keepout_y]}]
  set top [expr {min([$box yMax] + [ord::microns_to_dbu $keepout_y], [$core yMax])}]
  odb::dbBlockage_create $block $left $bottom [$core xMax] $top
  incr index -1
}
