# Partition outline

# The width is set for the top's outline (PART_CORE_WIDTH), and the
# height gives 52% utilization of cells and SRAMs over the core. Flops are
# counted at the size of their scan twins, and synthesis buffers not at all,
# because the floorplan swaps the first and removes the second.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height 3.78
set site_width 0.48
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {ceil($::env(PART_CORE_WIDTH) / $site_width) * $site_width}]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]

# sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {$::env(REMOVE_ABC_BUFFERS) && [string match "sg13g2_buf_*" $name]} {
    continue
  }
  if {[regexp {^sg13g2_(df\w+)$} $name -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
      set scan_extra [expr {$scan_extra + $area - [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# core height on the row grid, never below the SRAM column
set sram_column [expr {4 * (191.34 + 40.0) + 2 * $row_height}]
set core_height [expr {($cell_area + $macro_area) / ($target * $core_width)}]
set core_height [expr {max($core_height, $sram_column + 100.0)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {[info exists ::env(PART_CORE_HEIGHT_MAX)]} {
  set core_height [expr {min($core_height, $::env(PART_CORE_HEIGHT_MAX))}]
}

puts [format "Outline: cells %.0f um2 (scan adds %.0f), SRAMs %.0f um2" $cell_area $scan_extra $macro_area]
puts [format "Outline: core %.2f x %.2f um at %.1f%% utilization" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# hand the outline to the floorplan
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)
