Run S13: the layout of every mend since release 1.0
===================================================

Run S13 is ``make signoff TOP_SIGNOFF_BARS=`` in run S12's clone
(``/var/cache`` on the build machine), at 8 flow threads and ``signoff run
-j 8``. Its RTL is that of 63c9444: the forced baseline load, the table
registers without reset, the release latency of 53 with ``DIVIDERS`` = 4, and
the APB slave's start gated by its bus reset. Its constraints count the ADC
budgets from the ``clk_s`` pin.

Pass 1, at 63c9444
------------------

Started at 02:06 on 2026-12-25.

* Steps 01 to 05 and 17, the partition's flow, were kept from run S12
  (e41953a). 63c9444 narrows those steps' inputs to the RTL files that
  ``designs/bittern_part.json`` lists, and under the narrowed inputs S12's
  stamps differed only by the top's RTL files, which the new list leaves out
  (``s13_kept_steps.txt``). The stamps were written again under the new list.
* Step 18, the partition's whole run under ``--release``, ran again, since
  the bench and the top's RTL are among its inputs: ``SIGNOFF PASS
  bittern_part: 29 passed; not applicable: lock, frozen, rebuilt, levels,
  faults`` (02:06 to 02:18).
* Steps 06 to 16, the top's flow and its five ECO rounds, ran from 02:06 to
  04:37, step 19 to 04:38.
* Step 20, the top's whole run, read two misses besides the listed
  ``adc_gain`` one, and was stopped at 04:58 during its mutant draws, before
  its verdict; steps 21 to 30 did not end.

.. code-block:: text

   FAIL  slack        38 of 42 items passed, 159 s
           fail setup/func/slow_1p08V_125C: -0.11113 ns (at least 0), u_cluster/g_unit[2].u_unit/u_divider/bits[4][1]$_SDFF_PN1_/Q to u_cluster/g_unit[2].u_unit/kept$_DFF_PN0_/D; 1 of 16944 endpoints miss, by 0.1111 ns in all
           fail output_setup/func/slow_1p08V_125C: -2.8279 ns (at least 0), u_adc_if/g_channel[31].u_channel/adc_gain$_DFF_PN0_/Q to adc_gain[31]; 32 of 210 endpoints miss, by 86.46 ns in all [open: ...]
           fail output_setup/func/typ_1p20V_25C: -1.073 ns (at least 0), ... adc_gain[31]; 32 of 210 endpoints miss, by 32.04 ns in all [open: ...]
           fail output_setup/func/fast_1p32V_m40C: -0.12137 ns (at least 0), ... adc_gain[31]; 32 of 210 endpoints miss, by 2.558 ns in all [open: ...]
   FAIL  clocks       17 of 19 items passed, 341 s
           fail slew/func/typ_1p20V_25C: 185.55 ps (at most 150), u_fcmd/clear[0]$_DFF_PN0_/CLK; 1 of 8049 pins over
           fail slew/shift/typ_1p20V_25C: 185.55 ps (at most 150), u_fcmd/clear[0]$_DFF_PN0_/CLK; 1 of 8049 pins over

Every other check that ended passed: design, size, bench, structure,
crossings, antenna, placement, equivalence, parasitics, electrical, corners,
grid, macros, gate-level simulation, coverage, power, exceptions,
constrained, sdc, ir, routing, rtl, LVS (874 s) and DRC (944 s). The
``adc_data`` input budgets from the pin were met at every corner (the slack
items other than the four above passed).

Causes, read from a timing session on the final layout with sign-off's
parasitics, one corner a session (the same -0.111 ns as sign-off), and the
fixes in a27fef5:

* Setup into ``g_unit[2].u_unit/kept``. The launch register's clock comes
  from a north-band leaf 0.34 ns after kept's, and the path holds an
  ``sg13g2_xnor2_1`` driving 48 fF at 0.64 ns of slew, which the fourth and
  fifth rounds, resizing only, cannot mend (eco4 read -0.107 ns). Kept
  already carried the fourth round's ``sg13g2_buf_2`` clock delay (0.105 ns).
  With 0.770 ns of setup on every path it launches (slow) and 0.234 ns of hold
  at D and 0.138 ns at its scan input (fast, both modes), the fourth round now
  puts an ``sg13g2_dlygate4sd2_1`` there, about 0.18 ns later at the slow
  corner and 0.08 ns at the fast.
* Clock slew at ``u_fcmd/clear[0]``. The leaf ``clkbuf_5_2_0_clk_q`` stands
  at x = 1,696 um and drove clear[0] at x = 478 um over 1.2 mm beside
  clear[6]'s delay buffer. The fifth round gives clear[0] an ``sg13g2_buf_2``
  beside its clock pin, as it does four other ``u_fcmd`` registers (0.408 ns
  of hold at D, 1.311 ns at the scan input, 2.3 ns of setup on what it
  launches).
* The ``adc_gain`` row of ``signoff/pending`` quotes S13's figures: clock at
  the gain register 4.06 ns after the pin, output at 4.75 ns, against 1.92 ns.

Pass 2, at a27fef5
------------------

Started at 04:58 from the stamps: steps 01 to 13 and 17 kept, step 14 (the
fourth round) and every step after it ran again, and step 18 too, since the
pending rows are among its inputs.

