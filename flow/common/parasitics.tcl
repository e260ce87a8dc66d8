# Wire parasitics and derates

source $::env(PLATFORM_DIR)/setRC.tcl

# The canonical SDC that the flow writes after synthesis drops the derates, so every stage sets them again here
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
