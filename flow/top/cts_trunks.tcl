# Clock trunks of the top

# The stock tree treats the partition pins as sinks beside the top's registers, so the partitions'
# own 2.5 ns of tree came on top of it. Give the port three branches instead, each from a buffer
# beside it: an H of repeaters to the partition pins along the south strip, the south strip's
# registers, and a trunk up the channel east of u_part1 to the north band's registers and the
# clk_q gate. cts_balance.tcl then delays each branch at its root.
set block [ord::get_db_block]
set core [$block getCoreArea]
source $::env(BITTERN_ROOT)/flow/top/clock_buffers.tcl
set clock_port [$block findBTerm $::env(GATE_CLOCK_PIN)]
set clock_net [$clock_port getNet]

# sort the port's loads: partition pins, the gate, registers south and north of the partitions
set part_pins {}
set south_pins {}
set north_pins {}
set gate ""
set part_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set part_top [expr {max($part_top, [[$inst getBBox] yMax])}]
  }
}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend part_pins $term
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate $inst
  } elseif {[lindex [center $inst] 1] > $part_top} {
    lappend north_pins $term
  } else {
    lappend south_pins $term
  }
}
if {[llength $part_pins] != 4 || $gate eq ""} {
  error "expected 4 partition clock pins and the clk_q gate on $::env(GATE_CLOCK_PIN)"
}
foreach term [concat $part_pins $south_pins $north_pins] {
  $term disconnect
}
[$gate findITerm CLK] disconnect

# branch roots beside the port, on the strip halfway up to the partition pins
lassign [center [lindex [$clock_port getBPins] 0]] port_x
set part_pins [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $part_pins]
set strip_y [expr {([$core yMin] + [lindex [center [lindex $part_pins 0]] 1]) / 2}]
set part_root [clock_buffer clk_parts_root $port_x $strip_y $clock_net]
set south_root [clock_buffer clk_south_root [expr {$port_x - [ord::microns_to_dbu 15]}] $strip_y $clock_net]
set north_root [clock_buffer clk_north_root [expr {$port_x + [ord::microns_to_dbu 15]}] $strip_y $clock_net]

# partition H: repeaters to the centre of each pair, which drives both pins of the pair
foreach {side first second} [list west {*}[lrange $part_pins 0 1] east {*}[lrange $part_pins 2 3]] {
  set pair_x [expr {([lindex [center $first] 0] + [lindex [center $second] 0]) / 2}]
  set pair_net [clock_path clk_parts_$side $part_root [list $port_x $strip_y] [list $pair_x $strip_y]]
  $first connect $pair_net
  $second connect $pair_net
}

# south strip registers
$south_root rename clk_s_south
foreach term $south_pins {
  $term connect $south_root
}

# trunk up the channel to the north band, then the band's registers and the gate
set band_y [expr {$part_top + [ord::microns_to_dbu 12]}]
set north_net [clock_path clk_north_trunk $north_root [list $port_x $strip_y] [list $port_x $band_y]]
$north_net rename clk_s_north
foreach term $north_pins {
  $term connect $north_net
}
[$gate findITerm CLK] connect $north_net
$gate setLocation [expr {$port_x + [ord::microns_to_dbu 20]}] $band_y
puts [format "Clock trunks: %d partition pins, %d south and %d north registers, trunk %.0f um" \
  [llength $part_pins] [llength $south_pins] [llength $north_pins] [ord::dbu_to_microns [expr {$band_y - $strip_y}]]]

# Build the tree on the register nets only, since without the list it buffers the trunks again
set clock_nets [list clk_s_south clk_s_north clk_q pclk]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets $clock_nets]

# legalize the trunks
detailed_placement

# The tree builder clones a clock gate whose loads lie in clusters far apart (run T7: two clk_q
# gates), and the gate tap after the tree serves one gate. A fixed gate is never cloned, so hold
# it until the tree is built.
$gate setPlacementStatus FIRM
