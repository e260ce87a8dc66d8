# Top timing view of one corner

set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set spef $::env(HANDOFF_SPEF)

# read the corner's cells, then the routed top
suppress_message STA 1212
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)

# Read the SPEF with the divider it declares, '|' from sign-off's extraction, because the session's
# divider '/' would not match its hierarchical names
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# write the view
write_timing_model -library_name bittern_top_$corner -cell_name bittern_top $view
puts "handoff_views: $view at $corner from [file tail $spef]"

# write the abstract once
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff_views: $::env(HANDOFF_LEF)"
}

puts "handoff_views: $corner finished"
