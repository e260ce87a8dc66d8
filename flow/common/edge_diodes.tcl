# Antenna diodes at macro pins

source $::env(BITTERN_ROOT)/flow/common/grt_setup.tcl

# A macro's abstract carries no antenna model that the router and check_antennas
# weigh the way the kit's deck does, so gates behind a macro input, and gates
# that a macro output drives, can break the rule in the GDS while the flow's
# check passes. Each signal input of a macro matching EDGE_DIODE_MACROS gets an
# sg13g2_antennanp beside its pin, and with EDGE_DIODE_OUTPUTS each cell input
# that such a macro drives gets one beside its cell, joined on Metal1 ahead of
# global routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(EDGE_DIODE_CELL)]
set ::edge_diodes 0

proc edge_diode {block master net box} {
  set diode [odb::dbInst_create $block $master "edge_diode_$::edge_diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  incr ::edge_diodes
}

# macro inputs, and the cells on macro outputs
set inputs 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match $::env(EDGE_DIODE_MACROS) [$master getName]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$term isInputSignal]} {
      edge_diode $block $diode_master $net [$term getBBox]
      incr inputs
    } elseif {[$term isOutputSignal] && $::env(EDGE_DIODE_OUTPUTS)} {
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
puts "Edge diodes: $inputs at macro inputs, $gates at cells driven by macros"

# legalize them beside their pins and join their supplies
detailed_placement
check_placement -verbose
global_connect
