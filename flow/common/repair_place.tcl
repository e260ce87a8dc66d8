# Placement repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(REPAIR_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc report_group_slack {stage} {
  estimate_parasitics -placement
  puts "Slack $stage, slow corner"
  foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    if {[catch {find_timing_paths -path_group $group -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0} ends]} {
      continue
    }
    set worst 0.0
    set total 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts [format "  %-12s setup worst %7.3f ns, total %10.3f ns, %6d failing endpoints" \
      $group $worst $total [llength $ends]]
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
}

report_group_slack "before repair"

# The fanout trees of the resize step are mostly sg13g2_buf_1, which is too weak for the
# long nets of these blocks. Keep it out of this repair, so new and resized buffers start at buf_2.
set_dont_use sg13g2_buf_1

# slew, capacitance and fanout
repair_design -verbose

# setup
repair_timing -setup -setup_margin 0.0 -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_group_slack "after repair"
report_design_area
write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_6_place_repaired.sdc
puts "Repair: $::env(RESULTS_DIR)/3_6_place_repaired.odb"
