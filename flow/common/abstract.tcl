# Partition abstract for one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set source_stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source_stage.odb

read_sdc $::env(BITTERN_ROOT)/sdc/$::env(DESIGN_NAME)_abstract.sdc
source $::env(LAYER_PARASITICS_FILE)

# Propagate the clocks before any estimate, because estimate_parasitics leaves the nets of an
# ideal clock without wires, and the view then misses most of the tree's latency
if {[string index $source_stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# Parasitics of the sign-off run when they are given, one file a corner, since sign-off scales
# the capacitance by corner; else the flow's extraction of a routed block, else estimates
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
if {[info exists ::env(ABSTRACT_SPEF_DIR)] && $::env(ABSTRACT_SPEF_DIR) ne ""} {
  set spef $::env(ABSTRACT_SPEF_DIR)/[dict get $spef_names $corner].spef
  if {![file exists $spef]} {
    error "Abstract: no parasitics $spef"
  }
  read_spef $spef
  set parasitics "sign-off's extraction"
} elseif {[file exists $::env(RESULTS_DIR)/$source_stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$source_stage.spef
  set parasitics "the flow's extraction"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimates from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimates from the placement"
}

# the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

# Stop when the clock port net has no wire, as after an estimate on an ideal clock
set clock_net [get_nets clk_s]
set clock_wire [$clock_net wire_capacitance [sta::cmd_scene] max]
if {[string index $source_stage 0] >= 4 && $clock_wire <= 0.0} {
  error "Abstract: the clk_s net has no wire capacitance with $parasitics"
}

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view
puts "Abstract: $view from $source_stage at the $corner corner, parasitics $parasitics"
puts [format "Abstract: clk_s wire %.4f pF" [sta::capacitance_sta_ui $clock_wire]]
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Widen every obstruction to the die, so that the view of a placed block equals that of the
  # routed one and the top can be placed while the partition is routed. Routes near the east
  # edge had moved the bloated edge from 1,160.8 to 1,164.6 um (run P8).
  set die [[ord::get_db_block] getDieArea]
  set die_rect [format "     RECT  %s %s %s %s ;" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set in_obs 0
  set layers {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend layers $layer
      lappend out $line $die_rect
      continue
    } elseif {$in_obs} {
      continue
    }
    lappend out $line
  }
  if {[llength $layers] == 0} {
    error "Abstract: no obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Abstract: $lef, obstructions over the die on [join $layers {, }]"
}
