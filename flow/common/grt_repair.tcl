# Repair after global routing

# The stock stage reroutes only the changed nets after its repair, and on this
# block that incremental route gave up with overflow (GRT-0116) after a clean
# first route. The repair therefore runs here, and a failed incremental route
# falls back to routing every net again with the full congestion rounds.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

# slew and capacitance, then setup and hold
repair_design_helper
repair_timing_helper

# hold cells in the reset tree, where the level asks for it
if {[info exists ::env(RESET_HOLDS_OUT)] && $::env(RESET_HOLDS_OUT)} {
  source $::env(BITTERN_ROOT)/flow/common/reset_holds.tcl
  remove_reset_holds
}

# legalize, then route what changed
global_route -start_incremental
detailed_placement
global_connect
if {[catch {global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt} message]} {
  puts "Repair: incremental route failed ($message), routing every net again"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
}

# antennas on the final routes
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
