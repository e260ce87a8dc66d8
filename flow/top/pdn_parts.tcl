# Partition supply joins

# The top's straps stop at the partitions' obstructions, short of the partitions' own straps,
# which end 11 um inside the partition. Carry each top strap across its partition on TopMetal1,
# exactly over the partition strap of the same net, from the strip's strap end to the band's.
set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set joins 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "bittern_part"} continue
  set bottom [[$part getBBox] yMin]
  set top [[$part getBBox] yMax]
  lassign [$part getLocation] part_x part_y
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # the top's TopMetal1 straps of this net, by left edge
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
        dict lappend straps [$box xMin] [list [$box yMin] [$box yMax]]
      }
    }

    # one join over each partition strap
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[[$part getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $tm1} continue
        set left [expr {$part_x + [$shape xMin]}]
        set right [expr {$part_x + [$shape xMax]}]
        if {![dict exists $straps $left]} {
          error "no top $net_name strap over [$part getName] at x [ord::dbu_to_microns $left]"
        }
        set below {}
        set above {}
        foreach span [dict get $straps $left] {
          lassign $span low high
          if {$high <= $bottom && ($below eq "" || $high > $below)} {
            set below $high
          }
          if {$low >= $top && ($above eq "" || $low < $above)} {
            set above $low
          }
        }
        if {$below eq "" || $above eq ""} {
          error "top $net_name strap at x [ord::dbu_to_microns $left] does not reach both edges of [$part getName]"
        }
        odb::dbSBox_create $swire $tm1 $left $below $right $above STRIPE
        incr joins
      }
    }
  }
}
puts "Partition supply joins: $joins TopMetal1 straps"
source $::env(BITTERN_ROOT)/flow/top/supply_pins.tcl

# every partition's supply pins on the grid
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    error "check_power_grid $net_name: $message"
  }
}
puts "Power grid connected to every instance, partitions included"
