# Pin placement helpers

# list the bits of a port bus, lowest first, or the port itself
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {![llength $bits]} {
    error "port $name not found"
  }
  return $bits
}

# Spread pins evenly from x_start to x_end on one edge. Neighbours alternate
# between Metal2 and Metal4 to leave room for the router at dense edges.
proc place_pin_row {names edge x_start x_end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? 0.0 : [ord::dbu_to_microns [$die yMax]]}]
  set count [llength $names]
  set step [expr {($x_end - $x_start) / ($count + 1.0)}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "port $name not found"
    }
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set x [expr {$x_start + ($index + 1) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
    incr index
  }
}

# fail when a pin was left for the pin placer
proc check_all_pins_placed {} {
  set loose {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach pin [$term getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend loose [$term getName] }
  }
  if {[llength $loose]} {
    error "[llength $loose] pins not placed: [lrange $loose 0 9]"
  }
  puts "Pins: all [llength [[ord::get_db_block] getBTerms]] placed"
}

# Spread pins evenly from y_start to y_end on the west edge, alternating Metal3 and Metal5
proc place_pin_column {names y_start y_end} {
  set block [ord::get_db_block]
  set count [llength $names]
  set step [expr {($y_end - $y_start) / ($count + 1.0)}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "port $name not found"
    }
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    set y [expr {$y_start + ($index + 1) * $step}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
    incr index
  }
}
