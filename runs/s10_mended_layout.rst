Run S10: the mended RTL and the pin-based ADC budgets laid out
==============================================================

Run S10 was ``make signoff TOP_SIGNOFF_BARS=`` from step 01 in a fresh clone
of 00d55d0, the first layout of the mended RTL (forced baseline load, table
registers without reset, release latency 53 with ``DIVIDERS`` = 4) and of the
ADC row's budgets counted from the ``clk_s`` pin. It started at 18:51 on
2026-12-24, at 8 flow threads and ``signoff run -j 8``, and was stopped at
22:05 during step 14 (the top's fourth ECO round), once its partition had
failed sign-off, to give the cores to run S11. A first start at 6d0371a was
stopped in step 01, because the four ``baseline`` runs had taken the sign-off
bench over its twelve runs (``design``: ``bench/runs: 16 runs (at most
12)``).

Partition
---------

Steps 01 to 05, 17 and 18 ran. The whole run (step 18, ``--release``) read:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 166 s
           fail setup/func/slow_1p08V_125C: -0.043005 ns (at least 0), g_queue[7].u_queue/chosen[1]$_DFF_PN0_/Q to u_results/res_time[73]$_DFFE_PN0P_/D; 1 of 17916 endpoints miss, by 0.04301 ns in all
   FAIL  mutants      1 of 2 items passed, 763 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see build/signoff/bittern_part/mutants/mutants.csv
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 2.37e+06 (at most 2.366e+06)
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: -0.043005, recorded as 0.12027 (within 0.12)
   SIGNOFF FAIL bittern_part (not signed off): 25 passed; failed: mutants, slack, goals, record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed: DRC, LVS, equivalence, gate-level simulation,
crossings, routing with 0 violations, electrical rules, hold +0.027 ns (fast,
shift), static drop 0.156%, 136.4 mW on the workload, lines 100% and branches
99.1%.

Causes and fixes, all in a00d846:

* Die area. The outline script sizes the partition from the netlist at 52%,
  and the mended RTL's cells (876,560 um2 with scan twins) gave one row more
  than the frozen outline: 1,169.76 x 2,026.08 um. The top's outline follows
  the partition's, so the top's goal would have failed too (4,818.72 x
  2,479.68 um). ``PART_CORE_HEIGHT_MAX`` keeps the core at the frozen
  1,999.62 um (52.0%), which run S11 gave.
* Mutants. Two of the five survivors were in the new stale count (its compare
  at 62, ``stale_full`` stuck at 0): the ``baseline`` runs had left the
  sign-off bench for its limit of twelve runs. ``edges`` now ends with the
  bound's spikes and a step of 200 counts on every channel, which fail both
  the off-by-one compare and the RTL of a5322b3.
* Setup. The second ECO repaired no timing, and after its clock-gate buffers
  came out the path above read -0.043 ns, where earlier runs kept 0.12 ns.
  The second ECO now repairs setup and hold on the first ECO's sign-off
  parasitics.

Top
---

Steps 06 to 13 ran, and step 14 was stopped. The flow with the ADC budgets
from the pin put 3,521 hold buffers in front of the ``adc_data`` sample
registers at the tree stage (the slow corner's insertion delay, 3.855 ns mean
at ``clk_s`` registers, needs about 2.9 ns of input path there), and the
routed top had 0 router violations. Every ECO round read the same worst setup
slack on sign-off's parasitics, the ``adc_gain`` outputs:

.. code-block:: text

   ECO: slack of 6_final.odb with sign-off's extraction
   worst slack max -2.96
   tns max -122.43
   worst slack min 0.09

The worst is ``adc_gain[8]`` at -2.96 ns at the slow corner, so the gain bit
leaves the block 1.92 + 2.96 = 4.88 ns after the pin's edge. TNS after the
rounds' repair was -91.8 ns over the 32 ``adc_gain`` endpoints, and nothing
else in the top missed in the flow's sessions. The top's sign-off (step 20)
and the own checks after it did not run.

A trial routed top (a checkout of a5322b3 with the pin-based SDC, not kept)
showed the sign-off ``sdc`` check against the locked pin budgets failing with
the SDC of a5322b3 and passing with the new one
(``runs/adc_pin_sdc_check.txt``).

Not run
-------

Steps 14 to 16 and 19 to 30, so there is no top sign-off, flat timing, scan
flush, hand-off or antenna result of this layout.
