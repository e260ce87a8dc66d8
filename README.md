# Bittern-CFD

Bittern-CFD is the timing back end of a 32-cell calorimeter readout chip in
IHP SG13G2. It takes 32 channels of 14-bit ADC samples at 166.7 MHz, times
every pulse to 1/256 of a sample with a digital constant-fraction
discriminator, corrects the time from two calibration tables held in SRAM, and
sends the four most energetic clusters of each bunch crossing in a 112-bit
frame at 41.67 MHz. It is built as four identical 8-channel partitions
(`bittern_part`, each with four 512x32 SRAMs) and a top (`bittern_top`).

![Routed top, run T8: the four partitions side by side with 40 um channels, the ADC strip along the south edge and the band of capture, cluster and configuration logic along the north edge](runs/bittern_top_route.png)

**Status: the partition is signed off, the block is not.** Both levels were
rebuilt from an empty build folder in runs P10 (partition) and T8 (top),
each routed to GDS with no routing violation and repaired by one scripted
timing ECO on sign-off's parasitics. The partition's whole sign-off run on
its ECO gave `SIGNOFF PASS` (P10 whole run 2): setup +0.128 ns, hold
+0.050 ns, electrical rules, routing, DRC, LVS, gate-level simulation,
mutants (90% and 75%) and coverage all pass. The top's whole run on its ECO
misses setup by 0.201 ns on 9 endpoints (partition outputs over 3.5 mm to
`u_config`), shift hold by 0.017 ns and shift output hold by 0.036 ns, one
`pclk` fanout and one antenna ratio. The RTL is frozen (see below). Every
open item is in `signoff/pending` and in the table below.

The sign-off command `signoff` is the project's sign-off. Only its
`SIGNOFF PASS` signs a level off; the project's own scripts (flat timing,
IR sum, scan flush, reset X, fill lead, floorplan) stand beside it and check
what it does not.

![Routed partition, run P10 after its ECO: eight channel slices in order above their sample pins, the SRAM column at the east edge](runs/bittern_part_route.png)

## RTL freeze

The RTL is frozen at ca724f1, the last commit that changed `rtl/`. The
routed netlists of both levels of runs P10 and T8 shift a pattern through
every scan chain (`scripts/check_scan.sh`): the partition's six chains of
1,459 and 1,460 flops, and at the top the 24 partition chains, six `clk_s`
chains of 1,326 and 1,327 flops and the `pclk` chain of 91. A later RTL
change needs a reason from a report, a review or a failing test.

The outline that the partitions' 52% utilization gives, to join the limits as
a goal:

| Level | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| `bittern_part` die | 1,169.76 | 2,022.30 | 2,365,606 |
| `bittern_top` die (the block) | 4,818.72 | 2,475.90 | 11,930,669 |

The block is 1.95:1 with its long side on the ADC row (`doc/plan.rst`). The
top's height is 3.78 um more than T5's, because the outline script sizes the
band from the netlist's cells, and T8's netlist comes from the default ABC
script.

## Targets and measured results

