# Net names before detailed routing

# A net that bears its driver's instance name stops the netlist reader of the
# sign-off checks, so give every such net a name of its own.
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instances $name]} {
    $net rename ${name}_net
    incr count
  }
}
puts "Names: $count nets renamed apart from their instances"
