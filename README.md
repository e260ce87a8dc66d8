# Bittern-CFD

**Not signed off.** Release 1.0 (tag `v1.0`, signed off by run S9 at
9c5f3c6) had five faults, which are mended here: a channel whose baseline fell
behind its input never triggered again, `rst_n` during a table write could
write another entry, the ADC budgets counted from the mean clock arrival
instead of the `clk_s` pin, an odd channel's event came one cycle late with
`DIVIDERS` = 4, and the APB slave took an access while its bus logic was held
in reset. Run S16 built the mended design at the frozen outline by `make
signoff` from step 01 in a fresh clone (`runs/s16_clean_signoff.rst`): the
partition signs off under the release bars, and the top's sign-off, with the plain bars, is open on one item alone,
the listed `adc_gain` miss; the project's flat timing check passes. Counted
from the `clk_s` pin, `adc_gain` misses its budget by 2.73 ns at the slow
corner, a miss that stands in `signoff/pending` because it cannot be met
together with the 0.6 ns skew limit within `clk_s` (`doc/plan.rst`, Latency
windows).

Bittern-CFD is the timing back end of a 32-cell calorimeter readout chip in
IHP SG13G2. It takes 32 channels of 14-bit ADC samples at 166.7 MHz, times
every pulse to 1/256 of a sample with a digital constant-fraction
discriminator, corrects the time from two calibration tables held in SRAM, and
sends the four most energetic clusters of each bunch crossing in a 112-bit
frame at 41.67 MHz. It is built as four identical 8-channel partitions
(`bittern_part`, each with four 512x32 SRAMs) and a top (`bittern_top`).

![Routed top, run S16 after its fifth ECO round (`make signoff` from step 01 in a fresh clone at 4fa95a6; `make top-route-image FLOW_VARIANT=eco5` in that clone): the four partitions side by side with 40 um channels, the ADC strip along the south edge (`u_adc_if`, red) and the band of cluster (`u_cluster`, yellow) and configuration (`u_config`, light blue) logic along the north edge, with `u_apb` (green) at its west end and `u_fcmd` (orange) in its north-west corner](runs/bittern_top_route.png)

## Status

| | |
|---|---|
| Signed off | **no**: the top's sign-off is open on the listed `adc_gain` miss. Run S16 (`runs/s16_clean_signoff.rst`), `make signoff TOP_SIGNOFF_BARS=` from step 01 in a fresh clone with an empty build folder, gave `SIGNOFF PASS bittern_part: 29 passed` under the release bars (setup +0.106 ns, hold +0.039 ns) and `SIGNOFF OPEN bittern_top: 29 passed; open: slack` with the plain bars: setup +0.051 ns and hold +0.062 ns besides `adc_gain`, die area 11,930,669 um2 (goal at most 11,931,000), DRC, LVS, mutants 96.7% and 80%, clock slew at most 120.1 ps. The last `SIGNOFF PASS` of the top is release 1.0's (run S9 at 9c5f3c6, before the mends) |
| Open in `signoff/pending` | `bittern_top:slack:output_setup/func/*`: `adc_gain` against its budget from the `clk_s` pin, -2.73 ns at the slow corner, -1.01 ns typical, -0.08 ns fast (S16; the pending row's text gives S15's, the same to the hundredth), a miss that the block cannot meet together with the skew limit within `clk_s`, neither met nor a budget for the chip |
| Open besides | The flat limits pass with thin margins (skew within `clk_s` 0.558 ns against 0.6, `clk_s` to divided clocks 0.471 ns against 0.5, run S16). The fourth and fifth top ECO rounds' clock settings in the `Makefile` (`TOP_ECO4_ARGS`, `TOP_ECO5_ARGS`) name registers and gates of this layout and are to be judged again on any other, such as a layout on other partition views or after an RTL change |
| Mended since release 1.0 | forced baseline load (`rtl/part_baseline.sv`, bench runs `baseline_*` and the end of `edges`); table address, data and mask registers without reset (`table_reset` with the SRAM watch); ADC budgets from the pin (`sdc/bittern_top_func.sdc`, `runs/adc_pin_sdc_check.txt`); `RELEASE_LATENCY` 53 with `DIVIDERS` = 4 (`release4`); no APB access while the bus logic is held in reset (`rtl/top_apb.sv`, `apb_presetn`) |

