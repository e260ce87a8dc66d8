# Port net names on a finished database

# The ECO of run T8 moved four output ports onto the nets of their new buffers, and one old
# driver net kept the port's name. The netlist written from the database then joins that net
# to the port, which gives scan_out[28] two drivers. Renaming the old net changes no wire.
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$bterm getNet] eq $net} continue
  set base [string map {[ _ ] _ \\ ""} $name]
  $net rename port_driver_$base
  puts "Port names: net $name renamed port_driver_$base, the port is on [[$bterm getNet] getName]"
  incr renamed
}
puts "Port names: $renamed nets renamed"
if {$renamed > 0} {
  write_db $::env(NAMES_ODB)
}
