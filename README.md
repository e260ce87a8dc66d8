# Bittern-CFD

Bittern-CFD is the timing back end of a 32-cell calorimeter readout chip in
IHP SG13G2. It takes 32 channels of 14-bit ADC samples at 166.7 MHz, times
every pulse to 1/256 of a sample with a digital constant-fraction
discriminator, corrects the time from two calibration tables held in SRAM, and
sends the four most energetic clusters of each bunch crossing in a 112-bit
frame at 41.67 MHz. It is built as four identical 8-channel partitions
(`bittern_part`, each with four 512x32 SRAMs) and a top (`bittern_top`).

![Routed top, run T8 after its fifth ECO round: the four partitions side by side with 40 um channels, the ADC strip along the south edge and the band of capture, cluster and configuration logic along the north edge](runs/bittern_top_route.png)

**Status: both levels give `SIGNOFF PASS` on their final databases, and flat
timing across both levels passes every limit; the block is not signed off,
because `make signoff` has not yet run from a clean checkout to its end.**
Both levels were rebuilt from an empty build folder in runs P10 (partition)
and T8 (top) and routed to GDS with no routing violation. The top took five
scripted ECO rounds on sign-off's parasitics (`runs/t8_eco_rounds.rst`). The
partition then took a second ECO round, which moved four late `clk_h`
branches earlier (run P11, `runs/p11_part_skew_eco.rst`), because flat timing
had read 0.529 ns of skew between `clk_s` and `clk_h` against 0.5. Its whole
sign-off run on that round gave `SIGNOFF PASS`, with the release bar of the
mutant check met by the design's own bench; the top's whole run on the same
partition gave `SIGNOFF PASS` too (T8 whole run 8: setup +0.071 ns, hold
+0.064 ns, static drop 0.16%). Flat timing on both passes every limit (skew
between `clk_s` and the divided clocks 0.442 ns). A `make signoff` from a
clean clone (run S1) rebuilt the partition byte for byte as P10 and P11,
signed it off whole, and routed the top through two of its ECO rounds before a
session's end stopped it; the machine was then replaced and S1's build was
lost. `make signoff` ran again from its first step (run S2) on the
replacement machine, which runs the flow about 2.6 times as fast: it signed
the partition off whole again and then failed in the top's third ECO round,
where the resizer stopped with `RSZ-0074` (a net whose global route no longer
reached both pins). The ECO script now catches that error and repairs the
round again by resizing only, and S2 went on from step 12 with it to step 15,
where a session's end stopped it; the machine was replaced again and S2's build
was lost. Run S3 started `make signoff` again from its first step in a fresh
clone of 2abd6b7 (`runs/s3_clean_signoff.rst`) on a machine that runs the flow
about as slowly as S1's. It signed the partition off whole a third time
(`SIGNOFF PASS bittern_part: 29 passed`, the lock compared in the same run),
took the top through all five ECO rounds (the third met the same `RSZ-0074`
and the fallback went on) and ran the top's whole run: **`SIGNOFF FAIL
bittern_top: 30 passed; failed: slack`**, one endpoint 0.049 ns short
(`u_part3/cfg_tbl_ack` to `u_config/response_data[30]`, func, slow), a path
that the third round's fallback could not buffer. The fifth round now delays
that register's clock; run alone on S3's build (trial `eco5b`), it gave `PASS
slack 42 of 42` (setup +0.055 ns, hold +0.062 ns), but `make signoff` has not
yet run with it. S3's flat timing then read 0.767 ns of skew between `clk_s`
and the divided clocks at the slow corner (limit 0.5; 0.442 ns on T8 with
P11), from `clk_q` in `u_fcmd` to `clk_s` in `u_cluster`; its cause is not
yet traced. S3 ran to its end in 7 h 46 min with these two misses and
every other step passed (scan flush at both levels, reset X, fill lead, IR
sum 0.305%, hand-off views). Every open item is in `signoff/pending` and
in the table below. The RTL is frozen (see below).

The sign-off command `signoff` is the project's sign-off. Only its
`SIGNOFF PASS` signs a level off; the project's own scripts (flat timing,
IR sum, scan flush, reset X, fill lead, floorplan) stand beside it and check
what it does not.

![Routed partition, run P11 after its second ECO: eight channel slices in order above their sample pins, the SRAM column at the east edge](runs/bittern_part_route.png)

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
| `make signoff` from a clean checkout | `SIGNOFF PASS` at both levels and every own script passes, in one run | run S1 passed steps 1 to 11, 17 and 18 of 27 before a session's end stopped it and its build was lost with the machine. Run S2 from step 1 passed steps 1 to 11, 17 and 18 (`SIGNOFF PASS bittern_part: 28 passed`, its lock compared in a run of its own) and **failed at step 12**, the top's third ECO round: `[ERROR RSZ-0074] Failed to build tree from global routes` in the setup repair; with the ECO's fallback to resizing only it passed steps 12 to 14 before a session's end stopped it in step 15, and its build was lost with the machine (`runs/s2_clean_signoff.rst`). Run S3 from step 1 passed steps 1 to 19 (`SIGNOFF PASS bittern_part: 29 passed`, lock compared; the fallback went on past `RSZ-0074` in step 12) and **missed step 20**: `SIGNOFF FAIL bittern_top: 30 passed; failed: slack`, setup -0.049 ns at `u_config/response_data[30]`; the fifth round's new clock delay gave `PASS slack 42 of 42` (+0.055 ns setup, +0.062 ns hold) in trial `eco5b` outside `make signoff` (`runs/s3_clean_signoff.rst`) | S1 at 7709ab3/705d904; S2 at 50fd055; S3 at 2abd6b7 | open: top slack missed in S3, fix not yet run in make signoff; flat skew 0.767 ns in S3 |
| Setup and hold, partition, both modes, three corners | >= 0 ns | func setup +0.128 ns slow, hold +0.050 ns fast; shift hold +0.048 ns fast | P11 `eco2`, whole run | met |
| Partition electrical rules | sign-off | 0 pins over; worst SRAM slew 0.478 ns (at most 0.595), worst SRAM load 63.2 fF (at most 64), every port buffered; the P11 whole run passes all 19 electrical items | P10 `eco`, `p10eco_timing`; P11 whole run | met |
| Partition whole sign-off run | `SIGNOFF PASS` | `SIGNOFF PASS bittern_part: 28 passed`: gate-level simulation, routing, DRC, LVS, equivalence, crossings, static drop 0.140%, 135.8 mW on the workload, lines 100% and branches 99.0% | P11 `eco2` whole run (1 h 45 min with 5 jobs beside other runs, `build/signoff/bittern_part`); P10 whole runs 2 and 3 | met |
| Partition routing and DRC | sign-off | pass; whole run 1 had found 46,072 `M2.d`, 3,501 `M3.d`, 197 `M4.d` minimum-area faults and 3 `M2.b` on an ECO database written after extraction | P10 whole runs 1 and 2 | met |
| Partition mutants | 85% of the all draw, 70% of control, by the design's own bench at a release | 27 of 30 (90%) and 15 of 20 (75%) by the top bench alone, 19 of 20 with the partition bench; the top bench's `table_timing` run catches the two that only the partition bench had caught. The three `all` survivors cannot show at the pins (`doc/verification.rst`) | P11 whole run; P10 whole run 3 read 83.3% by the top bench | met, release bar too |
| Setup and hold, top, both modes, three corners | >= 0 ns | func setup +0.071 ns slow; hold +0.064 ns fast in both modes (shift output hold at `trig_frame` was -0.036 ns after the first round) | T8 `eco5` with P11, whole run 8 | met |
| Top electrical rules, antennas | sign-off | pass; `clkbuf_0_pclk` split into two halves of 8 loads, antennas clear after one repair round | T8 `eco2` to `eco5`, whole runs 3 to 6 | met |
| Static IR drop, top | <= 1.5% a rail | 0.159% VSS, 0.152% VDD at 669.8 mW, the partitions' 543.3 mW included; 3.05% before the straps over the partitions were made pins | T8 `eco5` whole run 8; `eco2` whole run 3 | met |
| Top routing, DRC, LVS, gate-level simulation, RTL check | sign-off | pass; DRC on the kit's main rules, without its extra rules (allowed over 10,000 cells) and without density, the partition's inside taken from its own passing run; whole run 7 had lost its DRC to an out-of-memory stop and ran before the partition's own run had passed | T8 `eco5` with P11, whole run 8 | met |
| Top mutants | 85% of the all draw, 70% of control | 29 of 30 (96.7%) and 16 of 20 (80%) | T8 whole runs 4 to 6 and 8 | met |
| Top whole sign-off run | `SIGNOFF PASS` | `SIGNOFF PASS bittern_top: 30 passed`, 48 minutes with 5 jobs, the partition's GDS and views of P11; the same on P10 (whole runs 5 and 6) | T8 whole run 8 (`eco5`, `build/signoff/bittern_top`) | met |
| Top cell count | <= 42,000 | 39,503, buffers and ties aside | T8 synthesis, `t8_size` | met |
| Top structure, placement, grid, macros, equivalence, crossings, power, clocks, SDC, bench, coverage, levels | sign-off | pass | T8 `eco5` whole run 8 | met |
| Skew within a clock, flat | <= 0.6 ns | clk_s 0.563 ns slow, 0.233 ns fast, with one chain buffer taken out of the south strip's clock; 0.680 ns slow before it (`runs/t8_eco_rounds.rst`); clk_h 0.252 ns slow | T8 `eco5` with P11, extracted (`build/flat_timing`); `eco4` | met |
| Insertion delay from clk_s, flat | <= 5.1 ns | 4.087 ns slow, 1.796 ns fast | T8 `eco5` with P11, extracted | met |
| Skew clk_s to divided clocks, flat | <= 0.5 ns | 0.442 ns slow (`clk_q` to `clk_s` at the top), 0.295 ns fast; between `clk_s` and `clk_h` 0.402 ns slow, 0.529 ns before the partition's second ECO | T8 `eco5` with P11, extracted (`build/flat_timing`); with P10 | met |
| Flat setup and hold | >= 0 ns | func setup +0.071 ns slow; hold +0.234 ns slow and +0.056 ns fast in both modes | T8 `eco5` with P11, extracted | met |
| Scan chains | every chain shifts, at most 1,500 flops | partition 6 chains of 1,459 and 1,460; top 24 partition chains, 6 of 1,326 and 1,327, and 91 on `pclk`; all flushed on the routed netlists | P11 `eco2`, T8 `eco5`; P10 `eco`; T8 `eco` to `eco4` | met |
| Partition utilization | 52% at the outline | 52% outline | P10 | see `doc/plan.rst` |
| Channels between partitions | <= 40 um | 39.84 um | T8 | met |
| Block outline | about 2:1 | 4,818.72 x 2,475.90 um, 1.95:1 | T8 | met |
| Static IR drop, sum of the levels | 3% | partition 0.140% and top 0.159%, 0.300% together (`scripts/ir_sum.py`) | P11 whole run, T8 `eco5` whole run 8 | met |
| ADC port to trigger port | <= 20 crossings | 18 measured, 19 worst case by the specification | bench workload | met |
| Corrected times a channel | one every 4 clk_h | 4 clk_h | bench workload | met |
| Frames | one every clk_q | 1.0 a clk_q cycle | bench workload | met |
| Bench on RTL | every run passes | 15 of 15 items at the partition (top bench with `table_timing`, and partition bench), 16 of 16 at the top | P11 whole run, T8 whole run 8 | met |
| Size | about 82,000 placed cells | 4 partitions of 46,111 synthesized cells and a top of 43,578, far over | P10, T8 | over, see `doc/plan.rst` |

## Using the repository

You need the machine's tools on `PATH`: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` signs a
level off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make -j2 --output-sync=target ci` after checking the tools, so that the function checks run beside the partition's placement; 24 minutes in a fresh clone of 5f00aef at 4 threads beside another run (`runs/ci_trial_5f00aef.txt`) |
| `make ci` | sign-off function checks (lock, design, bench, coverage, mutants), the partition through placement, `signoff run --early` on both levels, the floorplan check and the fill-lead check; 53 minutes on 4 cores beside other runs in the trial of 717d395 (`runs/ci_trial_717d395.txt`); CI passed in 1,766 s (29 minutes) on 2afe655, the partition's coverage included, above the 20 minutes aimed at |
| `make sim` | every bench run on the RTL with Verilator |
| `make vectors` | regenerates the bench vectors in `tests/cases` from the model |
| `make part-place`, `make top-place` | each level through placement (stages in `flow/flow.mk`: `-cts`, `-grt`, `-route`, `-final`, `-eco`, and `part-abstract` for the partition's views) |
| `make signoff` | both levels to GDS; the partition with one timing ECO on sign-off's parasitics, the top with five (`flow/flow.mk` `top-eco`, then `top-eco2` four times: shift hold at the fast corner in a session of its own, setup at the slow corner, clock fanout, antennas, the supply pins over the partitions; in the fourth round resizing only and one register's clock delay, in the fifth one chain buffer out of the south strip's clock), each round from the last one's sign-off parasitics; then the partition's second ECO (balance buffers out in front of four `clk_h` gates), its sign-off run and views, and the top judged again with them; flat timing, the IR sum, the scan flush of both routed netlists, the other own checks and `make handoff`. A failed check is noted in `build/signoff/misses.txt` and the run goes on, failing at the end. The run takes longer than eight hours, so it goes in 27 numbered steps, each leaving a stamp in `build/signoff/stamps`: a later `make signoff` keeps the stamped steps and goes on from the first unstamped one, a step that runs clears the stamps of the steps that depend on it, `SIGNOFF_FROM=NAME` starts again from step NAME, and `make clean` clears every stamp. The partition's second ECO and its whole run (steps 17 and 18) need only its first ECO, so they run beside the top's rounds (steps 6 to 16, `make -j2` on the two groups); the rest waits for both. `make -n signoff` prints the steps. It has not yet run end to end from a clean checkout (see the table above). Runs P10, T8 and P11 built both levels by the same stages and targets, with the arguments that the Makefile gives them |
| `scripts/check_clock_spacing.sh` | clk_h and clk_q edge spacing through fast-command resets |
| `scripts/check_reset_x.sh` | four-state simulation, no unknown control output after reset |
| `scripts/check_fill_lead.sh` | the bench with a checker bound into every alignment queue: no fill after its release cycle, no fills in consecutive cycles |
| `scripts/flat_timing.sh` | flat timing of both levels' final netlists and SPEF, a session a corner and mode, and the inter-clock skew report |
| `python3 scripts/ir_sum.py` | the sum of the two levels' static IR drops from their sign-off reports |
| `python3 scripts/check_floorplan.py --level part` | placed design and flow settings against the floorplan and scan targets |
| `scripts/check_scan.sh part` (or `top`) | shifts a pattern through every scan chain, of the placed netlist or, with `--stage 6_final`, of the routed one |
| `make checks` | the own checks above |
| `make handoff` | the hand-off views of the routed block in `build/handoff` (GDS, abstract LEF, Liberty of both corners, netlists and SPEF of both levels, SDC of both modes, the flat inter-clock skew report) with a `MANIFEST` of sources and checksums; fails on a missing source or a view without its port arcs (`doc/integration.rst`) |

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
