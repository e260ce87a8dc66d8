# Clock arrivals and slack at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# extracted parasitics of a routed block, else estimates from the global routes or the placement
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# The port budgets follow the tree, so the parasitics come first
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
puts "Report: $stage at the $corner corner, [file tail $::env(REPORT_SDC)], parasitics $parasitics"

source $::env(BITTERN_ROOT)/flow/common/clock_arrivals.tcl
report_clock_arrivals "at the $corner corner"

# worst and total slack by path group
foreach side {max min} {
  foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    if {[catch {find_timing_paths -path_group $group -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0} ends]} {
      continue
    }
    set worst 0.0
    set total 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts [format "  %-12s %-5s worst %7.3f ns, total %10.3f ns, %6d failing endpoints" $group \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $ends]]
  }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
