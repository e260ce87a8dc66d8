include = "signoff/bittern_part.limits.toml"
design = "designs/bittern_part.json"
patience = 2

# The routed block is judged after its second ECO (flow variant eco2), which took clock balance
# buffers out in front of four clk_h gates. Sign-off's parasitics for the first ECO come from a
# run on the routed block itself (-D variant=base), those for the second from a run on the
# first (-D variant=eco), and those of its views from a run on the second (-D variant=eco2).
[vars]
variant = "eco2"

[files]
synth = "build/flow/results/ihp-sg13g2/bittern_part/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bittern_part/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bittern_part/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The partition bench checks the partition's own pins, where four mutants that the top
# bench cannot reach show: a second table acknowledge, cfg_drained early or late, and a
# channel armed before its enable
[[extra_bench]]
top = "bittern_part_tb"
files = ["tb/bittern_part_tb.sv"]
plusargs = ["+test=drained", "+test=enable", "+test=clear", "+test=clear_any", "+test=tables"]
defines = []
inc = []
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["sdc/bittern_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/bittern_part_shift.sdc"]

# Port budgets: half of each period at each level, the results half of the
# 12 ns that the top's clk_q capture leaves after their clk_h launch
[[timing.port]]
name = ["res_valid", "res_time", "res_energy"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan ports stand in the RTL, tied off. The flow swaps in scan flops at the
# floorplan and stitches the chains after global placement, so equivalence
# holds both controls low. Every input is timed on clk_s, from which clk_h is
# derived, and the partition has no crossing to list.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the RTL ties scan_out low"
