S9 make signoff at one commit
=============================

Run S9 is ``make signoff`` from step 01 in a fresh clone with an empty
``build`` folder, at 8 flow threads and ``signoff run -j 8`` (the defaults, as
in S3, S4, S6 and S8). The specification's folder is linked beside the clone,
so that the command's ``lock`` check compares in the whole runs. Its steps 01
to 17 have the same inputs as S8's (no file under ``rtl``, ``designs``,
``sdc``, ``flow`` or ``signoff`` changed between 82a7c4c and 245ece5), so at
the same thread counts it is expected to repeat S8's partition.

It ran in three passes in the same clone: the first from step 01 (3 h 31
min, two misses), the second after the fixes of those misses (58 min, every
level and own check passed), and the third after the final figures were
recorded in ``runs/signoff.csv`` (55 min, steps 18 to 29 again, every level
and own check passed). Its stamps match commit 9c5f3c6.

How it ran
----------

* 21:38 on 2026-12-23, at 245ece5: ``make signoff`` from an empty build
  folder.
* During step 01 the clone took 8039231. It runs the judged steps in two
  branches side by side after step 19 (the top's whole run with the checks
  that read it: 20, 21, 22, 27, 29; and the layout and RTL checks: 28, 24, 23,
  25, 26), makes a rerun of one of them clear only the stamps of the steps that
  read what it writes, and makes a level's rows of ``runs/signoff.csv`` the
  input of that level's whole run in place of the whole file. It changes no
  input of step 01, whose command and files are as they were, and each later
  step's stamp is computed when the step starts.

Each step's stamp holds the hash of every file it read; a step whose stamp
matches a commit's files is a step of a run at that commit.

Steps so far
------------

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 partition flow          22:24   routed with ``Number of violations = 0``;
                                   46 min (S8: 1 h 36 min: this machine runs
                                   the flow about twice as fast)
02 partition parasitics    22:25   stamp written
03 partition ECO           22:37   ``worst slack max -0.25``, ``worst slack min
                                   0.24`` on sign-off's extraction before the
                                   repair; the same 24 SRAM outputs buffered at
                                   the same loads (56.2 to 85.7 fF) as in S8:
                                   the partition repeats S8's
04 partition ECO           22:39   stamp written
parasitics
05 partition views         22:39   stamp written
17 partition second ECO    22:47   as in S8: 2 more SRAM outputs buffered, five
                                   balance buffers out after four ``clk_h``
                                   gates
18 partition whole run     22:58   ``SIGNOFF PASS bittern_part: 30 passed; not
                                   applicable: frozen, rebuilt, levels,
                                   faults``, 11 min; every figure as in S8's
                                   step 18 and as recorded in
                                   ``runs/signoff.csv`` from S8's build: setup
                                   +0.017336 ns (func, slow), hold +0.045245 ns
                                   (shift, fast), 135.79 mW, static drop
                                   0.1405%, 57,796 placed cells, die area
                                   2,365,606 um2 (goal at most 2,366,000)
06 top flow                23:25   global route ``worst slack max -0.17``,
                                   ``tns max -1.13``, as in S8; 45 min beside
                                   steps 17 and 18
07 top parasitics          23:27   stamp written
08 top ECO, round 1        23:41   ``worst slack max -0.83``, ``tns max
                                   -39.43`` on sign-off's extraction before the
                                   repair, as in S8; after it ``worst slack max
                                   0.09``, ``worst slack min 0.24``
09 parasitics              23:42   stamp written
10 top ECO, round 2        23:56   before ``-0.16``; ``1846 cells changed, 5106
                                   nets to route again``; after ``0.10``, as in
                                   S8
11 parasitics              23:57   stamp written
12 top ECO, round 3        00:07   before ``-0.04``; ``RSZ-0074`` on
                                   ``u_config/_1271_`` and the fallback to
                                   resizing, as in S8; after ``0.01``
13 parasitics              00:08   stamp written
14 top ECO, round 4        00:17   before ``-0.01``; ``11 cells changed, 36 nets
                                   to route again``; after ``0.09``, ``worst
                                   slack min 0.24``