The table of targets below holds run S16's figures where it names S16, and
release 1.0's (run S9, before the mends) where it names S9, for the targets
that S16's rows do not restate. The history of the runs is in
`runs/index.rst`.

The sign-off command `signoff` is the project's sign-off. Only its
`SIGNOFF PASS` signs a level off; the project's own scripts (flat timing,
IR sum, scan flush, reset X, fill lead, floorplan) stand beside it and check
what it does not.

![Routed partition, run P11 after its second ECO: eight channel slices in order above their sample pins, the SRAM column at the east edge](runs/bittern_part_route.png)

## RTL freeze

The RTL was frozen at ca724f1 for release 1.0, and its function changed after
it only to mend four faults, each with a bench run that fails on the RTL before the
mend: the forced baseline load (the `baseline` runs), the table registers that
`rst_n` no longer clears (`table_reset` with the SRAM watch), the release
latency of 53 with `DIVIDERS` = 4 (`release4`, which leaves the delivered
`DIVIDERS` = 8 build unchanged), and the APB slave's start, which no longer
raises a request while its bus logic is held in reset (`apb_presetn`,
`runs/apb_presetn_before_mend.txt`). The last commit that changed `rtl/` is
4fa95a6, which changed a comment in `rtl/bittern_pkg.sv` only, so the RTL's
function is that of 63c9444. A later RTL change needs a reason from a report,
a review or a failing test.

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
| `make signoff` from a clean checkout | `SIGNOFF PASS` at both levels and every own script passes, in one run | **`make signoff: every level and own check passed`** (exit 0) from step 01 in one fresh clone with an empty build folder: 29 steps, pass 1 at 4fa95a6 (steps 01 to 20 in 4 h 17 min; the hand-off's check of the views' corner order failed on views the build no longer writes), pass 2 at 60bc102 with steps 01 to 20 kept by their hashes and steps 21 to 30 run again; the top with the plain bars (`TOP_SIGNOFF_BARS=`), since the listed `adc_gain` miss leaves it `SIGNOFF OPEN` (`runs/s16_clean_signoff.rst`). Release 1.0 passed every step with both levels signed off (S9 at 9c5f3c6) | S16 at 60bc102 | met with the top open on `adc_gain` alone |
| `adc_gain` budget from the `clk_s` pin | output delay 3.9 ns of the 6.0 ns period, setup >= 0 | -2.73 ns at the slow corner (`adc_gain[31]`, clock at the gain register 3.94 ns and the output 4.65 ns after the pin's edge, against 1.92 ns), -1.01 ns typical, -0.08 ns fast | S16 steps 20 and 29, 60bc102 | **open**, listed miss |
| `adc_data` budget from the `clk_s` pin | input delay 1.0 ns minimum, 3.9 ns maximum | met at every corner in the top's whole run (its setup and hold items pass); `make risks` breaks it down: setup +0.838 ns slow (`adc_data[412]`), hold +0.526 ns slow (`adc_data[221]`) and +0.755 ns fast (`adc_data[171]`; `runs/risk_adc_s16.txt`) | S16 steps 20 and 29, 60bc102 | met |
| Partition whole sign-off run, mended design | `SIGNOFF PASS`, release bars | `SIGNOFF PASS bittern_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` under `--release` (lock not applicable in the clone, which has no locked copy beside it; `signoff lock` passes in the repository): setup +0.106 ns, hold +0.039 ns, `all` mutants 90%, control 75%, lines 100%, branches 99.1%, die area 2,365,606 um2, 57,658 placed cells, 136.5 mW, static drop 0.153%, 0 DRC and router violations | S16 step 18, 60bc102 | met |
| Top whole sign-off run, mended design | `SIGNOFF PASS` (`SIGNOFF OPEN` with the listed `adc_gain` miss alone), plain bars | `SIGNOFF OPEN bittern_top: 29 passed; open: slack; not applicable: lock, frozen, rebuilt, faults`: `adc_gain` alone open; die area 11,930,669 um2 (at most 11,931,000), record against the rows of `runs/signoff.csv` (recorded from run S15's layout; wire length 3,762,291 um against 3,760,720, setup -2.7302 ns against -2.7286), DRC (1,426 s), LVS (1,274 s), equivalence, gate-level simulation, mutants 96.7% and 80%, clocks (worst slew 120.1 ps at the typical corner, at most 150), electrical, 673.0 mW, static drop 0.135% passed | S16 step 20, 60bc102 | open on `adc_gain` alone |
| Setup and hold, top, mended design | >= 0 ns | setup +0.051 ns slow with `adc_gain` aside (`u_cluster/g_unit[2].u_unit/u_divider/bits[4][1]` to `kept`, whose clock the fourth ECO round delays); hold +0.062 ns fast in both modes (`u_cluster/g_unit[0].u_unit/e_sum[32]` to `next_sum[13]`) | S16 step 20 | met |
| Flat timing, mended design | setup and hold >= 0, skew within a clock <= 0.6 ns, `clk_s` to divided clocks <= 0.5 ns, insertion <= 5.1 ns | `FLAT TIMING PASS`: setup +0.051 ns, hold +0.062 ns; skew within `clk_s` 0.558 ns slow (3.260 to 3.818 ns), 0.194 ns fast; `clk_s` to divided clocks 0.471 ns slow, 0.248 ns fast; insertion 4.009 ns | S16 step 21 | met |
| Strict antennas, mended design | ratio <= 200; up to 220 may stand, listed | `ANTENNA PASS`, 0 items over 220, 12 listed at 201.5 (two partition shapes whose gates are on the top, in each of four partitions) | S16 step 28 | met |
| Static IR drop, sum of the levels, mended design | 3% | 0.287% (`IR SUM PASS`: partition 0.153%, top 0.135%) | S16 step 22 | met |
| Setup and hold, partition, both modes, three corners | >= 0 ns | func setup +0.120 ns slow; hold +0.046 ns fast (shift), +0.048 ns fast (func) | S9 step 18 | met |
| Partition electrical rules | sign-off | 0 pins over; worst SRAM input slew 0.496 ns (at most 0.595), worst SRAM output load 51.0 fF (at most 64; S6 read 71.8 before the SRAM output buffers) | S9 step 18 | met |
| Partition whole sign-off run | `SIGNOFF PASS`, release bars | `SIGNOFF PASS bittern_part: 30 passed; not applicable: frozen, rebuilt, levels, faults` under `--release`, lock compared: gate-level simulation, routing, DRC (568 s), LVS (518 s), equivalence, crossings, static drop 0.1405%, 135.8 mW on the workload, lines 100% and branches 99.0%, die-area goal 2,365,606 um2 (at most 2,366,000) | S9 step 18 (10 min at 8 jobs) | met |
| Partition routing and DRC | sign-off | pass, 0 router violations | S9 step 18 | met |
| Partition mutants | 85% of the all draw, 70% of control, by the design's own bench at a release | 27 of 30 (90%) and 15 of 20 (75%) under the release bars; the three `all` survivors cannot show at the pins (`doc/verification.rst`) | S9 step 18 | met, release bar too |
| Setup and hold, top, both modes, three corners | >= 0 ns | func setup +0.092 ns slow (`u_cluster/g_unit[3].u_unit/a_seed[3]` to `b_sum[17]`); hold +0.060 ns fast in both modes | S9 step 20 | met |
| Top electrical rules, antennas | sign-off | pass, 0 pins over; worst load 263.4 fF (at most 300) | S9 step 20 | met |
| Antennas across the partition edges, strict deck on the top's GDS | ratio <= 200; up to 220 may stand, listed | `ANTENNA PASS`: 0 items over 220; 10 listed at 200.0 (two shapes inside each partition whose gates are on the top), 30 min; S4's top without the edge diodes had 48 items over 220 (`runs/antenna_s4_excerpt.txt`) | S9 step 28 | met, 10 listed |
| Static IR drop, top | <= 1.5% a rail | 0.158% VSS, 0.141% VDD at 669.7 mW, the partitions' 543.2 mW included | S9 step 20 | met |
| Top routing, DRC, LVS, gate-level simulation, RTL check | sign-off | pass (DRC 884 s, LVS 810 s at 8 jobs); DRC on the kit's main rules, without its extra rules (left out over 10,000 cells) and without density, the partition's inside taken from its own passing run | S9 step 20 | met |
| Top mutants | 85% of the all draw, 70% of control | 29 of 30 (96.7%) and 16 of 20 (80%) | S9 step 20 | met |
| Top whole sign-off run | `SIGNOFF PASS`, release bars | `SIGNOFF PASS bittern_top: 31 passed; not applicable: frozen, rebuilt, faults` under `--release`, lock compared, die-area goal 11,930,669 um2 (at most 11,931,000); worst clock slew at the typical corner 147.81 ps (at most 150); `SIGNOFF FAIL` (clocks, record) in S9's first pass | S9 step 20 (19 min at 8 jobs) | met |
| Top cell count | <= 42,000 | 39,503, buffers and ties aside | T8 synthesis, `t8_size` | met |
| Top structure, placement, grid, macros, equivalence, crossings, power, clocks, SDC, bench, coverage, levels | sign-off | pass | S9 step 20 | met |
| Skew within a clock, flat | <= 0.6 ns | clk_s 0.577 ns slow, 0.230 ns fast (0.670 ns slow in S9's first pass, with a chain buffer out of the partitions' branch); clk_h 0.320 ns slow; clk_q 0.294 ns slow | S9 step 21 (`build/flat_timing`) | met |
| Insertion delay from clk_s, flat | <= 5.1 ns | 4.033 ns slow, 1.766 ns fast (clk_q 3.721 ns slow) | S9 step 21 | met |
| Skew clk_s to divided clocks, flat | <= 0.5 ns | 0.438 ns slow (`clk_s` to `clk_q`, `u_reset_sync/stage2` to `u_cluster/trig_frame[21]` recovery), 0.27 ns fast; `clk_q` to `clk_s` 0.423 ns, `clk_h` to `clk_s` 0.405 ns slow (0.504 and 0.600 ns in S9's first pass) | S9 step 21 | met |
| Flat setup and hold | >= 0 ns | func setup +0.092 ns slow; hold +0.236 ns slow, +0.057 ns fast in both modes | S9 step 21 | met |
| Scan chains | every chain shifts, at most 1,500 flops | partition 6 chains of 1,459 and 1,460; top 24 partition chains, 6 of 1,326 and 1,327, and 91 on `pclk`; all flushed on the routed netlists | S9 steps 23 and 24 | met |
| Partition utilization | 52% at the outline | 52% outline | P10 | see `doc/plan.rst` |
| Channels between partitions | <= 40 um | 39.84 um | T8 | met |
| Block outline | about 2:1 | 4,818.72 x 2,475.90 um, 1.95:1 | T8 | met |
| Static IR drop, sum of the levels | 3% | partition 0.1405% and top 0.158%, 0.299% together (`scripts/ir_sum.py`, `IR SUM PASS`) | S9 step 22 | met |
| ADC port to trigger port | <= 20 crossings | 18 measured, 19 worst case by the specification | bench workload | met |
| Corrected times a channel | one every 4 clk_h | 4 clk_h | bench workload | met |
| Frames | one every clk_q | 1.0 a clk_q cycle | bench workload | met |
| Bench on RTL | every run passes | 15 of 15 items at the partition and 16 of 16 at the top (sign-off bench); 18 of 18 runs of `tb/run_bench.sh`, `table_reset` and `apb_presetn` included, and 4 of 4 with `DIVIDERS` = 4 | S16 steps 18 and 20, 60bc102 (and its step 30, the six extra runs); `tb/run_bench.sh` at 63c9444 | met |
| Size | about 82,000 placed cells | 4 partitions of 46,111 synthesized cells and a top of 43,578, far over | P10, T8 | over, see `doc/plan.rst` |

## Using the repository

You need the machine's tools on `PATH`: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` signs a
level off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make -j2 --output-sync=target ci` after checking the tools, so that the function checks run beside the partition's placement; 994 s (17 minutes), exit 0, in a fresh clone of e447c8e with an empty HOME (731 s at 600a5dc) |
| `make ci` | sign-off function checks (lock, design, bench, coverage, mutants), the partition through placement, `signoff run --early` on both levels, the floorplan check, the fill-lead check and the bench's extra runs (`EXTRA_RUNS`: `table_reset` with the SRAM watch, which binds into the design, and the four `baseline` runs and `apb_presetn`, which the sign-off bench's limit of twelve runs leaves out); 53 minutes on 4 cores beside other runs in the trial of 717d395 (`runs/ci_trial_717d395.txt`); CI passed in 1,766 s (29 minutes) on 2afe655, the partition's coverage included, above the 20 minutes aimed at |
| `make sim` | every bench run on the RTL with Verilator |
| `make vectors` | regenerates the bench vectors in `tests/cases` from the model |
| `make part-place`, `make top-place` | each level through placement (stages in `flow/flow.mk`: `-cts`, `-grt`, `-route`, `-final`, `-eco`, and `part-abstract` for the partition's views) |
| `make signoff` | both levels to GDS; the partition with two timing ECOs on sign-off's parasitics (the second takes balance buffers out in front of four `clk_h` gates, then repairs setup and hold), whose views, written from the second ECO's sign-off parasitics, the top's flow, its rounds and its whole run read; the top with five (`flow/flow.mk` `top-eco`, then `top-eco2` four times: shift hold at the fast corner in a session of its own, setup at the slow corner, clock fanout, antennas, the supply pins over the partitions; in the fourth round resizing only and one register's clock delay, in the fifth resizing only, two chain buffers out of the south strip's clock and two out of the partitions', an `sg13g2_dlygate4sd2_1`, an `sg13g2_buf_1` and an `sg13g2_buf_2` after the `clk_q` gate and a clock buffer in front of `u_fcmd/clear[2]`), each round from the last one's sign-off parasitics; then the partition's whole run, its GDS merged into the top's, the top's whole run; flat timing, the IR sum, the scan flush of both routed netlists, the other own checks, `make handoff`, the strict antenna check of the top's GDS and the known-risk reports (`make risks`). A failed check is noted in `build/signoff/misses.txt` and the run goes on, failing at the end. From step 01 the run took 3 h 31 min on S9's machine (S3's, 2.5 times slower, took 7 h 46 min; step times in `runs/s9_one_commit_signoff.rst`); on S16's, steps 01 to 20 took 4 h 17 min and steps 21 to 30 1 h 11 min (`runs/s16_clean_signoff.rst`), and it resumes from where it stopped: it goes in 29 steps, numbered 01 to 30 without 17, each leaving a stamp in `build/signoff/stamps` that holds the SHA-256 of every file the step reads, of its expanded command, of the tools' versions and of the core counts (`scripts/signoff_stamp.sh`). A later `make signoff` keeps every step whose inputs are unchanged and runs again, printing which input changed, any step whose inputs differ and every step that depends on it, so a run resumed from its stamps after a stop is a run at one set of inputs (`runs/signoff_stamps_check.txt`). The whole runs of both levels (steps 18 and 20) read their level's rows of the recorded figures `runs/signoff.csv` and every pending row, and judge the release bars (`SIGNOFF_BARS`, default `--release`; `SIGNOFF_BARS=` for the plain ones, or `PART_SIGNOFF_BARS` and `TOP_SIGNOFF_BARS` for one level; with the `adc_gain` miss listed, the top passes only the plain bars, as `SIGNOFF OPEN`, so runs S10 and S11 were `make signoff TOP_SIGNOFF_BARS=`); the parasitics steps read only their own check's inputs, so that newly recorded figures of the top rerun step 20 and the steps that read it (21, 22, 27, 29) and keep the flow, and those of the partition rerun steps 18 to 29. Each step's log line carries its start and end time, and `scripts/run_record.py` makes a record's tables from the build. `SIGNOFF_FROM=NAME` starts again from step NAME, and `make clean` clears every stamp. The partition's whole run (step 18) runs beside the top's rounds (steps 06 to 16, `make -j2` on the two groups); step 19, which merges the partition's GDS into the top's, waits for both, and after it the top's whole run with the checks that read it (20, 21, 22, 27, 29) runs beside the layout and RTL checks (28, 24, 23, 25, 26) and the bench's extra runs (30: `table_reset` with the SRAM watch, the four `baseline` runs and `apb_presetn`, `EXTRA_RUNS`). `make -n signoff` prints the steps. Runs P10, T8 and P11 built both levels by the same stages and targets, with the arguments that the Makefile gives them |
| `scripts/check_clock_spacing.sh` | clk_h and clk_q edge spacing through fast-command resets |
| `scripts/check_reset_x.sh` | four-state simulation, no unknown control output after reset |
| `scripts/check_fill_lead.sh` | the bench with a checker bound into every alignment queue: no fill after its release cycle, no fills in consecutive cycles |
| `scripts/flat_timing.sh` | flat timing of both levels' final netlists and SPEF, a session a corner and mode, and the inter-clock skew report |
| `python3 scripts/ir_sum.py` | the sum of the two levels' static IR drops from their sign-off reports |
| `python3 scripts/check_floorplan.py --level part` | placed design and flow settings against the floorplan and scan targets |
| `scripts/check_scan.sh part` (or `top`) | shifts a pattern through every scan chain, of the placed netlist or, with `--stage 6_final`, of the routed one |
| `make check-antenna` | the kit's antenna deck, made stricter at run time (a diffusion counts only where it joins below the layer judged), on the top's final GDS with the partitions merged; fails on a ratio over 220, lists those between 200 and 220 (`scripts/check_antenna.sh`) |
| `make risks` | timing reports of the known risks on the signed-off block: the ADC port budgets broken down, `clk_h` at the SRAM clock pins and dividers against their `clk_s` partners (limit 0.5 ns), and the partition's alignment loop (`scripts/risk_checks.sh`; step 29 of `make signoff`; the one-commit run S9 in `runs/risk_*_s9.txt` (adc_data setup +0.177 ns worst, SRAM pairs 0.348 ns and divider pairs 0.387 ns against 0.5, alignment loop +0.548 ns worst), run S4's in `runs/risk_*_s4.txt`; the ADC breakdown of run S16, the mended layout, in `runs/risk_adc_s16.txt` (adc_data setup +0.838 ns worst; SRAM pairs 0.418 ns and divider pairs 0.471 ns)) |
| `make checks` | the own checks above |
| `make handoff` | the hand-off views of the routed block in `build/handoff` (GDS, abstract LEF, Liberty of both corners, netlists and SPEF of both levels, SDC of both modes, the flat inter-clock skew report, the antenna areas on the LEF's signal pins, the views-against-flat check and the scan chains' description) with a `MANIFEST` of sources and checksums; fails on a missing source, a view without its port arcs, or a timing view of either level whose delay arcs do not fall from the slow corner to the fast (`scripts/view_corners.py`, `runs/view_corners_s9.txt`; `doc/integration.rst`). `scripts/handoff_test.sh` runs its checks on bad inputs |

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
