# Clock buffers placed by hand

set ::trunk_cell $::env(CLOCK_TRUNK_BUFFER)
set ::trunk_step [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP)]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a buffer centred on x, y with its input on the given net, and return the net it drives
proc clock_buffer {name x y input {cell ""}} {
  set block [ord::get_db_block]
  if {$cell eq ""} {
    set cell $::trunk_cell
  }
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach term [$buffer getITerms] {
    switch [[$term getMTerm] getIoType] {
      INPUT { $term connect $input }
      OUTPUT { $term connect $output }
    }
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Repeaters at even steps from one point to another, the last one at the end; returns its net
proc clock_path {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $::trunk_step)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $count}]
    set net [clock_buffer ${name}_$step $x $y $net]
  }
  return $net
}
