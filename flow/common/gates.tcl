# Clock gates at the clock pin

# With both corners loaded, the timer gives a generated clock one source latency for both
# corners, the mean of the two, so the flow reads each gated branch off by half the difference.
# Place the gates in a row beside the clk_s pin before the tree is built, to keep their own tree,
# and so that error, short. The balance after the tree corrects for the rest.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]

# gates by name
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {![llength $gates]} {
  error "no clock gates found"
}

# row centred on the clock pin, one row in from the core edge
set pin [lindex [[$block findBTerm $::env(GATE_CLOCK_PIN)] getBPins] 0]
set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
set width 0
foreach gate $gates {
  incr width [[$gate getMaster] getWidth]
}
set x [expr {$pin_x - $width / 2}]
set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
if {[[$pin getBBox] yMin] <= [$core yMin]} {
  set y [expr {[$core yMin] + $row_height}]
} else {
  set y [expr {[$core yMax] - 2 * $row_height}]
}
set orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $y} {
    set orient [$row getOrient]
  }
}
foreach gate $gates {
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  incr x [[$gate getMaster] getWidth]
}
puts [format "Gates: %d placed at (%.2f, %.2f) beside %s" [llength $gates] [ord::dbu_to_microns [expr {$pin_x - $width / 2}]] \
  [ord::dbu_to_microns $y] $::env(GATE_CLOCK_PIN)]

# move the cells under them aside
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus PLACED
}
