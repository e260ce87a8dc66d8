P11 partition clock ECO
=======================

Run P11 is the partition of P10 after its timing ECO (flow variant ``eco``),
with a second ECO round (``eco2``) that takes clock balance buffers out in
front of four ``clk_h`` gates. The top is T8 after its fifth round
(``eco5``), unchanged apart from its GDS, which merges the new partition.

Cause
-----

Flat on T8 ``eco5`` with P10 and sign-off's parasitics
(``build/flat/t8eco5_p10``), every limit passed but one::

  RESULT slow_1p08V_125C  func  skew clk_s to divided clocks           0.529 ns  limit <=  0.500  FAIL
  clk_h   clk_s    61232    0.529  setup     u_part1/g_lookup[3].u_lookup/slot[0]$_DFF_PN0_/Q -> u_part1/g_queue[7].u_queue/entry_energy[0]$_DFFE_PN0P_/D

Every pair of registers that the report pairs was written out and grouped
by the ``clk_h`` register's gated branch. The figure below is how late the
branch is against the ``clk_s`` register it exchanges data with, at its worst
in both directions (launch late minus capture early, with the shared path
credited back), over all four partitions.

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate
     - Balance buffers
     - Late side (ns)
     - Early side (ns)
   * - ``g_lookup[3]``
     - ``g_gate[11]``
     - 3
     - 0.529
     - -0.073
   * - ``u_results``
     - ``g_gate[12]``
     - 6
     - 0.497
     - -0.291
   * - ``g_lookup[2]``
     - ``g_gate[10]``
     - 4
     - 0.468
     - -0.169
   * - ``g_divider[3]``
     - ``g_gate[3]``
     - 9
     - 0.468
     - -0.124
   * - the other nine
     -
     -
     - 0.213 to 0.401
     - -0.087 to -0.262

The tree stage balances each gated branch to the mean ``clk_s`` arrival on
placement estimates (``flow/common/balance.tcl``), and ``g_gate[11]`` was
among the latest there (2.593 ns against 2.562). Routed and extracted, its
latest register came out 0.14 ns after the mean ``clk_h`` arrival of
``u_part1``. The two clock paths of a pair split at the partition's clock
pin, so the 5% derates act on the whole of the partition's tree.

Trial
-----

In a timing session on P10's sign-off netlist and parasitics, one corner
and mode a session, the buffers next to the four gates were taken out one
at a time. Each ``sg13g2_buf_2`` stage moved its branch about 0.1 ns at the
slow corner. The worst slack from and to the branches' registers stayed at
0.12 ns or more in every session.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Before
     - Without 5 buffers
   * - ``u_results`` launching, func slow setup
     - 0.551
     - 0.455
   * - ``g_lookup[3]`` launching, func slow setup
     - 5.373
     - 5.576
   * - ``g_lookup[3]`` launching, shift fast hold
     - 0.163
     - 0.145
   * - ``u_results`` launching, shift fast hold
     - 0.122
     - 0.122
   * - partition outputs into the top, func fast hold (flat)
     - 0.178
     -

The hold from the partition's outputs into the top's registers is 0.178 ns
or more at the fast corner, and a ``u_results`` branch that is about 0.04 ns
earlier there leaves room.

ECO
---

``make part-eco PART_ECO_VARIANT=eco2
PART_ECO_SOURCE=.../bittern_part/eco/6_final.odb
PART_ECO_SPEF=.../bittern_part/parasitics ECO_TIMING=0
ECO_GATE_UNDELAY='11 2 12 1 10 1 3 1' ECO_REROUTE_PIN_NETS=0``, 13 minutes
and 5 for the final report and GDS. ``ECO_TIMING=0`` leaves the electrical
repair only::

  ECO: slack of 6_final.odb with sign-off's extraction
  worst slack max 0.13
  worst slack min 0.23
  ECO: clk_balance_2_2 taken out after g_gate[11]
  ECO: clk_balance_2_1 taken out after g_gate[11]
  ECO: clk_balance_3_5 taken out after g_gate[12]
  ECO: clk_balance_1_3 taken out after g_gate[10]
  ECO: clk_balance_6_8 taken out after g_gate[3]
  [INFO RSZ-0038] Inserted 1 buffers in 17 nets.
  ECO: 1 cells changed, 6 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  ECO: slack after the repair, the flow's extraction
  worst slack max 0.13
  worst slack min 0.23

The views were written again from the new sign-off parasitics, one corner a
session (``make part-abstract PART_VIEW_VARIANT=eco2``), and the top's GDS
merged again (``make top-part-gds PART_GDS_VARIANT=eco2``).

Flat timing
-----------

``scripts/flat_timing.sh`` on T8 ``eco5`` and P11 (``build/flat/t8eco5_p11``)::

  RESULT slow_1p08V_125C  func  skew clk_s to divided clocks           0.442 ns  limit <=  0.500  PASS
  RESULT fast_1p32V_m40C  func  skew clk_s to divided clocks           0.295 ns  limit <=  0.500  PASS
  FLAT TIMING PASS

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - P10
     - P11
   * - skew ``clk_s`` to divided clocks, slow
     - 0.529
     - 0.442 (``clk_q`` to ``clk_s`` at the top, as before)
   * - worst ``clk_s`` and ``clk_h`` pair, slow
     - 0.529
     - 0.402
   * - skew within ``clk_h``, slow
     - 0.287
     - 0.252
   * - insertion delay ``clk_h``, slow
     - 3.937
     - 3.869
   * - setup, func slow
     - +0.071
     - +0.071
   * - hold, fast, func and shift
     - +0.056
     - +0.056

Sign-off
--------

The partition's whole run on ``eco2``, with the top bench's new run
``table_timing`` (``signoff run signoff/bittern_part.toml -j 5 --record``,
1 h 45 min beside other runs)::

  PASS  slack        42 of 42 items passed, 706 s
  PASS  mutants      2 of 2 items passed, 3681 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: control: 75.0% by the design's own bench alone, which is what binds at a release
  PASS  drc          3 of 3 items passed, 6304 s
  SIGNOFF PASS bittern_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup is +0.128 ns (func, slow), hold +0.050 ns (func, fast) and +0.048 ns
(shift, fast), against +0.050 ns in both modes on P10.

The top's first whole run on the new partition (run T8 whole run 7) started
before the partition's own run had ended, and failed on that and on memory::

  ERROR lvs          10 of 11 items passed, 4710 s
          error inside/bittern_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  ERROR drc          2 of 3 items passed, 6392 s
          error run: klayout exited with -9: ... Starting cont/contbar general derivations
  FAIL  levels       0 of 1 items passed, 0 s
          fail bittern_part: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL bittern_top (not signed off): 27 passed; failed: drc, lvs, levels

The kernel had stopped two KLayout processes of 13 GB each for want of memory
while three sign-off runs shared the machine (this one, the partition's, and
the partition's run of the clean-checkout ``make signoff``). Every other check
passed, setup and hold among them. With the partition's run passed and the
clean-checkout run stopped, whole run 8 passed (48 minutes with 5 jobs)::

  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS bittern_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.071 ns and hold +0.064 ns are as in whole run 6, and the static
drop is 0.159% at 669.8 mW. The top's mutant check caught 29 of 30 and 16 of
20, with the top bench's new run. On the final folders of both runs, the flat
timing (``build/flat_timing``) repeats the figures above, the IR sum is
0.300%, the scan flush passes on both routed netlists (6 partition chains, 31
top chains) and the reset X and fill-lead checks pass. ``make handoff`` wrote
the hand-off views from them (``HANDOFF PASS``).
