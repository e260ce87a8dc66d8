# Bittern top, flow constraints

# The flow leaves scan_en and test_mode free so that repair also fixes hold on the shift paths
set ::scan_controls_free 1
source $::env(BITTERN_ROOT)/sdc/bittern_top_func.sdc
