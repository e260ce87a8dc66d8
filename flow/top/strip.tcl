# Release the ADC strip

# The detailed placer treats every region as a fence, whatever its type, and port and repair
# buffers join no group. Drop the strip's region once global placement has used it, so the
# ADC interface keeps its place in the strip and every other cell can be legalized there too.
set block [ord::get_db_block]
set region [$block findRegion adc_strip]
if {$region ne "NULL"} {
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "ADC strip released: $members cells stay where global placement put them"
}
