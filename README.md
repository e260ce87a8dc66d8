# Bittern-CFD

Bittern-CFD is the timing back end of a 32-cell calorimeter readout chip in
IHP SG13G2. It takes 32 channels of 14-bit ADC samples at 166.7 MHz, times
every pulse to 1/256 of a sample with a digital constant-fraction
discriminator, corrects the time from two calibration tables held in SRAM, and
sends the four most energetic clusters of each bunch crossing in a 112-bit
frame at 41.67 MHz. It is built as four identical 8-channel partitions
(`bittern_part`, each with four 512x32 SRAMs) and a top (`bittern_top`).

![Placed partition, run P5: eight channel slices in order above their sample pins, the SRAM column at the east edge](runs/bittern_part_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size, and the partition has a balanced clock tree and a global route with no
overflow. Detailed routing, GDS, the top's tree and a whole sign-off run are
still to come, and every open item is listed in `signoff/pending` and below.

## Targets and measured results

Figures are from the runs listed in `runs/index.rst`; a run on an RTL snapshot
names the commit it came before. "Open" means the item stands in
`signoff/pending`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, slow corner, func, partition | >= 0 ns | -0.430 ns after placement repair (ideal clocks), -0.039 ns after the tree, -0.757 ns at global route | P5, C2, G1 (23f6d21) | open |
| Setup, slow corner, func, top | >= 0 ns | -2.33 ns after placement repair, ideal clocks | T2 (6476c2d) | open |
| Hold, slow and fast | >= 0 ns | +0.20 ns slow, +0.03 ns fast at global route (partition) | G1 | met so far |
| Skew within a clock | <= 0.6 ns | partition: 0.198 ns clk_s, 0.367 ns clk_h at global route, slow; flat across the levels not measured | G1 | open (flat) |
| Insertion delay from clk_s | <= 5.1 ns | partition: 2.43 ns latest from its own pin at global route, slow; the top's share not built | G1 | open (flat) |
| Skew clk_s to divided clocks | <= 0.5 ns | partition: 0.439 ns widest pair at global route, slow (1.6 ns before the gated branches were balanced) | G1, C1 | met in the partition, flat not measured |
| Partition utilization | 52% | 54.1% of a 1,120.32 x 2,041.20 um core | P5 | within 3 points |
| Channels between partitions | <= 40 um | 40 um | T1 | met |
| Block outline | about 2:1 | 3,622 x 3,066 um die (1.18:1) with 850 um partitions; about 4,703 x 2,404 um (1.96:1, estimate) with the 1,120 um partition, not yet floorplanned | T1, P5 | open |
| Static IR drop | 1.5% a level, 3% together | not run | | open |
| ADC port to trigger port | <= 20 crossings | 18 measured, 19 worst case by the specification | bench workload (23f6d21) | met |
| Corrected times a channel | one every 4 clk_h (interval 32) | 4 clk_h, interval 32 | bench workload (23f6d21) | met |
| Frames | one every clk_q | 1.0 a clk_q cycle | bench workload (23f6d21) | met |
| Bench on RTL | every run passes | 11 of 11, and pairs4 in the 4-divider build | 6476c2d | met |
| Scan chains | every chain shifts, at most 1,500 flops | 6 x 1,430 in the partition, 29 at the top (24 x 1,430 through the partitions, 4 x 1,467, 1 x 92 on pclk), all flush | placed databases of P5 and T1 | met at placement |
| No unknown control output after reset | none | none in 600 cycles (Icarus, four-state) | 6476c2d | met |
| clk_h and clk_q edge spacing | 12 ns and 24 ns | 12.0 ns and 24.0 ns through PHASE_ADJUST 0 to 3 | 6476c2d | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; four survivors that no port shows, listed in `doc/verification.rst` | CI trial on edb237f | met |
| Coverage | 90% lines and branches | 99.1% lines, 98.7% branches | CI trial on edb237f | met |
| Size | about 82,000 placed cells | 4 x 51,754 + 44,700 = 251,716 (estimate from two runs) | P3, T1 | over, see `doc/plan.rst` |

## Using the repository

You need the machine's tools on `PATH`: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` signs a
level off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make ci` after checking the tools |
| `make ci` | sign-off function checks (lock, design, bench, coverage, mutants), the partition through placement, `signoff run --early` on both levels, the floorplan check; about 32 minutes on 8 cores, above the 20 minutes aimed at, mostly mutants and placement |
| `make sim` | every bench run on the RTL with Verilator |
| `make vectors` | regenerates the bench vectors in `tests/cases` from the model |
| `make part-place`, `make top-place` | each level through placement (stages in `flow/flow.mk`: `part-cts`, `part-grt`, `part-route`, `part-final` follow) |
| `make signoff` | the partition to GDS and the top through placement, then stops with an error, because the top's tree, routing and GDS are not scripted yet |
| `scripts/check_clock_spacing.sh` | clk_h and clk_q edge spacing through fast-command resets |
| `scripts/check_reset_x.sh` | four-state simulation, no unknown control output after reset |
| `python3 scripts/check_floorplan.py --level part` | placed design and flow settings against the floorplan and scan targets |
| `scripts/check_scan.sh part` (or `top`) | shifts a pattern through every scan chain of the placed netlist |
| `make checks` | the own checks above |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, plan, integration notes, verification plan, design-review record |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of the bench vectors |
| `tb/`, `tests/` | self-checking testbench, own check benches, generated vectors in `tests/cases` |
| `sdc/` | constraints by level and mode |
| `flow/` | flow settings and hook scripts by level |
| `designs/`, `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, pictures |
