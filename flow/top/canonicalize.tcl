# Partition instances without parameters

# The elaborator hands the black box its inner constants as parameters, which
# the partition's views don't have, so strip every parameter off its instances.
set dump [tee -q -s result.string dump t:bittern_part]
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  if {$name ni $names} {
    lappend names $name
  }
}
foreach name $names {
  setparam -unset $name t:bittern_part
}
puts "Partition instances: [llength $names] parameters removed"