.. code-block:: text

   SIGNOFF PASS bittern_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  slack        39 of 42 items passed, 162 s
           fail output_setup/func/slow_1p08V_125C: -2.8279 ns (at least 0), u_adc_if/g_channel[31].u_channel/adc_gain$_DFF_PN0_/Q to adc_gain[31]; 32 of 210 endpoints miss, by 86.46 ns in all [open: ...]
           fail output_setup/func/typ_1p20V_25C: -1.073 ns (at least 0), ... [open: ...]
           fail output_setup/func/fast_1p32V_m40C: -0.12137 ns (at least 0), ... [open: ...]
   PASS  clocks       19 of 19 items passed, 363 s
   PASS  lvs          10 of 10 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1391 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.1949e+07 (at most 1.1931e+07)
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 1.0518e+06, recorded as 1.0206e+06 (within 2.04e+04)
           fail setup_slack_ns: -2.8279, recorded as 0.091924 (within 0.12)
   SIGNOFF FAIL bittern_top (not signed off): 27 passed; failed: goals, record; open: slack; not applicable: lock, frozen, rebuilt, faults

The partition's whole run (step 18, 04:58 to 05:09) passed again with the
figures of S12's layout: setup +0.106 ns, hold +0.039 ns, mutants 90% and
75%, die area 2,365,606 um2. The top's whole run (step 20, 05:28 to 05:51):

* Both misses of pass 1 are mended: setup +0.041 ns at the slow corner with
  ``adc_gain`` aside (``u_cluster/frame_hold[10]`` to ``trig_frame[10]``),
  hold +0.058 ns at the fast corner (shift and func, ``u_config`` to
  ``u_part0``), worst clock slew 101.7 ps.
* ``adc_gain``: -2.83 ns slow, -1.07 ns typical, -0.12 ns fast, listed.
* Die-area goal: 11,948,884 um2 (4,818.72 x 2,479.68 um) against at most
  11,931,000. The outline script sizes the north band from the top's cells,
  and their 688,412 um2 (besides the ADC interface) gave it one row more than
  the frozen outline, 347.76 um against 343.98. 4fd53dd holds the band at
  343.98 um (``TOP_BAND_HEIGHT_MAX``); a floorplan of the top at 4fd53dd gave
  a core of 4,798.56 x 2,453.22 um, the frozen die of 4,818.72 x 2,475.90 um.
  Run S14 laid it out from step 06 in this clone and stopped at 06:25 in
  the clock-tree stage: ``flow/top/cts_balance.tcl`` wanted the ``clk_q``
  gate's tap at 1.253 ns, since the ``clk_q`` tree under the gate came out
  at 1.814 ns (1.673 ns here), and found no north-band tree net within
  1,000 um arriving by then (this run tapped one at 1.407 ns). 9cbe22a
  taps the earliest such net instead and prints how late it is; run S15
  started with it from step 06 at 07:21.
* Record: the top's rows of ``runs/signoff.csv`` were S9's. They were
  recorded from this layout in a second checkout of a27fef5 whose build was
  this run's (``signoff run signoff/bittern_top.toml --only
  bench,size,placement,routing,power,slack,constrained,exceptions,goals
  --record -j 3``), 2531abf.
* Every other check passed: mutants 96.7% and 80%, lines 99.8%, branches
  99.3%, static drop 0.164%, 673.0 mW on the workload, 0 DRC and router
  violations, LVS, equivalence, gate-level simulation, crossings.

The own checks that read the whole runs:

* Flat timing (step 21): ``FLAT TIMING FAIL`` on one figure, the skew from
  ``clk_q`` to ``clk_s`` at the slow corner, 0.814 ns against 0.5, for the
  pair ``u_fcmd/clear[2]`` to ``u_cluster/g_unit[2].u_unit/kept`` (a hold
  path). Kept's clock carries the fourth round's delay, which a27fef5 made
  0.18 ns longer at that corner to mend its setup. Every other flat figure
  passed: setup +0.041 ns with ``adc_gain`` aside, hold +0.062 ns fast, skew
  within ``clk_s`` 0.498 ns, ``clk_h`` 0.361 ns, ``clk_q`` 0.266 ns (slow),
  insertion delay 4.092 ns (``clk_s``, slow), ``clk_s`` to the divided clocks
  0.418 ns at the fast corner.
* IR sum (step 22): ``IR SUM PASS: 0.317 %``.
* Strict antennas on the top's GDS (step 28, 34 min): ``ANTENNA PASS``, no
  item over 220, 12 listed at a ratio of 201.5 (two shapes inside each
  partition whose gates are on the top).
* Scan flush (steps 23 and 24), reset X (25), fill lead (26), hand-off
  (27, ``HANDOFF PASS``, view corners and views against flat timing passed)
  and the bench's extra runs (30, 6 runs, 0 failed, ``apb_presetn``
  included) passed.
* Known-risk reports (step 29): ``risk_checks: a report is incomplete``.
  ``risk_adc`` stopped on ``adc_gain[0]``, since with the budgets counted
  from the pin a port's side of the path has a clock network delay and no
  clock pins, which the script did not read. The script reads that line now
  (8506a9b); run again in a second checkout whose build was
  this run's, it completed: ``adc_data`` setup +1.067 ns at the slow corner
  (``adc_data[312]``), hold +0.444 ns slow (``adc_data[227]``) and +0.713 ns
  fast (``adc_data[70]``); ``adc_gain`` -2.828 ns (``adc_gain[31]``, listed);
  SRAM pairs 0.416 ns and divider pairs 0.469 ns against 0.5; the alignment
  loop complete (``risk_adc_s13.txt``). Step 29 of a ``make signoff`` has not
  yet run with the mended script.
