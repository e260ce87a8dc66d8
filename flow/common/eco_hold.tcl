# Hold repair in one sign-off mode at one corner, ahead of a routed timing ECO
#
# Sign-off times each mode at each corner on its own. The routed ECO (eco.tcl) repairs setup in
# the func mode at the slow corner, where no scan shift path is timed; the shift mode's hold
# misses lie at the fast corner (run T8, whole run 2: -0.036 ns at trig_frame outputs, -0.017 ns
# from adc_data[183]). This session loads only that corner, the shift SDC and sign-off's
# parasitics of the fast corner, repairs hold, legalizes the new cells and writes the database
# without routing it. It also writes the placement that it started from, so that eco.tcl, run
# next on this database with ECO_BASELINE, routes again every net that either session changed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "ECO hold: load one corner, not $::env(CORNERS)"
}
read_db $::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]

set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set spef $::env(ECO_SPEF_DIR)/[dict get $spef_names $::env(CORNERS)].spef
if {![file exists $spef]} {
  error "ECO hold: no parasitics $spef"
}
read_spef $spef
puts "ECO hold: [file tail $::env(ECO_SOURCE)] in [file tail $::env(ECO_HOLD_SDC)] at the $::env(CORNERS) corner, $spef"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -format end -group_path_count 20

# the placement this session starts from, read back by eco.tcl
set baseline [open $::env(RESULTS_DIR)/6_0_hold_baseline.tcl w]
puts $baseline "# Written by flow/common/eco_hold.tcl: master, location and orientation of every cell before the hold repair"
puts $baseline "set ::eco_baseline \[dict create\]"
foreach inst [$block getInsts] {
  puts $baseline [list dict set ::eco_baseline [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]]
}
close $baseline

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
# With ECO_CLOCK_GATE_BUFFER, eco.tcl puts buffers after a clock gate, which moves the gate's
# registers earlier (flow/common/gate_drive.tcl). The repair here sees that change: the same
# chain, with the gate's wire model carried over, stands during the repair and is taken out again.
set chain ""
if {[info exists ::env(ECO_CLOCK_GATE_BUFFER)] && $::env(ECO_CLOCK_GATE_BUFFER) ne ""} {
  source $::env(BITTERN_ROOT)/flow/common/gate_drive.tcl
  set chain [gate_drive_insert $block [lindex $::env(ECO_CLOCK_GATE_BUFFER) 0] \
    [lrange $::env(ECO_CLOCK_GATE_BUFFER) 1 end]]
  puts "ECO hold: slack with the buffers after the clock gate"
  report_worst_slack -min
  report_tns -min
}
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) -verbose
if {$chain ne ""} {
  gate_drive_remove $chain
}
detailed_placement
check_placement -verbose

puts "ECO hold: slack after the repair, wires of the new cells not yet routed"
report_worst_slack -min
report_tns -min
write_db $::env(RESULTS_DIR)/6_0_hold.odb