15 parasitics              00:18   stamp written
16 top ECO, round 5        00:26   before ``0.08``; ``472 cells changed, 948
                                   nets to route again``; after ``0.09``
19 partition views, GDS    00:28   stamp written
20 top whole run           00:47   **miss**: ``SIGNOFF FAIL bittern_top (not
                                   signed off): 29 passed; failed: clocks,
                                   record``, 20 min: ``fail slew/func/
                                   typ_1p20V_25C: 153.45 ps (at most 150),
                                   u_fcmd/capture1[1]$_DFF_PN0_/CLK; 4 of 8049
                                   pins over`` (the same in ``shift``), and
                                   ``fail excepted_endpoints: 2324, recorded as
                                   2322``; DRC 915 s, LVS 844 s, mutants 29 of
                                   30 and 16 of 20, lock and goals passed
21 flat timing             00:55   **miss**: ``FLAT TIMING FAIL``: skew within
                                   ``clk_s`` 0.670 ns (at most 0.6) and from
                                   ``clk_s`` to the divided clocks 0.6 ns (at
                                   most 0.5) at the slow corner; setup +0.026
                                   ns, hold +0.057 ns (fast)
22 IR sum                  00:56   ``IR SUM PASS: 0.299 %``
28 strict antennas         00:59   ``ANTENNA PASS``: 0 items over 220, 10 listed
                                   at 200.0 (the two shapes of each partition
                                   seen in S6), 31 min
24 scan flush, top         01:01   ``SCAN FLUSH PASS``
27 hand-off views          01:06   ``HANDOFF PASS`` (antenna areas, views
                                   against flat, scan description)
29 known-risk reports      01:07   every report complete; SRAM pairs 0.348 ns
                                   and divider pairs 0.387 ns worst at the slow
                                   corner (limit 0.5)
23 scan flush, partition   01:08   ``SCAN FLUSH PASS``
25 reset X                 01:08   ``RESET X PASS``
26 fill lead               01:09   ``FILL LEAD PASS``
=========================  ======  ================================================

The first pass ended at 01:09 with ``make signoff: misses: bittern_top
sign-off, flat timing``, 3 h 31 min after its start.

The misses
----------

* Clock slew (class: electrical, on the clock). The four registers
  ``u_fcmd/capture1[1]`` to ``[3]`` and ``u_fcmd/clear[6]`` hang on the tree's
  leaf ``clkbuf_5_1_0_clk_q`` (``sg13g2_buf_16`` at x = 1,667 um, y = 2,453
  um), which reaches them at x = 328 to 560 um over 1.55 mm of wire
  (a read of ``eco5/6_final.odb``). The tree stage put the leaf buffer there;
  S4's tree did not pass these registers to a far leaf.
