# Repair after the clock tree

# gated branches against the clk_s registers
source $::env(BITTERN_ROOT)/flow/common/balance.tcl
write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# Port budgets count from the mean clock arrival once the tree is built, so read the constraints again.
# SDC_FILE is gone by this stage, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(BITTERN_FLOW_SDC)
estimate_parasitics -placement

# setup, then hold
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper

# legalize the repair
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_clock_arrivals "after repair"
