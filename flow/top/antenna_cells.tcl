# Antenna diodes at the partition edges

source $::env(BITTERN_ROOT)/flow/common/grt_setup.tcl

# The partition's abstract carries no antenna areas, so the router and check_antennas cannot see
# the gates inside a partition that a top net reaches, nor that a partition output joins its
# driver's diffusion only above the top's wires. Each partition input and each top gate that a
# partition drives gets an sg13g2_antennanp beside it, joined on Metal1, ahead of global routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(TOP_EDGE_DIODE)]
set ::diodes 0

proc edge_diode {block master net box} {
  set name "edge_diode_$::diodes"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  incr ::diodes
}

# partition inputs, and the top gates on partition outputs
set inputs 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match "RM_IHPSG13_*" [$master getName]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$term isInputSignal]} {
      edge_diode $block $diode_master $net [$term getBBox]
      incr inputs
    } elseif {[$term isOutputSignal]} {
      foreach sink [$net getITerms] {
        set sink_master [[$sink getInst] getMaster]
        if {[$sink_master isBlock] || ![$sink isInputSignal]} continue
        if {[string match "sg13g2_antenna*" [$sink_master getName]]} continue
        edge_diode $block $diode_master $net [[$sink getInst] getBBox]
        incr gates
      }
    }
  }
}
puts "Edge diodes: $inputs at partition inputs, $gates at top gates driven by partitions"

# legalize them beside their pins and join their supplies
detailed_placement
check_placement -verbose
global_connect