Figures are from the runs listed in `runs/index.rst`, which name the commit of
the RTL and flow they came from. "Open" means the item stands in
`signoff/pending`. Sign-off runs are `signoff run` with sign-off 1.6d.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup and hold, partition, both modes, three corners | >= 0 ns | func setup +0.128 ns slow, hold +0.050 ns fast; shift hold +0.050 ns fast | P10 `eco`, run `p10eco_timing` | met |
| Partition electrical rules | sign-off | 0 pins over; worst SRAM slew 0.478 ns (at most 0.595), worst SRAM load 63.2 fF (at most 64), every port buffered | P10 `eco`, `p10eco_timing` | met |
| Partition whole sign-off run | `SIGNOFF PASS` | 28 checks pass: gate-level simulation, routing, DRC, LVS, equivalence, crossings, static drop 0.140%, 135.8 mW on the workload, lines 100% and branches 99.0% | P10 whole run 2 (`build/signoff/bittern_part`, 1 h 50 min with 4 jobs) | met |
| Partition routing and DRC | sign-off | pass; whole run 1 had found 46,072 `M2.d`, 3,501 `M3.d`, 197 `M4.d` minimum-area faults and 3 `M2.b` on an ECO database written after extraction | P10 whole runs 1 and 2 | met |
| Partition mutants | 85% of the all draw, 70% of control | 27 of 30 (90%) and 15 of 20 (75%), with the partition bench | P10 whole runs 1 and 2 | met; five control survivors not yet analysed |
| Setup, top, func, slow | >= 0 ns | -0.201 ns on 9 endpoints (partition outputs to `u_config`); -1.198 ns on 234 before the ECO | T8 `eco` whole run 1, `t8_timing` | open |
| Hold, top, shift | >= 0 ns | -0.017 ns fast at `adc_data[183]` (6 endpoints); output hold at `trig_frame` -0.036 ns fast (96 of 210 ports) | T8 `eco` whole run 1 | open |
| Top electrical rules | sign-off | `clkbuf_0_pclk` drives 16 (fanout limit 8); every port buffered after the ECO | T8 `eco` whole run 1 | open |
| Top antenna | sign-off | 1 net at ratio 501 (at most 200) after the ECO's three antenna rounds | T8 `eco` whole run 1 | open |
| Top LVS, levels | sign-off | pass, with the partition's passing whole run on the same GDS (its inside is taken from that run) | T8 `eco`, run `t8_lvs_levels` after P10 whole run 2 | met |
| Top DRC, gate-level simulation | sign-off | had not ended in T8 whole run 2 at this landing | T8 `eco` whole run 2 | open |
| Top routing, IR drop | sign-off | routing passes on the patched ECO; static drop 0.15% VSS, 0.16% VDD | T8 `eco` whole run 2 | met |
| Top cell count | <= 42,000 | 39,503, buffers and ties aside | T8 synthesis, `t8_size` | met |
| Top structure, placement, grid, macros, equivalence, crossings, power, clocks, SDC, bench, coverage | sign-off | pass | T8 `eco` whole runs 1 and 2 | met |
| Skew within a clock, flat | <= 0.6 ns | clk_s 0.679 ns slow, 0.280 ns fast | T8 `eco` with P10 `eco`, extracted (`build/flat/t8_p10`) | open |
| Insertion delay from clk_s, flat | <= 5.1 ns | 4.209 ns slow, 1.846 ns fast | T8 with P10, extracted | met |
| Skew clk_s to divided clocks, flat | <= 0.5 ns | 0.529 ns slow, 0.294 ns fast | T8 with P10, extracted | open |
| Flat setup and hold | >= 0 ns | setup -0.081 ns slow; hold +0.234 ns slow, +0.056 ns fast; shift hold -0.013 ns slow | T8 with P10, extracted | open |
| Scan chains | every chain shifts, at most 1,500 flops | partition 6 chains of 1,459 and 1,460; top 24 partition chains, 6 of 1,326 and 1,327, and 91 on `pclk`; all flushed on the routed netlists | P10 `eco`, T8 `eco` | met |
| Partition utilization | 52% at the outline | 52% outline | P10 | see `doc/plan.rst` |
| Channels between partitions | <= 40 um | 39.84 um | T8 | met |
| Block outline | about 2:1 | 4,818.72 x 2,475.90 um, 1.95:1 | T8 | met |
| Static IR drop, sum of the levels | 3% | partition 0.140% and top 0.16%, about 0.30%, read from the runs' logs; `scripts/ir_sum.py` waits on the top's report | P10 whole run 2, T8 whole run 2 | open |
| ADC port to trigger port | <= 20 crossings | 18 measured, 19 worst case by the specification | bench workload | met |
| Corrected times a channel | one every 4 clk_h | 4 clk_h | bench workload | met |
| Frames | one every clk_q | 1.0 a clk_q cycle | bench workload | met |
| Bench on RTL | every run passes | 14 of 14 items at the partition (top bench and partition bench), 15 of 15 at the top | P10 whole run 1, T8 whole run 1 | met |
| Size | about 82,000 placed cells | 4 partitions of 46,111 synthesized cells and a top of 43,578, far over | P10, T8 | over, see `doc/plan.rst` |

## Using the repository

You need the machine's tools on `PATH`: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` signs a
level off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make ci` after checking the tools |
| `make ci` | sign-off function checks (lock, design, bench, coverage, mutants), the partition through placement, `signoff run --early` on both levels, the floorplan check and the fill-lead check; 53 minutes on 4 cores beside other runs in the trial of 717d395 (`runs/ci_trial_717d395.txt`), above the 20 minutes aimed at, mostly mutants and placement; the partition's coverage joined it since, which took 40 minutes inside the partition's whole run and has not been timed in CI |
| `make sim` | every bench run on the RTL with Verilator |
| `make vectors` | regenerates the bench vectors in `tests/cases` from the model |
| `make part-place`, `make top-place` | each level through placement (stages in `flow/flow.mk`: `-cts`, `-grt`, `-route`, `-final`, `-eco`, and `part-abstract` for the partition's views) |
| `make signoff` | both levels to GDS, each with one timing ECO on sign-off's parasitics (at the top with a buffer beside each far-reaching partition output, then `make top-port-names`), the sign-off command on each, the partition views from its sign-off parasitics, flat timing, the IR sum, the scan flush of both routed netlists and the other own checks; a failed check is noted in `build/signoff/misses.txt` and the run goes on, failing at the end. It has not been run end to end from a clean checkout as one command: runs P10 and T8 built both levels from an empty build folder by its stages, with the top placed while the partition routed |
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
| `runs/` | run table, run records, pictures, and `signoff.csv`, the figures that `signoff run --record` writes and the record check compares |
