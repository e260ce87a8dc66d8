# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(BITTERN_FLOW_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics, as the final report reads them
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO: slack of [file tail $::env(ECO_SOURCE)] with extracted parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# record every cell's master and place, so that the nets of changed cells can be found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair with the routes held
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use sg13g2_buf_1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Cells that were added, resized or moved need new wires on every pin
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] cells changed, [dict size $nets] nets to route again"

# route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO: slack after the repair, extracted again"
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
