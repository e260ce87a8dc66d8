S6 make signoff at one commit
=============================

Run S6 is ``make signoff`` from step 01 in a fresh clone of cc830ae with an
empty ``build`` folder, at 8 flow threads and ``signoff run -j 8`` (the
defaults, as in S3 and S4), started at 09:21 on 2026-12-23. The
specification's folder is linked beside the clone, so that the command's
``lock`` check compares in the whole runs. It is the first run whose stamps
hold the content of each step's inputs, the first with antenna diodes at macro
pins (``flow/common/edge_diodes.tcl``: an ``sg13g2_antennanp`` beside every
SRAM signal input in the partition, 620 on S4's tree-stage database, and
beside every partition signal input and every top gate on a partition output
at the top, 880 and 1,187), and the first with the strict antenna check as
step 28.

A first start at 4648e87 (08:49), with diodes at the top only, was stopped in
step 01 at 09:20, when the strict check of S4's top GDS
(``runs/antenna_s4_excerpt.txt``) found, besides three partition inputs, two
SRAM inputs inside every partition over 220 (253.8 to 256.6 and 219.0 to
221.5), which only a change to the partition's flow could mend.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 partition flow          10:54   ``Edge diodes: 620 at macro inputs``; routed
                                   with ``Number of violations = 0``; 1 h 33 min
02 partition parasitics    10:57   stamp written
03 partition ECO           11:23   ``worst slack max -0.25``, ``worst slack min
                                   0.24`` on sign-off's extraction before the
                                   repair (S3: +0.01, +0.23); ``182 cells
                                   changed, 260 nets to route again``; ``worst
                                   slack max 0.12`` after it
04 partition ECO           11:25   stamp written
parasitics
05 partition views         11:27   stamp written
17 partition second ECO    11:42   five balance buffers out after four
                                   ``clk_h`` gates, as in S3 and S4
18 partition whole run     13:11   **miss**: ``SIGNOFF FAIL bittern_part (not
                                   signed off): 29 passed; failed: electrical``:
                                   ``fail capacitance/func/slow_1p08V_125C: 3 pins
                                   over; worst g_lookup[0].u_lookup/u_ram/u_sram/
                                   A_DOUT[16] 71.82 fF (at most 64)``, the same
                                   pins in ``shift`` and 65.11 fF at the typical
                                   corner; setup +0.017 ns, hold +0.045 ns,
                                   static drop 0.140%, 135.8 mW, mutants 90% and
                                   95%; ``PASS lock``, ``PASS goals`` (die area
                                   2,365,606 um2), ``PASS drc`` (5,349 s),
                                   ``PASS lvs``, ``PASS record``
06 top flow                13:06   ``Edge diodes: 880 at macro inputs, 1187 at
                                   cells driven by macros``; global route
                                   ``worst slack max -0.41``, ``tns max -3.37``
                                   (S3: -0.12, -1.19); routed with ``Number of
                                   violations = 0``; 1 h 39 min
07 top parasitics          13:09   stamp written
08 top ECO                 13:39   ``worst slack max -0.66``, ``tns max
                                   -28.33``, ``worst slack min -0.05`` on
                                   sign-off's extraction before the repair (S3:
                                   -0.58, -30.58, -0.04); ``520 cells changed,
                                   998 nets to route again``; ``worst slack max
                                   0.10``, ``worst slack min 0.06`` after it
09 top ECO parasitics      13:42   stamp written
10 top second ECO round    14:14   ``worst slack max -0.09``, ``tns max -0.17``,
                                   ``worst slack min 0.27`` before the repair
                                   (S3: -0.23, -1.10, +0.27); ``worst slack max
                                   0.05`` after it
11 top eco2 parasitics     14:17   stamp written
12 top third ECO round     stopped at 14:55 for run S7
=========================  ======  ================================================

Step 18's miss
--------------

The net from ``A_DOUT[16]`` of the SRAMs of ``g_lookup[0]`` and
``g_lookup[3]`` carries 0.0588 pF of wire in sign-off's SPEF, at a unit of
1.12 pF at the slow corner, so with its two loads it reads 71.8 fF against the
SRAM pin's limit of 64. The net is the same in the flow, the first ECO and the
second (an SRAM output with two loads, unbuffered); in P10 and P11 the worst
SRAM output load was 63.2 fF. The likely cause, not traced, is that the diodes at
the SRAM inputs take room in the rows in front of the SRAM pins, so that the
read data's loads sit farther away. Neither the flow's repairs nor the ECO's ``repair_design`` buffer a net
that an SRAM drives: on S6's tree-stage database the global-route stage run
again with ``CAP_MARGIN = 15`` found 15 capacitance violations instead of 5,
and still left the worst SRAM output net at 63.8 fF of estimated load
(65.1 fF without the margin), above the 54.4 fF that the margin asks. The
top's ECO has the same limit at partition outputs and buffers them beside
the pin (``ECO_BLOCK_OUTPUT_BUFFER``), but it skips the SRAMs.

The fix needs a buffer beside each SRAM output whose net runs far, made in
the partition's flow or its first ECO, and so a run from step 01. S6 was left
to go on, so that the top's rounds, flat timing and the strict antenna check
of a build with the diodes are seen, and its figures stand for that build
only.

The partition's GDS of step 17 passes the strict antenna deck on its own
(``ANTENNA PASS``, 0 items over 220, one gate at a ratio of 200.0 listed;
``runs/antenna_s6_part_excerpt.txt``), where S4's partition had two SRAM
inputs at 221.5 and 256.6. That check ran beside the run, outside
``make signoff``; step 28 checks the top's GDS with the partitions merged.

The fix, ``ECO_MACRO_OUTPUT_CAP`` in ``flow/common/eco.tcl`` (0.054 pF for the
partition's two ECOs), was tried beside the run on S6's routed partition with
the first ECO's settings: ``ECO: 24 SRAM outputs over 54.0 fF buffered`` (the
worst read 77.0 fF on the routed partition before the ECO), ``210 cells
changed``, detailed route ``Number of violations = 0``, and ``worst slack max
0.12``, ``worst slack min 0.24`` after it, the ECO's own closing figures. Its
sign-off run was not made. S6 was stopped in step 12 at 14:55, and run S7, ``make signoff`` from
step 01 in a fresh clone of 0f65f80 (the fix included) with an empty build
folder, was started in its place at 14:55; it had not passed a step at this
writing, and goes on from its stamps where its build folder is kept.
