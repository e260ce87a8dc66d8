Run S15: the top laid out with the frozen north band
=====================================================

Run S15 is ``make signoff TOP_SIGNOFF_BARS=`` in run S12's clone
(``/var/cache`` on the build machine), at 8 flow threads and ``signoff run
-j 8``, on the RTL and constraints of run S13 (every mend since release 1.0)
with the north band held at the frozen height (4fd53dd) and the clock-tree
stage's tap fallback (9cbe22a). The partition's steps 01 to 05, 17 and 18 are
run S13's, kept by their stamps.

Pass 1, at 9cbe22a
------------------

* Step 06 started at 07:21 on 2026-12-25 on run S14's placement, whose
  inputs are the same. ``flow/top/cts_balance.tcl`` tapped the ``clk_q``
  gate from ``clk_s_north_regs`` at 1.260 ns, 0.007 ns after the 1.253 ns it
  wanted. The session ended during detailed routing; the run was started again
  at 08:31 from the saved global route, and step 06 ended at 09:05 with no
  routing violation.
* Steps 07 to 16, the five ECO rounds with run S13's settings, ran from 09:05
  to 10:05, step 19 to 10:07.
* Step 20, the top's whole run with the plain bars, 10:07 to 10:28:

.. code-block:: text

   FAIL  slack        38 of 42 items passed, 170 s
           fail setup/func/slow_1p08V_125C: -0.011667 ns (at least 0), u_cluster/g_unit[2].u_unit/u_divider/bits[4][1]$_SDFF_PN1_/Q to u_cluster/g_unit[2].u_unit/kept$_DFF_PN0_/D; 1 of 16943 endpoints miss
           fail output_setup/func/slow_1p08V_125C: -2.8415 ns (at least 0), ... adc_gain[31]; 32 of 210 endpoints miss [open: ...]
           fail output_setup/func/typ_1p20V_25C: -1.0799 ns (at least 0), ... adc_gain[31] [open: ...]
           fail output_setup/func/fast_1p32V_m40C: -0.1297 ns (at least 0), ... adc_gain[0] [open: ...]
   FAIL  clocks       17 of 19 items passed, 426 s
           fail slew/func/typ_1p20V_25C: 279.72 ps (at most 150), u_fcmd/capture1[0]$_DFF_PN0_/CLK; 5 of 8049 pins over
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 2322, recorded as 2324 (within 0.02)
   SIGNOFF FAIL bittern_top (not signed off): 27 passed; failed: slack, clocks, record

  The die-area goal passed: 11,930,669 um2 (4,818.72 x 2,475.90 um, at most
  11,931,000). DRC, LVS, equivalence, gate-level simulation, mutants (96.7%
  and 80%), electrical, IR and routing passed.
* Step 21, flat timing, failed three limits at the slow corner: setup -0.012
  ns (kept, as above), skew within ``clk_s`` 0.610 ns (limit 0.6), and
  ``clk_s`` to the divided clocks 0.683 ns (limit 0.5, ``u_fcmd/clear[2]`` to
  kept). Steps 22, 23, 24, 27, 28 and 29 passed (IR sum 0.287%, antennas,
  scan flush at both levels, hand-off views, known-risk reports complete with
  the script of 8506a9b: SRAM pairs 0.418 ns and divider pairs 0.471 ns at the
  slow corner). The run was stopped at 10:51 in step 25, since the fifth
  round was to be made again.

Causes
------

Read with timing sessions on the rounds' layouts and sign-off's parasitics
(``scripts/flat_timing.sh`` with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``
set to a round's parasitics run, and sessions of ``report_checks``), at the
slow corner:

* kept: on the third round, bits[4][1] to kept read -0.380 ns over 5.7 ns of
  logic, most of its cells at their largest size, launched from a north-band
  leaf 0.33 ns later than kept's. The fourth round's sg13g2_dlygate4sd2_1 in
  front of kept's clock pin and its resizing left -0.013 ns; the fifth round with
  S13's settings resized four cells and left -0.012 ns.
* The fifth round's buffer pair after the ``clk_q`` gate moved ``u_cluster``'s
  ``clk_q`` registers from 3.44 to 3.19 ns (mean), 0.28 ns before its ``clk_s``
  registers: 0.567 ns from ``u_cluster/frame_hold[11]`` to
  ``trig_frame[13]``. The tree stage had already balanced the gate's slow edge
  (the tap of 9cbe22a), which run S13's tree had not.
* The per-register buffers of S13's fifth round put ``u_fcmd/capture1[3]``
  and ``clear[2]`` late in ``clk_q`` and left ``capture1[0]``, on the same
  tree net, at 279.7 ps of slew (typical). Without them the fourth round read
  at most 107 ps on every ``u_fcmd`` clock pin.
* ``u_adc_if``'s registers sat at 3.94 ns (mean) against 3.33 ns for the
  earliest ``clk_s`` register, with one south chain buffer out.
* The partitions' branch sat late: ``clk_h`` at ``u_part2/u_results``
  launched 0.665 ns after the early ``clk_s`` arrival at
  ``u_cluster/g_unit[2].u_capture``, with no shared tree to credit.
* ``u_fcmd/clear[2]`` feeds kept (late by its delay) and other ``g_unit[2]``
  registers 0.3 ns earlier on the same tree, so it must sit between them; with
  kept on an sg13g2_dlygate4sd3_1 no place for ``clear[2]`` keeps both within
  0.5 ns (0.631 ns in a session with that delay).

Trials
------

Each trial is a fifth round from the fourth round's database and parasitics
(``make top-eco2`` with a ``TOP_ECO2_VARIANT`` of its own), its parasitics by
``signoff run --only parasitics``, and flat timing on them. Sessions in which
``set_assigned_delay`` moved one cell arc's delay chose the settings in
between; they are estimates, and the trials are the figures.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings besides S13's resizing
     - Setup, ``adc_gain`` aside (ns)
     - Within ``clk_s`` (ns)
     - ``clk_s`` to divided (ns)
   * - eco5t1
     - south 2 and partitions 2 chain buffers out; ``clk_q`` gate chain
       sg13g2_dlygate4sd2_1, sg13g2_buf_2; ``clear[2]`` sg13g2_dlygate4sd1_1;
       pin swaps allowed
     - -0.059 (kept: the swaps read better in the round than in sign-off)
     - 0.575
     - 0.519 (``clear[2]`` to ``e_valid[3]``)
   * - eco5t2
     - as eco5t1 without pin swaps, ``clear[2]`` sg13g2_buf_2
     - +0.037
     - 0.575
     - 0.539 (``clear[2]`` to kept)
   * - eco5t4
     - as eco5t2 with the gate chain sg13g2_dlygate4sd2_1, sg13g2_buf_1,
       sg13g2_buf_2
     - +0.037
     - 0.575
     - 0.471 (inside the partitions; ``clk_q`` pairs 0.456 at most)

A fourth round with kept on an sg13g2_dlygate4sd3_1 (eco4t3) was stopped
unjudged once eco5t2 read positive setup. 2a5d5e5 sets eco5t4's settings
as the fifth round.

Pass 2, at 2a5d5e5 and 87c37ba
------------------------------

* Step 16 ran again from 11:30 to 11:46 on 2026-12-25 (2a5d5e5). Its
  netlist is the same as trial eco5t4's, and so are its sign-off parasitics
  but for the date line.
* The top's figures were recorded from that layout (``signoff run ... --only
  bench,size,placement,routing,power,slack,constrained,exceptions,goals
  --record``, 87c37ba), since the record check had read S13's rows, and the
  ``adc_gain`` row of ``signoff/pending`` was given S15's figures. The
  pending row is an input of both whole runs, so step 18 ran again.
