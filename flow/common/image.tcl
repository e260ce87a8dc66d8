# Outlines of a placed block for its picture

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

# die, core, keep-outs, macros, then cells by their first level of hierarchy
puts $out "die [[$block getDieArea] ll] [[$block getDieArea] ur]"
puts $out "core [[$block getCoreArea] ll] [[$block getCoreArea] ur]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } else {
    set kind top
    regexp {^([^/.]+)[/.]} [string map {\\ ""} [$inst getName]] -> kind
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
puts "Image: outlines in $::env(IMAGE_BOXES)"