* Record (class: tool figures). ``excepted_endpoints`` is a count and must
  equal its recorded value; S4's rows held 2,322 and S9's top has 2,324. The
  top's rows were recorded from S9's build (``signoff run
  signoff/bittern_top.toml --only bench,size,placement,routing,power,slack,
  constrained,exceptions,goals --record -j 3``, in a second checkout whose
  build is S9's): cell area 1.0205e6 um2 (1.00974e6 before), wire length
  3.7438e6 um, 669.67 mW, setup +0.0919 ns, hold +0.0601 ns.
* Flat skew (class: skew). At the slow corner the partitions' ``clk_s``
  arrived first (mean 3.316 to 3.360 ns, earliest ``u_part0`` at 3.170) and
  the south strip last (``u_adc_if`` at 3.840 ns). The fifth round had taken
  one chain buffer out of the partitions' branch, a fix made for S3, in which
  the partitions came 0.1 ns late; here they come early, so that buffer's
  removal worked against the skew. The worst pairs across clocks were
  ``clk_h`` in ``u_part1/u_results`` to ``clk_s`` in
  ``u_cluster/g_unit[2].u_capture`` (0.600 ns) and ``clk_q`` in
  ``u_fcmd/clear[2]`` to ``u_cluster/g_unit[2].u_unit/kept`` (0.504 ns),
  whose clock carries the fourth round's delay.

Timing sessions on S9's final netlists and sign-off parasitics at the slow
corner, with arc delays set in place of the changes (a probe, not
committed): the partitions' chain buffer put back read 0.576 ns within
``clk_s`` and 0.505 ns from ``clk_h`` to ``clk_s``; with a buffer's delay
added in front of the five ``u_fcmd`` registers as well, ``clk_q`` to
``clk_s`` read 0.424 ns, skew within ``clk_q`` 0.216 ns, and setup and hold
stayed at +0.026 ns (slow) and +0.057 ns (fast). 040412c makes those two
changes in the fifth round (``TOP_ECO5_ARGS``, whose comment gives the
figures), and records the top's rows. The ``clk_h`` to ``clk_s`` pair stays
0.005 ns over by that probe: its launch lies in the partition's ``g_gate[12]``
branch and its capture in the north branch, which has no chain buffer to
take out.

Second pass
-----------

``make signoff`` again in the same clone at 040412c, from 01:19: steps 01 to
15, 17 and 18 kept by their hashes, step 16 run again (``(command)``
changed). During step 16, timing sessions on the first pass's final netlists
showed the ``clk_h`` to ``clk_s`` pair still 0.005 ns over, and that
leaving ``g_gate[12]``'s balance buffer in the partition's second ECO brings
it to 0.412 ns (1a75f57, whose ``Makefile`` comment gives the figures). The
run was stopped at 01:25 and started again on 1a75f57 (a watcher meant to wait
for step 16's end matched the echoed command text instead, so step 16 was cut
6 min in and ran again from its start). From 01:25: steps 01 to 15 kept,
16 and 17 run side by side, then 18 and 19, then the top's whole run with the
checks that read it beside the layout and RTL checks.

The second pass ended at 02:23 with ``make signoff: every level and own
check passed`` (exit 0), 58 min after it started; the whole of S9 took 3 h 31
min for its first pass and 58 min for its second.

At one commit, after the second pass
------------------------------------

After the second pass, every step's stamp matched the inputs of 1a75f57: ``make signoff`` in the same
clone at bf5acd6 (a change of ``doc/plan.rst`` only) printed ``kept, its
inputs unchanged`` for all 29 steps and ``make signoff: every level and own
check passed`` in 31 s (exit 0). The hand-off manifest names 1a75f57 with no
tracked file changed. Steps 01 to 15 were made by the first pass; their
stamps hold the same hashes at 1a75f57, so they are steps of a run at that
commit.

Both whole runs judged the release bars (``signoff run --release``):

* step 18: ``SIGNOFF PASS bittern_part: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``; setup +0.120 ns (func, slow), hold +0.046 ns
  (shift, fast); 135.79 mW; static drop 0.1405%; 57,797 placed cells; die
  area 2,365,606 um2 (goal at most 2,366,000); DRC 568 s, LVS 518 s;
  mutants 27 of 30 and 15 of 20; lines 100%, branches 99.0%;
* step 20: ``SIGNOFF PASS bittern_top: 31 passed; not applicable: frozen,
  rebuilt, faults``; setup +0.092 ns (func, slow), hold +0.060 ns (fast);
  669.69 mW (the partitions' 543.2 mW included); static drop 0.158%; 53,923
  placed cells; die area 11,930,669 um2 (goal at most 11,931,000); worst
  clock slew at the typical corner 147.81 ps (at most 150) at
  ``u_fcmd/capture2[1]``; DRC 884 s, LVS 810 s; mutants 29 of 30 and 16 of
  20; lines 99.8%, branches 99.3%.

Weaknesses seen in this run, listed:

* The clock slew at the ``fcmd`` registers passes by 2.2 ps: ``capture2[1]``
  hangs on the same far leaf as the four registers that now have their own
  buffers. The cause is the tree stage's leaf placement (``doc/plan.rst``).
* Until the third pass, the recorded rows in ``runs/signoff.csv`` came from
  this run's first pass (the top's) and from S8 (the partition's), all
  within the record check's 2% of the period of the final figures. The third
  pass below records the final figures and judges them.
* The partitions' clock branch moved by about 0.2 ns between S3 and S9 at
  the top, for a cause not traced (``doc/plan.rst``).

Third pass: the recorded figures
--------------------------------

``signoff run --only bench,size,placement,routing,power,slack,constrained,
exceptions,goals --record -j 3`` on S9's final build (second checkouts whose
``build`` is S9's) wrote these rows that differ from those committed before:
top cell area 1.02058e6 (1.02053e6), hold +0.059965 (+0.060054), 669.686 mW
(669.666), setup +0.091924 (+0.091925), wire length 3.74397e6 (3.74383e6);
partition cell area 1.08972e6 (1.08971e6), hold +0.046328 (+0.045245),
135.794 mW (135.792), setup +0.120267 (+0.017336). Every other row is the
same. 9c5f3c6 commits them, and 97020f2 before it adds the hand-off's check
of the timing views' corner order (``scripts/view_corners.py``, read by step
27).

``make signoff`` again in the same clone at 9c5f3c6, from 03:13 on
2026-12-24: steps 01 to 17 kept by their hashes; step 18 ran again, naming
``(recorded-rows:bittern_part)`` as the changed input, and so did every step
after it (each ``has no stamp`` once step 18 had cleared the later
stamps); step 20's recorded rows had changed as well. The third pass ended at 04:08 with ``make signoff: every level and own
check passed`` (exit 0), 55 min after it started:

* step 18: ``SIGNOFF PASS bittern_part: 30 passed; not applicable: frozen,
  rebuilt, levels, faults`` under ``--release``, with the record check
  comparing the newly recorded rows;
* step 20: ``SIGNOFF PASS bittern_top: 31 passed; not applicable: frozen,
  rebuilt, faults`` under ``--release``;
* steps 21 to 29 passed with the same figures as the second pass: flat
  timing (``FLAT TIMING PASS``, every line equal), the IR sum, the strict
  antenna check (10 items listed at 200.0, 0 over 220; 32 min 50 s), scan
  flush of both levels, reset X, fill lead, the known-risk reports and the
  hand-off, whose new corner-order check passed on the partition's views
  (largest fast-to-slow entry ratio 0.469 for the first ECO's views, 0.465
  for the second's) and on the top's (0.544), against the bound of 0.8
  (``runs/view_corners_s9.txt``).

Every step's stamp now matches the inputs of 9c5f3c6, and the hand-off
manifest names 9c5f3c6 with no tracked file changed. The tables below are
those of the build after the third pass: steps 01 to 17 from the first two
passes, 18 to 29 from the third.

.. generated by scripts/run_record.py from the build folder of the clone that made the run

Steps
-----

======================  ===========  ===========  ======  ======
Step                    Started      Ended        Wall    Result
======================  ===========  ===========  ======  ======
01_part_flow            12-23 21:38  12-23 22:24  46 min  pass
02_part_parasitics      12-23 22:24  12-23 22:25  2 min   pass
03_part_eco             12-23 22:25  12-23 22:37  12 min  pass
04_part_eco_parasitics  12-23 22:37  12-23 22:39  1 min   pass
05_part_views           12-23 22:39  12-23 22:39  1 min   pass
06_top_flow             12-23 22:39  12-23 23:25  46 min  pass
07_top_parasitics       12-23 23:25  12-23 23:27  1 min   pass
08_top_eco              12-23 23:27  12-23 23:41  14 min  pass
09_top_eco_parasitics   12-23 23:41  12-23 23:42  1 min   pass
10_top_eco2             12-23 23:42  12-23 23:56  14 min  pass
11_top_eco2_parasitics  12-23 23:56  12-23 23:57  1 min   pass
12_top_eco3             12-23 23:57  12-24 00:07  9 min   pass
13_top_eco3_parasitics  12-24 00:07  12-24 00:08  2 min   pass
14_top_eco4             12-24 00:08  12-24 00:17  9 min   pass
15_top_eco4_parasitics  12-24 00:17  12-24 00:18  1 min   pass
16_top_eco5             12-24 01:25  12-24 01:35  10 min  pass
17_part_eco2            12-24 01:25  12-24 01:33  8 min   pass
18_part_signoff         12-24 03:13  12-24 03:25  11 min  pass
19_part_views           12-24 03:25  12-24 03:26  1 min   pass
20_top_signoff          12-24 03:26  12-24 03:48  21 min  pass
21_flat_timing          12-24 03:48  12-24 03:56  9 min   pass
22_ir_sum               12-24 03:56  12-24 03:56  0 min   pass
23_scan_part            12-24 04:07  12-24 04:08  1 min   pass
24_scan_top             12-24 03:59  12-24 04:07  7 min   pass
25_reset_x              12-24 04:08  12-24 04:08  0 min   pass
26_fill_lead            12-24 04:08  12-24 04:08  0 min   pass
27_handoff              12-24 03:56  12-24 04:03  6 min   pass
28_antenna              12-24 03:26  12-24 03:59  33 min  pass
29_risks                12-24 04:03  12-24 04:07  4 min   pass
======================  ===========  ===========  ======  ======

Verdicts and goals
------------------

- ``bittern_part``: PASS (release bars); checks 4 n/a, 30 pass
  - goal ``die_area_um2``: pass, 2.3656e+06 (at most 2.366e+06)
  - lock: pass
- ``bittern_top``: PASS (release bars); checks 3 n/a, 31 pass
  - goal ``channel_interval``: pass, 32 (at most 32)
  - goal ``bench_frames_per_clk_q``: pass, 1 (at least 1)
  - goal ``bench_latency_crossings``: pass, 18 (at most 20)
  - goal ``die_area_um2``: pass, 1.1931e+07 (at most 1.1931e+07)
  - lock: pass

Worst setup and hold paths
--------------------------

From each level's whole run (``report.json``, check ``slack``), in ns.

============  =====  ======  =====  ========  ======================================================  ===========================================================
Level         Mode   Corner  Kind   Slack     From                                                    To
============  =====  ======  =====  ========  ======================================================  ===========================================================
bittern_part  func   slow    setup  0.12027   ``u_results/stage_valid[7]$_DFF_PN0_/Q``                ``u_results/res_energy[119]$_DFFE_PN0P_/D``
bittern_part  func   slow    hold   0.23637   ``g_queue[7].u_queue/entry_energy[0]$_DFFE_PN0P_/Q``    ``g_queue[7].u_queue/entry_energy[85]$_DFFE_PN0P_/SCD``
bittern_part  func   typ     setup  1.7337    ``cfg_clear``                                           ``clear_channel[6]$_DFF_PN0_/D``
bittern_part  func   typ     hold   0.1228    ``sample_data[25]``                                     ``sample_q[95]$_DFF_PN0_/D``
bittern_part  func   fast    setup  2.1473    ``cfg_clear``                                           ``clear_channel[6]$_DFF_PN0_/D``
bittern_part  func   fast    hold   0.048308  ``sample_data[25]``                                     ``sample_q[95]$_DFF_PN0_/D``
bittern_part  shift  slow    setup  16.946    ``cfg_clear``                                           ``clear_pair[2]$_DFF_PN0_/D``
bittern_part  shift  slow    hold   0.23644   ``g_queue[7].u_queue/entry_energy[0]$_DFFE_PN0P_/Q``    ``g_queue[7].u_queue/entry_energy[85]$_DFFE_PN0P_/SCD``
bittern_part  shift  typ     setup  17.713    ``cfg_clear``                                           ``clear_channel[6]$_DFF_PN0_/D``
bittern_part  shift  typ     hold   0.12334   ``sample_data[25]``                                     ``sample_q[95]$_DFF_PN0_/D``
bittern_part  shift  fast    setup  18.129    ``cfg_clear``                                           ``clear_channel[6]$_DFF_PN0_/D``
bittern_part  shift  fast    hold   0.046328  ``sample_data[25]``                                     ``sample_q[95]$_DFF_PN0_/D``
bittern_top   func   slow    setup  0.091924  ``u_cluster/g_unit[3].u_unit/a_seed[3]$_DFF_PN0_/Q``    ``u_cluster/g_unit[3].u_unit/b_sum[17]$_DFF_PN0_/D``
bittern_top   func   slow    hold   0.24431   ``u_cluster/g_unit[1].u_unit/mantissa[8]$_DFF_PN0_/Q``  ``u_cluster/g_unit[1].u_unit/exponent[0]$_DFF_PN0_/SCD``
bittern_top   func   typ     setup  0.81905   ``adc_data[235]``                                       ``u_adc_if/g_channel[16].u_channel/sample[11]$_DFF_PN0_/D``
bittern_top   func   typ     hold   0.12977   ``u_cluster/token_slot[20]$_DFF_PN0_/Q``                ``u_cluster/token_slot[18]$_DFF_PN0_/D``
bittern_top   func   fast    setup  1.1713    ``adc_data[235]``                                       ``u_adc_if/g_channel[16].u_channel/sample[11]$_DFF_PN0_/D``
bittern_top   func   fast    hold   0.059965  ``u_cluster/token_slot[20]$_DFF_PN0_/Q``                ``u_cluster/token_slot[18]$_DFF_PN0_/D``
bittern_top   shift  slow    setup  13.876    ``rst_n``                                               ``u_part0/rst_n``
bittern_top   shift  slow    hold   0.24433   ``u_cluster/g_unit[1].u_unit/mantissa[8]$_DFF_PN0_/Q``  ``u_cluster/g_unit[1].u_unit/exponent[0]$_DFF_PN0_/SCD``
bittern_top   shift  typ     setup  15.815    ``rst_n``                                               ``u_part0/rst_n``
bittern_top   shift  typ     hold   0.12973   ``u_cluster/token_slot[20]$_DFF_PN0_/Q``                ``u_cluster/token_slot[18]$_DFF_PN0_/D``
bittern_top   shift  fast    setup  16.88     ``fcmd[1]``                                             ``u_fcmd/clear[3]$_DFF_PN0_/D``
bittern_top   shift  fast    hold   0.059968  ``u_cluster/token_slot[20]$_DFF_PN0_/Q``                ``u_cluster/token_slot[18]$_DFF_PN0_/D``
============  =====  ======  =====  ========  ======================================================  ===========================================================

Flat timing
-----------

``build/flat_timing/summary.rpt``::

  RESULT slow_1p08V_125C  func  setup slack                            0.092 ns  limit >=  0.000  PASS
  RESULT slow_1p08V_125C  func  hold slack                             0.236 ns  limit >=  0.000  PASS
  RESULT slow_1p08V_125C  func  skew within clk_s                      0.577 ns  limit <=  0.600  PASS
  RESULT slow_1p08V_125C  func  skew within clk_h                      0.320 ns  limit <=  0.600  PASS
  RESULT slow_1p08V_125C  func  skew within clk_q                      0.294 ns  limit <=  0.600  PASS
  RESULT slow_1p08V_125C  func  skew within pclk                       0.024 ns  limit <=  0.600  PASS
  RESULT slow_1p08V_125C  func  insertion delay clk_s                  4.033 ns  limit <=  5.100  PASS
  RESULT slow_1p08V_125C  func  insertion delay clk_h                  3.785 ns  limit <=  5.100  PASS
  RESULT slow_1p08V_125C  func  insertion delay clk_q                  3.721 ns  limit <=  5.100  PASS
  RESULT slow_1p08V_125C  func  insertion delay pclk                   0.467 ns  limit <=  5.100  PASS
  RESULT slow_1p08V_125C  func  skew clk_s to divided clocks           0.438 ns  limit <=  0.500  PASS
  RESULT slow_1p08V_125C  shift setup slack                           10.202 ns  limit >=  0.000  PASS
  RESULT slow_1p08V_125C  shift hold slack                             0.236 ns  limit >=  0.000  PASS
  RESULT fast_1p32V_m40C  func  setup slack                            1.161 ns  limit >=  0.000  PASS
  RESULT fast_1p32V_m40C  func  hold slack                             0.057 ns  limit >=  0.000  PASS
  RESULT fast_1p32V_m40C  func  skew within clk_s                      0.230 ns  limit <=  0.600  PASS
  RESULT fast_1p32V_m40C  func  skew within clk_h                      0.150 ns  limit <=  0.600  PASS
  RESULT fast_1p32V_m40C  func  skew within clk_q                      0.151 ns  limit <=  0.600  PASS
  RESULT fast_1p32V_m40C  func  skew within pclk                       0.028 ns  limit <=  0.600  PASS
  RESULT fast_1p32V_m40C  func  insertion delay clk_s                  1.766 ns  limit <=  5.100  PASS
  RESULT fast_1p32V_m40C  func  insertion delay clk_h                  1.678 ns  limit <=  5.100  PASS
  RESULT fast_1p32V_m40C  func  insertion delay clk_q                  1.595 ns  limit <=  5.100  PASS
  RESULT fast_1p32V_m40C  func  insertion delay pclk                   0.212 ns  limit <=  5.100  PASS
  RESULT fast_1p32V_m40C  func  skew clk_s to divided clocks            0.27 ns  limit <=  0.500  PASS
  RESULT fast_1p32V_m40C  shift setup slack                           15.448 ns  limit >=  0.000  PASS
  RESULT fast_1p32V_m40C  shift hold slack                             0.057 ns  limit >=  0.000  PASS
  FLAT TIMING PASS

Strict antenna check
--------------------

``build/antenna/summary.txt``::

  Antenna check of bittern_top in CLONE/build/flow/results/ihp-sg13g2/bittern_top/eco5/6_final.gds
  Deck: strict (CLONE/build/antenna/strict.drc), 4 threads
  Command: klayout -b -r CLONE/build/antenna/strict.drc -rd input=CLONE/build/flow/results/ihp-sg13g2/bittern_top/eco5/6_final.gds -rd topcell=bittern_top -rd report=CLONE/build/antenna/antenna.lyrdb -rd threads=4
  Run time: 32 min 50 s, peak memory 5.2 GiB
  Rules checked: 31, with violations: 5, items: 10
    Ant.b_Metal3            2   limit 200.0
    Ant.b_Metal4            2   limit 200.0
    Ant.b_Metal5            2   limit 200.0
    Ant.b_TopMetal1         2   limit 200.0
    Ant.b_TopMetal2         2   limit 200.0
  Shapes with violations: 2 (one line each; cumulative rules give the ratio at the lowest and the highest layer flagged)
    ALLOW Ant.b Metal3..TopMetal2 ratio 200.0..200.0; shape of 0.130 um2 at (838.250,348.480)-(838.380,349.480) in bittern_part
          in u_part0 (r0 *1 10.08,98.28): gate at (848.330,446.760) on the top
          in u_part1 (r0 *1 1219.68,98.28): gate at (2057.930,446.760) on the top
          in u_part2 (r0 *1 2429.28,98.28): gate at (3267.530,446.760) on the top
          in u_part3 (r0 *1 3638.88,98.28): gate at (4477.130,446.760) on the top
    ALLOW Ant.b Metal3..TopMetal2 ratio 200.0..200.0; shape of 0.096 um2 at (838.510,350.210)-(838.640,350.950) in bittern_part
          in u_part0 (r0 *1 10.08,98.28): gate at (848.590,448.490) on the top
          in u_part1 (r0 *1 1219.68,98.28): gate at (2058.190,448.490) on the top
          in u_part2 (r0 *1 2429.28,98.28): gate at (3267.790,448.490) on the top
          in u_part3 (r0 *1 3638.88,98.28): gate at (4477.390,448.490) on the top
  Items over the allowance: 0; within it (listed only): 10
  ANTENNA PASS

Hand-off
--------

``build/handoff/MANIFEST``, its header and file count::

  # hand-off of bittern_top
  # commit: 9c5f3c678b9161f5f1ac6e5fa2b63f485d8085eb, 0 tracked files differ from it
  # run: make signoff in CLONE/build, step 01 stamped 2026-12-23 22:24:01 UTC
  # written: 2026-12-24 03:56:50 UTC
  # build: 9c5f3c6, build/flow/results/ihp-sg13g2/bittern_top/eco5/6_final.odb
  # lines below: SHA-256, file in this folder, its sources
  (21 files; CLONE stands for the clone's folder)
