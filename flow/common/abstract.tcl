# Partition abstract for one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set source_stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source_stage.odb

read_sdc $::env(BITTERN_ROOT)/sdc/$::env(DESIGN_NAME)_abstract.sdc
source $::env(LAYER_PARASITICS_FILE)

# extracted parasitics of a routed block, else estimates from the placement
set spef $::env(RESULTS_DIR)/$source_stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Once the tree is built, its latency goes into every arc, so the top can balance against it
if {[string index $source_stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view
puts "Abstract: $view from $source_stage"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "Abstract: $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef"
}
