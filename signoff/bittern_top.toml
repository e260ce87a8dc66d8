include = "signoff/bittern_top.limits.toml"
design = "designs/bittern_top.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/bittern_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bittern_top/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bittern_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "bittern_part"
lef = "build/flow/results/ihp-sg13g2/bittern_part/base/bittern_part.lef"
gds = "build/flow/results/ihp-sg13g2/bittern_part/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/bittern_part/base/bittern_part_slow.lib", fast = "build/flow/results/ihp-sg13g2/bittern_part/base/bittern_part_fast.lib", typical = "build/flow/results/ihp-sg13g2/bittern_part/base/bittern_part_typ.lib" }

[[mode]]
name = "func"
sdc = ["sdc/bittern_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/bittern_top_shift.sdc"]

# Scan ports shift at 25 MHz and are held in func, so they get half of a
# clk_s period there; in shift every port gets half of the 40 ns period.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
