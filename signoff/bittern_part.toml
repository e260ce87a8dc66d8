include = "signoff/bittern_part.limits.toml"
design = "designs/bittern_part.json"
patience = 2

[files]
synth = "build/flow/results/ihp-sg13g2/bittern_part/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bittern_part/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bittern_part/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/bittern_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/bittern_part_shift.sdc"]
