# Bittern-CFD

Bittern-CFD is the timing back end of a 32-cell calorimeter readout chip in
IHP SG13G2. It takes 32 channels of 14-bit ADC samples at 166.7 MHz, times
every pulse to 1/256 of a sample with a digital constant-fraction
discriminator, corrects the time from two calibration tables held in SRAM, and
sends the four most energetic clusters of each bunch crossing in a 112-bit
frame at 41.67 MHz. It is built as four identical 8-channel partitions
(`bittern_part`, each with four 512x32 SRAMs) and a top (`bittern_top`).

![Routed top, run T5: the four partitions side by side with 40 um channels, the ADC strip along the south edge and the band of capture, cluster and configuration logic along the north edge](runs/bittern_top_route.png)

**Status: not signed off.** Both levels are routed to GDS with no routing
violation and have been judged by the sign-off command whole, in both modes
and at every corner: the partition in run P8 and the top in run T5. The
partition passes every timing item at sign-off (setup +0.005 ns, hold
+0.050 ns), gate-level simulation, LVS and DRC, and fails its electrical rules
(SRAM pin slew and load, six unbuffered scan ports) and its own mutant draw
(25 of 30 against 26). A scripted ECO repairs the electrical rules; its
second round was being judged at this landing. The top misses setup,
recovery and shift hold, its cell limit, its electrical rules and LVS at the
partition's edge, because it was routed on the P7 partition's LEF. A new top
run (T6) on the P8 views with six `clk_s` scan chains reached global routing
with no overflow, setup at -0.047 ns on one endpoint and hold met at both
corners. The RTL is not yet frozen (see below). Every open
item is in `signoff/pending` and in the table below.

The sign-off command `signoff` is the project's sign-off. Only its
`SIGNOFF PASS` signs a level off; the project's own scripts (flat timing,
IR sum, scan flush, reset X, fill lead, floorplan) stand beside it and check
what it does not.

![Routed partition, run P8: eight channel slices in order above their sample pins, the SRAM column at the east edge](runs/bittern_part_route.png)

## RTL freeze

The RTL is not declared frozen yet. The scan flush of the routed top (run
T5) found its four `clk_s` chains at 1,989 and 1,990 flops, over the limit of
1,500, so ca724f1 gives the top six `clk_s` chains and two more scan ports
(`SCAN_CHAINS` from 29 to 31). Run T6 stitches them at 1,326 and 1,327 flops
and has reached global routing. The freeze follows once T6 is
routed and flushed. The outline that the partitions' 52% utilization gives,
to join the limits as a goal, does not depend on it:

| Level | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| `bittern_part` die | 1,169.76 | 2,022.30 | 2,365,606 |
| `bittern_top` die (the block) | 4,818.72 | 2,472.12 | 11,912,454 |

The block is 1.95:1 with its long side on the ADC row (`doc/plan.rst`).

## Targets and measured results

