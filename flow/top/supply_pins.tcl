# Supply pins over the partitions

# Every TopMetal1 strap of the block is a supply pin, for the chip's TopMetal2 to join. pdngen
# makes pins of the top's own straps only, so the straps that pdn_parts.tcl carries across the
# partitions were plain wires, and sign-off fed the partitions' 136 mW each from the strip and
# the band alone: 3.05% of static drop at u_part3 (run T8, eco2). Make each of them a pin.
# pdn_parts.tcl sources this file; with SUPPLY_PINS_ODB it runs alone on a finished database.
if {[info exists ::env(SUPPLY_PINS_ODB)]} {
  read_db $::env(SUPPLY_PINS_ODB)
}
set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]

# partition outlines
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bittern_part"} {
    lappend outlines [$inst getBBox]
  }
}
if {[llength $outlines] != 4} {
  error "Supply pins: [llength $outlines] partitions found, not 4"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "Supply pins: no block pin $net_name"
  }

  # boxes that are already pins
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # straps that span a partition from edge to edge
  set added 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[lsearch -exact $pinned $rect] >= 0} continue
      set across 0
      foreach outline $outlines {
        if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
            && [$box yMin] <= [$outline yMin] && [$box yMax] >= [$outline yMax]} {
          set across 1
        }
      }
      if {!$across} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tm1 {*}$rect
      $bpin setPlacementStatus FIRM
      lappend pinned $rect
      incr added
    }
  }
  puts "Supply pins: $added TopMetal1 straps over the partitions made pins of $net_name, [llength [$bterm getBPins]] pins in all"
  if {$added == 0 && [llength [$bterm getBPins]] == 0} {
    error "Supply pins: $net_name has no pin"
  }
}

if {[info exists ::env(SUPPLY_PINS_ODB)]} {
  write_db $::env(SUPPLY_PINS_ODB)
}