* ``make signoff TOP_SIGNOFF_BARS=`` from 11:52 to 12:51 at 87c37ba, steps
  01 to 17 kept by their stamps:

.. code-block:: text

   SIGNOFF PASS bittern_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  slack        39 of 42 items passed, 179 s
           fail output_setup/func/slow_1p08V_125C: -2.7286 ns (at least 0), u_adc_if/g_channel[31].u_channel/adc_gain$_DFF_PN0_/Q to adc_gain[31]; 32 of 210 endpoints miss, by 83.34 ns in all [open: ...]
           fail output_setup/func/typ_1p20V_25C: -1.0103 ns (at least 0), ... adc_gain[31] [open: ...]
           fail output_setup/func/fast_1p32V_m40C: -0.083038 ns (at least 0), ... adc_gain[0] [open: ...]
   SIGNOFF OPEN bittern_top (not signed off): 29 passed; open: slack; not applicable: lock, frozen, rebuilt, faults
   FLAT TIMING PASS
   IR SUM PASS: 0.287 % (3.45 mV) against 3.000 % (36.00 mV of 1200 mV)
   ANTENNA PASS
   HANDOFF PASS
   risk_checks: every report complete
   SCAN FLUSH PASS
   SCAN FLUSH PASS
   RESET X PASS
   FILL LEAD PASS
   run_bench: 6 runs, 0 failed
   make signoff: every level and own check passed

.. list-table:: Pass 2 figures (87c37ba)
   :header-rows: 1

   * - Item
     - Top
     - Partition
   * - Setup, slow (ns)
     - +0.037 (bits[4][1] to ``u_cluster/g_unit[2].u_unit/kept``), ``adc_gain`` aside
     - +0.106
   * - Hold, fast (ns)
     - +0.063 (both modes)
     - +0.039
   * - ``adc_gain`` from the pin (ns)
     - -2.729 slow (clock 3.947, output 4.649), -1.010 typical, -0.083 fast
     - n/a
   * - ``adc_data`` from the pin, ``make risks`` (ns)
     - setup +0.857 slow; hold +0.510 slow, +0.737 fast
     - n/a
   * - Die area (um2)
     - 11,930,669 (goal at most 11,931,000)
     - 2,365,606
   * - Placed cells
     - 55,646
     - 57,658
   * - Worst clock slew, typical (ps)
     - 120.3 (at most 150)
     - pass
   * - Power on the workload, typical (mW)
     - 673.0
     - 136.5
   * - Static drop (%)
     - 0.135 VDD, 0.130 VSS
     - 0.153 VDD, 0.145 VSS
   * - Mutants, all and control
     - 96.7%, 80%
     - 90%, 75%
   * - Flat skew within ``clk_s``, slow (ns)
     - 0.575 (limit 0.6)
     -
   * - Flat skew ``clk_s`` to divided clocks, slow (ns)
     - 0.471 (limit 0.5), ``clk_q`` pairs at most 0.456
     -
   * - Flat insertion delay, slow (ns)
     - 4.025 (limit 5.1)
     -
   * - Strict antennas
     - 0 over 220, 12 listed at 201.5
     -

The build is not a run from a clean checkout: steps 01 to 05 and 17 are
runs S12's and S13's, steps 06 to 15 pass 1's, each kept because the hashes
of its inputs, command and tools match 87c37ba.

At 9d4cc82 and again at 6a6d5f0, whose changes since 87c37ba are to
documents and to ``Makefile`` comments only, ``make signoff
TOP_SIGNOFF_BARS=`` in the same clone kept all 30 steps by their stamps and
printed ``make signoff: every level and own check passed`` (exit 0).
