Runs
====

Every figure in the documents names one of these runs. Slack is at the slow
corner (1.08 V, 125 C) with the 5% derates and the specification's
uncertainty, in ``func`` mode. Until the clock tree is built the clocks are
ideal. Runs on an RTL snapshot name the last commit that it came before.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS clk_s (ns)
     - TNS clk_s (ns)
     - WNS clk_h / clk_q (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - P1
     - part
     - before cf246fc
     - placement
     - -3.619
     - -3192.8
     - -3.766
     - +0.02
     - n/a
     - n/a
     - 48,666
     - 54.2%
   * - P2
     - part
     - before cf246fc
     - placement repair
     - +0.01
     - 0
     - 0.00
     - +0.02
     - n/a
     - n/a
     - 48,673
     - 54.3%
   * - C1
     - part
     - before cf246fc
     - clock tree trial
     - -1.82
     - -198.6
     - -1.39
     - -0.58
     - n/a
     - n/a
     - 55,657
     - n/a
   * - T1
     - top
     - before cf246fc
     - placement repair
     - -6.69
     - -3212.8
     - +2.38 (clk_q)
     - +0.09
     - n/a
     - n/a
     - 44,700
     - band 47.3%
   * - P3
     - part
     - 23f6d21
     - placement, then repair
     - -3.751, then 0.000
     - 0 after repair
     - -0.872, then +0.046
     - not read
     - n/a
     - n/a
     - 51,642, then 51,754
     - not read

   * - P4
     - part
     - 23f6d21
     - placement repair (CI trial of edb237f)
     - -0.640
     - -43.0
     - -0.381
     - +0.03
     - n/a
     - n/a
     - 51,700
     - 54.2%
   * - P5
     - part, core 1,120 um
     - 23f6d21
     - placement repair
     - -0.430
     - -16.6
     - -0.334
     - -0.01
     - n/a
     - n/a
     - 51,546
     - 54.1%
   * - T2
     - top
     - 6476c2d
     - placement repair
     - -2.330
     - -1293
     - met (clk_q)
     - +0.10
     - n/a
     - n/a
     - 43,368 synthesized
     - not read
   * - C2
     - part, core 1,120 um
     - 23f6d21
     - clock tree, balanced, and its repair
     - -0.039
     - not read
     - met
     - +0.19 slow, +0.03 fast
     - n/a
     - n/a
     - 57,781
     - 61.1%
   * - G1
     - part, core 1,120 um
     - 23f6d21
     - global route, antenna repair
     - -0.757
     - -5.40
     - -0.199
     - +0.20 slow, +0.03 fast
     - 0
     - n/a
     - 58,369
     - not read

   * - P6a
     - part, core 1,120 um
     - 3a1d6cb
     - placement repair
     - -0.980
     - -58.4
     - -0.332
     - not read
     - n/a
     - n/a
     - not read
     - not read
   * - P6b
     - part, core 1,120 um
     - a160dab
     - placement repair
     - -0.786
     - -24.7
     - -0.247
     - not read
     - n/a
     - n/a
     - not read
     - not read
   * - P6
     - part, core 1,120 um
     - 9dfaf73
     - placement repair; tree; global route; detailed route; GDS
     - -0.639 placed; -0.046 after the tree; -0.195 at global route
     - -35.4 placed; -1.02 at global route
     - -0.076 after the tree; -0.640 at global route (one endpoint)
     - +0.20 slow, +0.06 fast at global route
     - 0
     - 0 after detailed route and antenna repair
     - 57,409 at global route
     - not read
   * - T3d
     - top, 1,120 um partition views
     - 9556ce8
     - placement repair
     - -2.332
     - -463
     - met (clk_q)
     - not read
     - n/a
     - n/a
     - 47,433
     - band 50%
   * - P7
     - part, core 1,149.6 um
     - 213b29e
     - placement repair; tree; global route; detailed route (0 violations); GDS; sign-off -1.36 ns
     - -1.076 placed; -0.32 after the tree (flow session); -0.024 at global route
     - -82.6 placed; -0.058 at global route
     - -0.536 placed; -0.432 at global route (two endpoints)
     - +0.20 slow, +0.03 fast at global route
     - 0
     - n/a
     - not read
     - not read
   * - T4c
     - top, 1,149.6 um partition views
     - 6244326
     - placement repair
     - +0.086
     - 0
     - met (clk_q)
     - -0.22 fast, ideal clocks
     - n/a
     - n/a
     - not read
     - not read

   * - C3
     - top, 1,149.6 um partition views
     - dccce79
     - clock tree on trunks, balanced; global route; detailed route started
     - -0.471 after the tree; -0.606 at global route (18 scan_in feed-throughs)
     - not read
     - met (clk_q)
     - met at global route, one corner a session
     - 0
     - not finished
     - not read
     - not read

   * - P8
     - part, core 1,149.6 um
     - 213b29e, timing-driven placement
     - placement repair
     - -0.072 before repair, -0.015 after
     - -0.020 (2 endpoints)
     - met
     - not read
     - n/a
     - n/a
     - not read
     - 54%

   * - P8 routed
     - part, core 1,149.6 um
     - a8232fd, flow of 6096d5a
     - tree, global and detailed route, GDS; whole sign-off (``p9_whole``)
     - +0.005 at sign-off (-0.20 at global route, flow view)
     - 0 at sign-off
     - met at sign-off
     - +0.050 (fast, sign-off)
     - 0
     - 0 (routing check passed)
     - 57,071
     - 61.1% with the SRAMs

   * - T5
     - top, P7 views for the tree, P8 views at sign-off
     - 6244326, flow of 6096d5a
     - clk_q gate on the band's tree; global and detailed route, GDS; whole sign-off (``t5_whole``)
     - -0.909 at sign-off (127 endpoints, weak drivers on long routed nets); -0.63 at global route
     - -30.28 at sign-off
     - met (clk_q)
     - -0.503 in shift at the ADC inputs (448 endpoints)
     - 0
     - 0 after detailed routing
     - 42,741 (sign-off count)
     - not read

   * - P8 eco2
     - part, core 1,149.6 um
     - a8232fd, ECO script of this round
     - timing ECO on sign-off parasitics, func SDC at the slow corner; sign-off of parasitics, slack, electrical, clocks
     - -0.004 at sign-off (1 endpoint, SRAM read path)
     - -0.004
     - met
     - met at sign-off
     - 0
     - 0 (routed again without violation)
     - not read
     - not read

   * - T5 eco
     - top
     - 6244326, flow of 2894ff0
     - timing ECO on sign-off parasitics, 31 reset-tree hold cells out; sign-off of parasitics, slack, electrical, clocks
     - met on the top's own paths; recovery -0.171 (8 endpoints)
     - not read
     - met (clk_q)
     - shift misses read with a mismatched SDC
     - 0
     - 0 (routed again without violation)
     - not read
     - not read

   * - T6
     - top, P8 views
     - ca724f1 (six clk_s scan chains)
     - placement, clock tree, global route
     - -0.368 placed (2 scan endpoints); -0.643 after the tree and -0.047 at global route, one corner a session
     - -0.047 at global route
     - met
     - met at global route, one corner a session
     - 0
     - n/a
     - not read
     - not read
   * - P10
     - part
     - ca724f1 (P8's RTL and flow, rebuilt)
     - GDS, one ECO round, ``SIGNOFF PASS``
     - -0.015 placed; +0.128 at sign-off after the ECO (``p10eco_timing``)
     - 0 at sign-off
     - met at sign-off
     - +0.050 fast at sign-off
     - 0
     - 0
     - 46,111 synthesized
     - 52% outline
   * - T8
     - top, P10 views
     - ca724f1 RTL, default ABC script
     - GDS, then five ECO rounds (``t8_eco_rounds.rst``)
     - -0.255 placed (5); -0.534 after the tree and -0.298 at global route, one corner a session; -1.198 at sign-off before the ECO, -0.201, -0.067 and -0.057 after rounds 1 to 3, +0.083 and +0.071 after rounds 4 and 5
     - -47.58 at sign-off before the ECO; 0 after rounds 4 and 5
     - met
     - shift -0.017 fast at sign-off before the ECO; met after round 2, +0.064 fast after round 4
     - 0
     - 0
     - 39,503 synthesized (43,578 with buffers)
     - 88% of the design area at placement
   * - P11
     - part
     - ca724f1
     - P10 ``eco`` with a second ECO round (``eco2``): five clock balance
       buffers out in front of four ``clk_h`` gates; ``SIGNOFF PASS``
     - +0.128 at sign-off
     - 0
     - met
     - +0.048 fast (shift) at sign-off
     - 0
     - 0
     - 46,111 synthesized
     - 52% outline
   * - S1
     - part
     - 7709ab3 (RTL as P11)
     - ``make signoff`` steps 01 to 05, 17 and 18 in a clean clone; every
       database and view byte for byte those of P10 and P11; ``SIGNOFF PASS``
     - +0.128 at sign-off
     - 0
     - met
     - +0.048 fast (shift) at sign-off
     - 0
     - 0
     - 46,111 synthesized
     - 52% outline
   * - S1
     - top, P10 views
     - 7709ab3 (RTL as T8)
     - ``make signoff`` steps 06 to 11: GDS and two ECO rounds, then cut off
       by a session's end; the build was lost with the machine
     - -0.12 at global route; +0.10 flow extraction after round 1
     - -1.19 at global route
     - not measured
     - +0.23 flow extraction after round 1
     - 0
     - 0 (detailed route)
     - 39,503 synthesized (same netlist as T8)
     - not measured
   * - S2
     - both
     - 50fd055
     - ``make signoff`` from step 01 in a fresh clone: steps 01 to 11, 17, 18 passed, step 12 (top ECO round 3) failed with RSZ-0074; with the ECO's fallback steps 12 to 14 passed, then a session's end stopped it in step 15 and the build was lost with the machine; see its record
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
   * - S3
     - both
     - 2abd6b7
     - ``make signoff`` from step 01 in a fresh clone, with the ECO's fallback on RSZ-0074; see its record
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
   * - S4
     - top
     - aa33dd1 (RTL of ca724f1)
     - ``make signoff`` in S3's clone from the top's fifth ECO round, steps 16 and 19 to 27; third attempt passed every step (``SIGNOFF PASS bittern_top: 31 passed``, ``FLAT TIMING PASS``)
     - +0.110
     - 0
     - +0.817 (clk_q, flat)
     - +0.079
     - n/a (ECO)
     - 0
     - 51,994
     - see record
   * - S5
     - both
     - 9e0d18d
     - ``make signoff`` from step 01 in a fresh clone, started at 05:42 on 2026-12-23; steps 01 and 02 passed, then the session's end stopped it in step 03; not resumed, since the commits after it change the top's flow and the stamps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E1
     - top
     - e99eda6 (databases of S4)
     - sessions on the third and second ECO rounds' inputs: why the routed rounds cannot rebuffer (``RSZ-0074``, ``RSZ-0075``); see its record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - S6
     - both
     - cc830ae (RTL of ca724f1)
     - ``make signoff`` from step 01 in a fresh clone with an empty build folder, at 8 flow and 8 sign-off threads, started at 09:21; steps 01 to 11 and 17 passed, step 18 missed (SRAM output load 71.8 fF against 64), stopped in step 12 at 14:55 on 2026-12-23: the first run with content stamps, the edge diodes at both levels and the strict antenna check (step 28); a first start at 4648e87 at 08:49, with diodes at the top only, was stopped in step 01 when the strict check of S4 found SRAM inputs over the limit inside the partition; see ``s6_one_commit_signoff.rst``
     - not yet
     - not yet
     - not yet
     - not yet
     - not yet
     - not yet
     - not yet
     - not yet

   * - S7
     - both
     - 0f65f80 (RTL of ca724f1)
     - ``make signoff`` from step 01 in a fresh clone with an empty build folder, with the buffers at SRAM outputs of S6's fix; started at 14:55 on 2026-12-23 and ended by the session's end in step 01 (its partition placement), before any stamp; its clone was removed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - S8
     - both
     - 1573f34 (RTL of ca724f1)
     - ``make signoff`` from step 01 in a fresh clone with an empty build folder, at 8 flow and 8 sign-off threads, started at 15:30 on 2026-12-23; the same step inputs as S7 (1573f34 changed records only); step 01 ended at 17:06 (1 h 36 min), the run was then stopped and started again on 82a7c4c, which kept step 01 by its hash and gave the parasitics steps their own input sets and steps 18 and 20 the release bars; the pending row of S6's SRAM output load was taken out before step 18, which then gave ``SIGNOFF PASS bittern_part: 30 passed`` under the release bars; the top's rounds 1 to 3 routed clean and round 4 was running when the session ended; the next session began on a new machine without S8's clone and build, so S8 ended in step 14; see ``s8_one_commit_signoff.rst``
     - top: -0.01 before round 4 (sign-off's extraction)
     - n/a
     - n/a
     - part: +0.045
     - 0
     - 0 (part)
     - n/a
     - n/a
   * - S9
     - both
     - 9c5f3c6 (RTL of ca724f1; 1a75f57 after the second pass)
     - ``make signoff`` from step 01 in a fresh clone with an empty build folder, at 8 flow and 8 sign-off threads, started at 21:38 on 2026-12-23 at 245ece5; first pass to 01:09 (3 h 31 min) with two misses (the top's clock slew at four ``fcmd`` registers, flat skew); the fifth top round and the partition's second ECO changed (040412c, 1a75f57) and the second pass (01:25 to 02:23) ran steps 16 to 29 again with 01 to 15 kept by their hashes: ``make signoff: every level and own check passed``, both levels ``SIGNOFF PASS`` under the release bars; every stamp matches 1a75f57; see ``s9_one_commit_signoff.rst``; third pass 03:13 to 04:08 on 2026-12-24 at 9c5f3c6 after the final figures were recorded in ``runs/signoff.csv``: steps 01 to 17 kept, 18 to 29 run again with equal figures, every level and own check passed
     - +0.092 (top), +0.120 (part)
     - 0
     - n/a
     - +0.060 (top), +0.046 (part)
     - 0
     - 0
     - 53,923 (top), 57,797 (part)
     - n/a
   * - S10
     - both
     - 00d55d0 (mended RTL of 7707f63, ADC budgets from the ``clk_s`` pin)
     - ``make signoff TOP_SIGNOFF_BARS=`` from step 01 in a fresh clone, 18:51 on 2026-12-24, stopped at 22:05 in step 14; partition ``SIGNOFF FAIL`` at step 18 (setup, mutants, die-area goal, record), fixed in a00d846; see ``s10_mended_layout.rst``
     - -2.96 (top, ``adc_gain[8]``, ECO sessions on sign-off's parasitics), -0.043 (part)
     - -91.8 (top, the 32 ``adc_gain`` outputs)
     - n/a
     - +0.09 (top, ECO session), +0.027 (part)
     - 0
     - 0
     - 57,721 (part)
     - 61.3% (part, sign-off's count)
   * - S11
     - both
     - a00d846
     - ``make signoff TOP_SIGNOFF_BARS=`` from step 01 in a fresh clone, started at 20:49 on 2026-12-24 (its make ended at 22:05 together with run S10's and was started again from its stamps, steps 01 to 05 and 17 kept, 06 and 18 run again); partition ``SIGNOFF FAIL`` at step 18 on ``electrical`` alone (two SRAM inputs' slew), fixed in e41953a (``s11_part_macro_slew_trial.txt``); its top reached step 20, which the end of the session stopped before its verdict
     - +0.110 (part, trial eco2t)
     - 0 (part)
     - n/a
     - +0.039 (part, trial eco2t)
     - 0
     - 0
     - n/a
     - 52.0% (part outline)
   * - S12
     - both
     - e41953a
     - ``make signoff TOP_SIGNOFF_BARS=`` from step 01 in a fresh clone, started at 22:38 on 2026-12-24; step 18 ``SIGNOFF PASS bittern_part: 29 passed`` under the release bars at 00:03 on 2026-12-25; the end of the session stopped its top in step 06 (detailed routing), and run S13 went on in its clone
     - +0.106 (part)
     - 0 (part)
     - n/a
     - +0.039 (part)
     - 0
     - 0 (part)
     - 57,658 (part)
     - 52.0% (part outline)
   * - S13
     - both
     - 63c9444 (pass 1) and a27fef5 (pass 2): every mend since release 1.0, the APB slave's start among them
     - ``make signoff TOP_SIGNOFF_BARS=`` in S12's clone from 02:06 on 2026-12-25, the partition's steps 01 to 05 and 17 kept from S12 (``s13_kept_steps.txt``); pass 1 stopped in step 20 on two top misses, mended in a27fef5; pass 2 from step 14: partition ``SIGNOFF PASS`` (29 passed, release bars), top ``SIGNOFF FAIL`` (die-area goal, record; ``adc_gain`` open), flat timing one skew pair over; see ``s13_mended_layout.rst``
     - +0.041 (top, ``adc_gain`` aside; -2.83 at ``adc_gain[31]``, listed), +0.106 (part)
     - -86.46 (top, the 32 ``adc_gain`` outputs)
     - n/a
     - +0.058 (top), +0.039 (part)
     - 0
     - 0
     - 55,780 (top), 57,658 (part)
     - 52.0% (part outline)
   * - S14
     - both
     - eff5f46 (S13's RTL, the top's north band held at the frozen height)
     - ``make signoff TOP_SIGNOFF_BARS=`` in S13's clone from 06:16 on 2026-12-25, steps 01 to 05, 17 and 18 kept, the top from step 06; floorplan core 4,798.56 x 2,453.22 um (the frozen outline); stopped at 06:25 in step 06's clock-tree stage, where ``flow/top/cts_balance.tcl`` found no north-band tree net within 1,000 um of the ``clk_q`` gate arriving by the 1.253 ns it wanted (the ``clk_q`` tree under the gate 1.814 ns, 1.673 ns in S13)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - S15
     - both
     - 9cbe22a, then 2a5d5e5 and 87c37ba (S14's, with the balance script tapping the earliest band tree net when none is early enough; the fifth top round set for S15's layout; S15's figures recorded)
     - ``make signoff TOP_SIGNOFF_BARS=`` in S13's clone from 07:21 on 2026-12-25, the top from step 06 on S14's placement; pass 1 (9cbe22a) failed the top's setup by 0.012 ns at kept, its clock slew and the flat skew limits; trials of the fifth round (eco5t1 to eco5t4), then pass 2 from step 16 at 87c37ba: partition ``SIGNOFF PASS`` (29 passed, release bars), top ``SIGNOFF OPEN`` (29 passed; ``adc_gain`` open), flat timing, antennas, IR sum and every own check pass, ``make signoff: every level and own check passed``; see ``s15_layout.rst``
     - +0.037 (top, ``adc_gain`` aside; -2.73 at ``adc_gain[31]``, listed), +0.106 (part)
     - -83.34 (top, the 32 ``adc_gain`` outputs)
     - n/a
     - +0.063 (top), +0.039 (part)
     - 0
     - 0
     - 55,646 (top), 57,658 (part)
     - 52.0% (part outline)
   * - S16
     - both
     - 4fa95a6 (steps 01 to 20), 60bc102 (steps 21 to 30): S15's RTL, constraints and flow, with the partition's second ECO and views in step 05, before the top
     - ``make signoff TOP_SIGNOFF_BARS=`` from step 01 in a fresh clone with an empty build folder, from 13:37 on 2026-12-26; pass 1 failed step 27 (the hand-off's corner-order check read the first ECO's views, no longer written), pass 2 at 60bc102 kept steps 01 to 20 and ran 21 to 30: partition ``SIGNOFF PASS`` (29 passed, release bars), top ``SIGNOFF OPEN`` (29 passed; ``adc_gain`` open), flat timing, antennas, IR sum and every own check; see ``s16_clean_signoff.rst``
     - +0.051 (top, ``adc_gain`` aside; -2.73 at ``adc_gain[31]``, listed), +0.106 (part)
     - -82.97 (top, the 32 ``adc_gain`` outputs)
     - n/a
     - +0.062 (top), +0.039 (part)
     - 0
     - 0
     - 55,632 (top), 57,658 (part)
     - 52.0% (part outline)

History of the clean runs
-------------------------

``make signoff`` has run from a clean clone eight times (S4 resumed S3's clone). S1 and S2 were stopped
by a session's end and lost with the machine; S2 had failed once in the top's
third ECO round on ``RSZ-0074`` before the round's fallback to resizing. S3
ran from step 01 at 2abd6b7 in 7 h 46 min on a machine that runs the flow about
2.5 times as slowly as S2's. It signed the partition off (``SIGNOFF PASS
bittern_part: 29 passed``) and missed twice: the top's whole run (setup
-0.049 ns at ``u_config/response_data[30]``) and flat timing (0.767 ns of skew
from ``clk_q`` to ``clk_s`` against 0.5). S4 changed the top's fifth ECO round
(a clock delay for that register, two buffers after the ``clk_q`` gate, one
chain buffer out of the partitions' branch) and the route of nets without a
wire, and ran steps 16 and 19 to 27 again in S3's clone: every step passed
(``SIGNOFF PASS bittern_top: 31 passed``, ``FLAT TIMING PASS``). Steps 01 to
15, 17 and 18 of that build are S3's, at 2abd6b7, and the rest S4's, at
aa33dd1, so the build was not one run at one commit. S5 started that run and
was stopped by a session's end. S6 is the first run whose stamps hold the
content of each step's inputs, so that a run resumed from them is a run at one
commit by construction. It missed at step 18 on one SRAM output's load, and
was stopped in the top's third round once the fix was committed. S7 started
from step 01 with the fix and was ended by the session's end in step 01. S8
started again from step 01, in a fresh clone, at the same step inputs; its
partition signed off under the release bars at step 18, and it ended in the
top's fourth round with the session, its build lost with the machine. S9
started again from step 01 at the same inputs of steps 01 to 17, missed on
the top's clock slew and the flat skew in its first pass, and passed every
step in its second, at one commit (1a75f57); its third pass, after its final
figures were recorded, ran steps 18 to 29 again and passed at 9c5f3c6.

After release 1.0, S10, S11 and S12 started from step 01 in fresh clones;
S13 to S15 went on in S12's clone. In that build order the top's flow read
the partition's views from its base results, where step 05 wrote the first
ECO's views and step 19 the second ECO's: S13's top was laid out on the
first, and S14's and S15's, started after S13's step 19, on the second. A
clean checkout of S15's commit therefore laid the top out on other views
than S15's. S16 is ``make signoff`` from step 01 in a fresh clone with the
second ECO's views written in step 05, before the top, and read by every top
step; it passed every step in two passes whose stamps hold 60bc102's inputs.

Records
-------

* ``p1_part_place.rst``: the first placement and why it failed by 3.6 ns.
* ``bittern_part_repair.txt``: P2, the placement repair stage and the scan
  enable's shift budget.
* ``bittern_part_cts_trial.txt``: C1, the clock-tree trial that shows the gated
  branches 1.6 ns early.
* ``bittern_top_detail_place.txt``, ``bittern_top_repair.txt``,
  ``bittern_top_scan_enable.txt``, ``bittern_top_shift_reset.txt``: T1.
* ``bittern_part_abstract.txt``: why the partition views time the results from
  ``clk_s``.
* ``early_signoff.txt``: ``signoff run --early`` on both levels.
* ``p3_part_rtl_timing.rst``: P3, the RTL changes for the placed long paths.
* ``block_outline.txt``, ``bittern_part_place_23f6d21.txt``: P5, the
  partition at 1,120 um so that the block comes near 2:1.
* ``t2_top_rtl_timing.rst``: T2, the early capture and the cluster pipeline.
* ``bittern_part_cts.txt``: C2, the gated branches balanced against the
  ``clk_s`` registers, one corner a session.
* ``bittern_part_route.txt``: G1, five global routes to zero overflow, and why
  detailed routing was not started at -0.76 ns.
* ``p6_part_queue_fill.rst``: P6a, P6b and P6, the alignment queue's fill
  behind ``clk_s`` registers, the lost first global route, and P6 to GDS.
* ``t3_top_floorplan.rst``: T3a to T3d, the top's grid on TopMetal1 and the
  first placements on the 1,120 um partition.
* ``t4_top_timing.rst``: T4a to T4c, reset crossings, 40 um channels on the
  1,149.6 um partition, and placed timing met at the top.
* ``p8_part_place.txt``: P8, the partition with timing-driven placement.
* ``p8_part_route.rst``: P8 routed to GDS and signed off whole, and its
  electrical ECO.
* ``t5_top_cts.rst``: T5, the ``clk_q`` gate on the band's tree, and the
  credit for the shared clock path in the flat skew figures.
* ``t5_top_signoff.rst``: T5 routed to GDS and its whole sign-off run.
* ``v1_part_views.rst``: the partition views' clock latency, off by 0.9 ns,
  and their fix.
* ``flat_t5_p8.rst``: flat timing of T5 with P8 on extracted parasitics, and
  the drivers without a load that stopped it.
* ``t6_top_place.rst``: T6, the top on the P8 views with six ``clk_s`` scan
  chains.
* ``p7_part_route.rst``: P6 and P7 routed to GDS, the whole sign-off run on
  P6, and the timing ECO.
* ``c3_top_cts.rst``: C3, the top's tree on trunks balanced to the
  partitions, global route, and flat timing on estimated parasitics.
* ``ci_trial_717d395.txt``: ``bash .ci/run`` in a fresh clone of 717d395,
  passed in 53 minutes.
* ``p10_t8_rebuild.rst``: P10 and T8, both levels rebuilt from an empty build
  folder, the top placed while the partition routed, and the ECOs.
* ``t8_eco_rounds.rst``: T8's ECO rounds 2 to 5, the supply pins over the
  partitions, and the south strip's late clock.
* ``p11_part_skew_eco.rst``: P11, the partition's late ``clk_h`` branches
  taken earlier for the flat skew between ``clk_s`` and ``clk_h``, and the
  whole sign-off runs of both levels on it.
* ``ci_trial_5f00aef.txt``: ``bash .ci/run`` with ``make -j2`` in a fresh
  clone of 5f00aef, passed in 24 minutes.
* ``ci_trial_50fd055.txt``: ``bash .ci/run`` in a fresh clone of 50fd055 on
  the replacement machine, no error in 12 minutes.
* ``s1_clean_signoff.rst``: S1, ``make signoff`` in a clean clone, step by
  step, until the session's end and the loss of its build folder.
* ``s2_clean_signoff.rst``: S2, ``make signoff`` again from step 01 in a fresh
  clone, to step 15.
* ``s3_clean_signoff.rst``: S3, ``make signoff`` a third time from step 01 in
  a fresh clone.
* ``s4_resume_signoff.rst``: S4, the flat skew's cause, the trials of buffers
  after the ``clk_q`` gate, and ``make signoff`` resumed in S3's clone from the
  top's fifth round, to its end.
* ``ci_trial_409c1d0.txt``: ``bash .ci/run`` in a fresh clone of 409c1d0
  beside run S6, passed in 22 minutes.
* ``e1_eco_buffer_trees.rst``: E1, why the routed ECO rounds cannot rebuffer
  and the fallback to resizing stays.
* ``signoff_stamps_check.txt``: the content stamps of ``make signoff`` shown
  on a changed input.
* ``p4_ci_trial.txt``: P4, ``bash .ci/run`` in a fresh clone of edb237f with
  an empty home folder.
* ``s6_one_commit_signoff.rst``: S6, the first ``make signoff`` with content
  stamps and edge diodes, its miss at step 18 on an SRAM output's load, and
  the fix.
* ``s8_one_commit_signoff.rst``: S8, ``make signoff`` from step 01 in a fresh
  clone with the SRAM output buffers, the partition's release-bar run at step
  18, and the top's rounds.
* ``s9_one_commit_signoff.rst``: S9, ``make signoff`` from step 01 in a fresh
  clone, its three passes and the misses between them; the run of release
  1.0, at one commit (9c5f3c6).
* ``risk_adc_s9.txt``, ``risk_divided_s9.txt``, ``risk_align_s9.txt``,
  ``handoff_views_s9.txt``, ``integration_figures_s9.txt``: S9's known-risk
  reports, hand-off views check and integration figures.
* ``view_corners_s9.txt``: the corner order of both levels' timing views in
  S9's third pass, and the check on a bad view.
* ``release_stamps_check.txt``: ``make signoff`` at the release commit, every
  step kept by its hashes.
* ``antenna_s6_top_excerpt.txt``: the strict antenna check on S6's top after
  its second round, with the edge diodes: passed.
* ``s10_mended_layout.rst``: S10, the first layout of the mended RTL and of
  the ADC budgets from the ``clk_s`` pin, its partition's four misses and
  their fixes, and the ``adc_gain`` figure of its top rounds.
* ``adc_pin_sdc_check.txt``: the sign-off ``sdc`` check against the pin
  budgets with the SDC of a5322b3 (fails) and the pin-based one (passes).
* ``s11_part_macro_slew_trial.txt``: S11's partition electrical miss and the
  trial of the second ECO that buffers the SRAM inputs.
* ``s13_mended_layout.rst``: S13, the layout of every mend since release 1.0,
  its two passes, the misses of each and their fixes.
* ``s13_kept_steps.txt``: the partition steps that S13 kept from S12, with the
  stamp check that named only the top's RTL files as changed.
* ``apb_presetn_before_mend.txt``: the bench run ``apb_presetn`` on the RTL
  before the APB slave's start was gated by its bus reset.
* ``s15_layout.rst``: S15, the top at the frozen outline, its first pass, the
  causes of its misses, the trials of the fifth ECO round and the second pass.
* ``integration_figures_s15.txt``, ``risk_adc_s15.txt``: the integration
  figures and the ADC budget breakdown of S15's second pass.
* ``s16_clean_signoff.rst``: S16, ``make signoff`` from step 01 in a fresh
  clone, its two passes and its generated tables; ``risk_adc_s16.txt``, the
  ADC budget breakdown of its step 29.
