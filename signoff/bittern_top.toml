include = "signoff/bittern_top.limits.toml"
design = "designs/bittern_top.json"
patience = 4

# The partition's GDS is the one after its second ECO (eco2); its views, from the same ECO, are
# copied to its base results, where the top's flow, its rounds and this run read them. The
# parasitics runs between the top's rounds name the first ECO's GDS (-D part_variant=eco).
# The top is the one after its fifth ECO round (make top-eco2 TOP_ECO2_VARIANT=eco5).
[vars]
part_variant = "eco2"
top_variant = "eco5"
top_flow = "build/flow"

[files]
synth = "$top_flow/results/ihp-sg13g2/bittern_top/base/1_2_yosys.v"
odb = "$top_flow/results/ihp-sg13g2/bittern_top/$top_variant/6_final.odb"
gds = "$top_flow/results/ihp-sg13g2/bittern_top/$top_variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "bittern_part"
lef = "build/flow/results/ihp-sg13g2/bittern_part/base/bittern_part.lef"
gds = "build/flow/results/ihp-sg13g2/bittern_part/$part_variant/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/bittern_part/base/bittern_part_slow.lib", fast = "build/flow/results/ihp-sg13g2/bittern_part/base/bittern_part_fast.lib", typical = "build/flow/results/ihp-sg13g2/bittern_part/base/bittern_part_typ.lib" }

# The block is 11.9 mm2 with four partitions merged in. The kit's extra rules are left out,
# as a release of over 10,000 cells leaves them out; the main rules run in full.
[decks]
extra_rules = false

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

# APB handshake between pclk and clk_s
[[crossing]]
scheme = "synchroniser"
from = ["u_apb*request"]
reason = "level request, held until the acknowledge, two sync_bit stages on clk_s"

[[crossing]]
scheme = "synchroniser"
from = ["u_config*acknowledge", "u_config*alive"]
reason = "level acknowledge and the clk_s side's reset flag, two sync_bit stages on pclk each"

[[crossing]]
scheme = "qualified"
from = ["u_apb*hold_address", "u_apb*hold_data", "u_apb*hold_write"]
reason = "held on pclk from before the request rises until its acknowledge, and loaded on clk_s only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config*response_data", "u_config*response_error"]
reason = "held on clk_s from before the acknowledge rises until the request falls, and loaded on pclk only after the synchronized acknowledge"

# Resets. Each asserts asynchronously and releases through a two-stage
# reset_sync of its own clock in func: rst_n through one on clk_s and one on
# pclk for the APB request, presetn through one on pclk for the bus state
# machine. In shift test_mode bypasses all three, so both resets reach the
# flops directly and get an entry of their own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "released on clk_s through u_reset_sync and on pclk through u_apb.u_reset_side, which clears the APB request. The handshake's pclk synchronizers have no reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asynchronous to pclk by the interface, released through u_apb.u_reset_bus"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds rst_n and presetn high while shifting"

# Scan ports stand in the RTL, tied off. The flow swaps in scan flops at the
# floorplan and stitches the chains after global placement, so equivalence
# holds both controls low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains 24 to 30 are added after synthesis, and the RTL ties scan_out low here and in the partitions"

# APB inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "an access starts in the setup phase on psel alone; pready rises at the earliest three pclk cycles later, after the request has crossed to clk_s and its acknowledge back, so it always falls in the access phase where the master samples it"
