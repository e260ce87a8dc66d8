# Global routing preparation

# The tree's wide-spacing rules crowd the SRAM column, and global routing then drops them one net
# at a time with 30 rounds each. Take them off every net before routing starts.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "Clock rules: $count nets back on the default rule"

# The SRAMs leave only Metal5 across them, and the bands under them overflowed Metal2, Metal3
# and Metal5 at the floorplan's adjustments, most at the west mouth of each band. Lower them for
# the whole block. A region adjustment over the SRAMs is no use here: it raised Metal2 to 18
# times its real capacity (GRT-0053).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal5 0.1