Figures are from the runs listed in `runs/index.rst`, which name the commit of
the RTL and flow they came from. "Open" means the item stands in
`signoff/pending`. Sign-off runs are `signoff run` with sign-off 1.6d.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup and hold, partition, both modes, three corners | >= 0 ns | func setup +0.005 ns slow, hold +0.050 ns fast; shift hold +0.050 ns fast | P8 whole sign-off (flow 6096d5a) | met |
| Partition gate-level simulation, LVS, DRC, routing, antenna, grid, equivalence, crossings, IR drop | sign-off | pass; static drop 0.140% | P8 whole sign-off | met |
| Partition electrical rules | sign-off | 8 SRAM `A_DIN` pins over slew (worst 0.981 ns against 0.595 ns), 12 `A_DOUT` over 64 fF, 6 scan ports unbuffered; after the first ECO 0 ports, 8 slew and 2 load misses, and setup -0.061 ns | P8, P8 `eco` | open, second ECO round |
| Partition mutants | 85% of the all draw | 25 of 30 (83.3%); five survivors explained, two visible only at the partition's pins | partition draw on 9b78aa4's bench | open |
| Setup, top, func, slow | >= 0 ns | -0.909 ns, 127 endpoints, on routed `u_config` nets with weak drivers; the top ECO removed these misses | T5 whole sign-off, T5 `eco` | open |
| Recovery, top, func, slow | >= 0 ns | -0.476 ns through a 1.33 ns hold cell in the reset tree; -0.171 ns after the ECO took 31 such cells out | T5, T5 `eco` | open |
| Hold, top, shift | >= 0 ns | -0.503 ns at the ADC inputs, 448 endpoints (no minimum input delay in shift) | T5 | open, flow SDC changed |
| Top electrical rules | sign-off | 5 `u_config` outputs over 600 fF and 6 ports unbuffered; pass after the ECO | T5, T5 `eco` | met after the ECO |
| Top LVS | sign-off | a top wire touches the partition's inner Metal2: the top was routed on the P7 LEF | T5 | open, T6 runs on the P8 views |
| Top cell count | <= 42,000 | 42,741, buffers and ties aside | T5 | open |
| Top routing, antenna, grid, equivalence, crossings, placement, power | sign-off | pass | T5 | met |
| Skew within a clock, flat | <= 0.6 ns | clk_s 0.829 ns slow, 0.319 ns fast (partitions balanced to 2.557 ns, their tree is 2.1 ns) | T5 with P8, extracted (`runs/flat_t5_p8.rst`) | open |
| Insertion delay from clk_s, flat | <= 5.1 ns | 4.17 ns slow, 1.82 ns fast | T5 with P8, extracted | met |
| Skew clk_s to divided clocks, flat | <= 0.5 ns | 0.565 ns slow, 0.244 ns fast | T5 with P8, extracted | open |
| Flat setup and hold | >= 0 ns | setup -0.909 ns slow; hold -0.119 ns slow, -0.027 ns fast (scan input into a scan pin) | T5 with P8, extracted | open |
| Scan chains | every chain shifts, at most 1,500 flops | partition: 6 chains of 1,459 and 1,460, flushed on the routed netlist; top T5: 1,989 and 1,990 flops, so T6 has six chains of 1,326 and 1,327 | P8, T5, T6 | partition met, top open until T6 is routed |
| Partition utilization | 52% at the outline | 52% outline; 61.1% routed with tree and repair | P8 | see `doc/plan.rst` |
| Channels between partitions | <= 40 um | 39.84 um | T5 | met |
| Block outline | about 2:1 | 4,818.72 x 2,472.12 um, 1.95:1 | T5 | met |
| Static IR drop, sum of the levels | 3% | partition 0.140%; the top's drop was not reached | P8, T5 | open |
| ADC port to trigger port | <= 20 crossings | 18 measured, 19 worst case by the specification | bench workload | met |
| Corrected times a channel | one every 4 clk_h | 4 clk_h | bench workload | met |
| Frames | one every clk_q | 1.0 a clk_q cycle | bench workload | met |
| Bench on RTL | every run passes | 11 of 11, also with random initial values (three seeds) | 9b78aa4 | met |
| Top mutants, coverage | 85%, 90% lines and branches | 29 of 30 and 16 of 20; coverage passes | sign-off draw on 94e6bb5's bench | met |
| Size | about 82,000 placed cells | 4 x 57,071 (partition routed) + 42,741 (top), far over | P8, T5 | over, see `doc/plan.rst` |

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
| `make signoff` | both levels to GDS (the partition with a timing ECO on sign-off's parasitics), the sign-off command on each, the partition views from its sign-off parasitics, flat timing, the IR sum, the scan flush of both routed netlists and the other own checks; a failed check is noted in `build/signoff/misses.txt` and the run goes on, failing at the end. It has not yet been run end to end from a clean checkout |
| `scripts/check_clock_spacing.sh` | clk_h and clk_q edge spacing through fast-command resets |
| `scripts/check_reset_x.sh` | four-state simulation, no unknown control output after reset |
| `scripts/check_fill_lead.sh` | the bench with a checker bound into every alignment queue: no fill after its release cycle, no fills in consecutive cycles |
| `scripts/flat_timing.sh` | flat timing of both levels' final netlists and SPEF, a session a corner and mode, and the inter-clock skew report |
| `python3 scripts/ir_sum.py` | the sum of the two levels' static IR drops from their sign-off reports |
| `python3 scripts/check_floorplan.py --level part` | placed design and flow settings against the floorplan and scan targets |
| `scripts/check_scan.sh part` (or `top`) | shifts a pattern through every scan chain, of the placed netlist or, with `--stage 6_final`, of the routed one |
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
