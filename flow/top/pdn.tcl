# Top power grid

# supply pins of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the top's straps on the partitions' own. u_part0's first TopMetal1 strap fixes the offset,
# and the partition row is laid out on whole strap pitches, so every partition agrees.
set block [ord::get_db_block]
set pitch $::env(TOP_STRAP_PITCH)
set part [$block findInst u_part0]
set first ""
foreach mpin [[[$part getMaster] findMTerm VSS] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
    set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {$first eq "" || $centre < $first} {
      set first $centre
    }
  }
}
if {$first eq ""} {
  error "no TopMetal1 VSS strap on bittern_part"
}
set first [ord::dbu_to_microns [expr {[lindex [$part getLocation] 0] + $first - [[$block getCoreArea] xMin]}]]
set offset [expr {fmod($first, $pitch)}]
puts [format "Top straps: first partition VSS strap %.2f um into the core, offset %.2f um" $first $offset]

# Metal1 rails and upright TopMetal1 straps, which are the block's supply pins. TopMetal2 belongs to the chip.
# The straps run over the partitions too, on top of the partitions' own straps of the same net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
