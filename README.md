# Bittern-CFD

Bittern-CFD is the timing back end of a 32-cell calorimeter readout chip in
IHP SG13G2. It takes 32 channels of 14-bit ADC samples at 166.7 MHz, times
every pulse to 1/256 of a sample with a digital constant-fraction
discriminator, corrects the time from two calibration tables held in SRAM, and
sends the four most energetic clusters of each bunch crossing in a 112-bit
frame at 41.67 MHz. It is built as four identical 8-channel partitions
(`bittern_part`, each with four 512x32 SRAMs) and a top (`bittern_top`).

![Routed partition, run P7: eight channel slices in order above their sample pins, the SRAM column at the east edge](runs/bittern_part_route.png)

**Status: not signed off.** Both levels are placed at full size with their
placed timing within 5% of the period (partition P8, top T4c). The
partition is routed to GDS with no routing violation (P7, placed before the
switch to timing-driven placement), and the sign-off command has been run
whole on a routed partition (P6), passing LVS, routing, antenna, grid,
crossings and equivalence and failing setup slack (-1.1 to -1.4 ns on
sign-off's extraction), electrical rules and clock-pin slew. A scripted
timing ECO on sign-off's parasitics is being brought up. The top has a clock
tree built to the partitions' latency and a global route with no overflow
(C3); its detailed routing had not finished at this landing. The RTL is not
yet declared frozen. Every open item is listed in `signoff/pending` and in
the table below.

The sign-off command `signoff` is the project's sign-off. Only its
`SIGNOFF PASS` signs a level off; the project's own scripts (flat timing,
IR sum, scan flush, reset X, fill lead, floorplan) stand beside it and check
what it does not.

## Targets and measured results

Figures are from the runs listed in `runs/index.rst`, which name the commit of
the RTL and flow they came from. "Open" means the item stands in
`signoff/pending`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, slow corner, func, partition (sign-off) | >= 0 ns | routed: -0.766 ns in sign-off's timing report on P7, -1.139 ns on P6; the timing ECO sized P6 to -0.288 ns in its own view and had not finished on P7 | P7 (213b29e), P6 (9dfaf73) | open |
| Setup, partition, flow stages | >= 0 ns (placed: within 5% of the period) | -0.015 ns placed with timing-driven placement (P8); the routed P7, placed without it at -1.076 ns, had -0.024 ns clk_s and -0.432 ns clk_h at global route | P8 (a8232fd), P7 (213b29e) | placed within 5%, open after routing |
| Setup, slow corner, func, top | >= 0 ns | +0.086 ns after placement repair, ideal clocks; -0.606 ns at global route after the balanced tree, on 18 scan_in feed-throughs and u_part2/rst_n | T4c (6244326), C3 (dccce79) | met at placement, open |
| Hold, slow and fast, partition | >= 0 ns | +0.20 / +0.03 ns at global route | P7 | met at global route |
| Partition routing | no violation | 0 after detailed routing and antenna repair | P6, P7 | met |
| Partition LVS, routing, antenna, grid, crossings, equivalence | sign-off checks | pass | P6 whole run (9dfaf73) | met on P6 |
| Partition electrical rules | sign-off checks | 25 slew and 4 capacitance pins over, 9 scan ports without a buffer | P6 whole run | open |
| Skew within a clock, flat | <= 0.6 ns | clk_s 0.486 ns slow, 0.544 ns fast, flat on estimated parasitics | C3 (dccce79) | met on estimates, open until extracted |
| Insertion delay from clk_s, flat | <= 5.1 ns | 4.30 ns slow, 2.44 ns fast, flat on estimated parasitics | C3 (dccce79) | met on estimates, open until extracted |
| Skew clk_s to divided clocks | <= 0.5 ns | flat on estimated parasitics: 0.957 ns slow, 0.598 ns fast (clk_s to clk_q in the top) | C3 (dccce79) | open |
| Partition utilization | 52% | 52% target of the outline; placed figure in the P7 record | P7 | see record |
| Channels between partitions | <= 40 um | 39.84 um, the partitions 16 strap pitches apart | T4c | met |
| Block outline | about 2:1 | 4,818.72 x 2,472.12 um die, 1.95:1 | T4c | met |
| Top grid | Metal1, Metal5 and TopMetal1 only | Metal1 rails and TopMetal1 straps joined over the partitions' own | T3c, T4c | met |
| Static IR drop | 1.5% a level, 3% together | partition 0.19% VDD, 0.14% VSS (sign-off, ideal supplies at its TopMetal1 pins); top not routed, sum not formed | P7 | met at the partition, open for the sum |
| ADC port to trigger port | <= 20 crossings | 18 measured, 19 worst case by the specification | bench workload | met |
| Corrected times a channel | one every 4 clk_h (interval 32) | 4 clk_h, interval 32 | bench workload | met |
| Frames | one every clk_q | 1.0 a clk_q cycle | bench workload | met |
| Bench on RTL | every run passes | 11 of 11, and pairs4 in the 4-divider build | 6244326 | met |
| Fill lead in the alignment queues | fill before release | 7 cycles at least, no fills in consecutive cycles | `scripts/check_fill_lead.sh` (9dfaf73) | met |
| Reset crossings | synchronizer chains only | pass, 0 unlisted, on the top's synthesized netlist | T4b, T4c (6244326) | met before layout |
| No unknown control output after reset | none | none (Icarus, four-state) | 6244326 | met |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 17 of 20; 99.1% lines, 98.7% branches on edb237f; coverage passes again in the CI trial of 717d395 | CI trials | see `runs/` |
| Size | about 82,000 placed cells | 4 x 57,000 (partition at global route) + about 47,000 (top placed), far over | P7, T4c | over, see `doc/plan.rst` |

## Using the repository

You need the machine's tools on `PATH`: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` signs a
level off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make ci` after checking the tools |
| `make ci` | sign-off function checks (lock, design, bench, coverage, mutants), the partition through placement, `signoff run --early` on both levels, the floorplan check and the fill-lead check; 53 minutes on 4 cores beside other runs in the trial of 717d395 (`runs/ci_trial_717d395.txt`), above the 20 minutes aimed at, mostly mutants and placement |
| `make sim` | every bench run on the RTL with Verilator |
| `make vectors` | regenerates the bench vectors in `tests/cases` from the model |
| `make part-place`, `make top-place` | each level through placement (stages in `flow/flow.mk`: `-cts`, `-grt`, `-route`, `-final`, `-eco`, and `part-abstract` for the partition's views) |
| `make signoff` | both levels to GDS (the partition with a timing ECO on sign-off's parasitics), the sign-off command on each, flat timing, the IR sum and the own checks |
| `scripts/check_clock_spacing.sh` | clk_h and clk_q edge spacing through fast-command resets |
| `scripts/check_reset_x.sh` | four-state simulation, no unknown control output after reset |
| `scripts/check_fill_lead.sh` | the bench with a checker bound into every alignment queue: no fill after its release cycle, no fills in consecutive cycles |
| `scripts/flat_timing.sh` | flat timing of both levels' final netlists and SPEF, a session a corner and mode, and the inter-clock skew report |
| `python3 scripts/ir_sum.py` | the sum of the two levels' static IR drops from their sign-off reports |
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
