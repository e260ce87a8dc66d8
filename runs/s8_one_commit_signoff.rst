S8 make signoff at one commit
=============================

Run S8 is ``make signoff`` from step 01 in a fresh clone with an empty
``build`` folder, at 8 flow threads and ``signoff run -j 8`` (the defaults,
as in S3, S4 and S6). The specification's folder is linked beside the clone,
so that the command's ``lock`` check compares in the whole runs. It is the
first run with a buffer beside every SRAM output loaded over 54 fF in the
partition's ECOs (``ECO_MACRO_OUTPUT_CAP``), the fix of S6's miss at step 18,
besides S6's edge diodes and strict antenna check.

How it ran
----------

* 15:30 on 2026-12-23, at 1573f34: ``make signoff`` from an empty build
  folder. Step 01 ended at 17:06 (1 h 36 min).
* 17:07: the run was stopped while step 02 began, and started again on
  82a7c4c, which gives the parasitics steps their own input sets (the
  parasitics check's pending rows, no recorded figures, no bench), writes each
  step's start and end time into the log, and makes steps 18 and 20 judge the
  release bars. Step 01's inputs were unchanged, and the log printed ``make
  signoff: step 01_part_flow kept, its inputs unchanged``.
* Before step 18 the clone took 50ee92b, whose pending list no longer holds
  the row of S6's SRAM output load, so that the partition's release-bar run
  judges it, and 6239aaf, which adds step 29 (the known-risk reports). Neither
  changes an input of steps 01 to 17.

Each step's stamp holds the hash of every file it read; a step whose stamp
matches a commit's files is a step of a run at that commit.

Steps so far
------------

Step 01's start is that of the first invocation; the rest are the times in
the log's step lines.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 partition flow          17:06   routed with ``Number of violations = 0``;
                                   1 h 36 min
02 partition parasitics    17:09   stamp written
03 partition ECO           17:34   ``worst slack max -0.25``, ``worst slack min
                                   0.24`` on sign-off's extraction before the
                                   repair, as in S6; 24 SRAM outputs buffered
                                   beside their pins
                                   (loads of 56.2 to 85.7 fF on sign-off's
                                   extraction), 12 drivers of SRAM inputs
                                   resized; ``210 cells changed, 279 nets to
                                   route again``; routed with ``Number of
                                   violations = 0``; ``worst slack max 0.12``,
                                   ``worst slack min 0.24`` after it (the flow's
                                   extraction)
04 partition ECO           17:37   stamp written
parasitics
05 partition views         17:39   stamp written
17 partition second ECO    17:55   2 more SRAM outputs buffered (58.8 and 54.5
                                   fF); five balance buffers out after four
                                   ``clk_h`` gates, as in S3, S4 and S6; ``13
                                   cells changed, 20 nets to route again``;
                                   ``worst slack max 0.02``, ``worst slack min
                                   0.24`` after it (the flow's extraction)
18 partition whole run,    18:21   ``SIGNOFF PASS bittern_part: 30 passed; not
release bars                       applicable: frozen, rebuilt, levels,
                                   faults``, 26 min: setup +0.017 ns (func,
                                   slow), hold +0.045 ns (shift, fast); worst
                                   SRAM output load 51.03 fF (at most 64; S6:
                                   71.82), worst SRAM input slew 0.4956 ns (at
                                   most 0.5952); static drop 0.140%, 135.8 mW;
                                   mutants 27 of 30 and 15 of 20; lines 100%,
                                   branches 99.0%; ``PASS lock``, ``PASS
                                   goals`` (die area 2,365,606 um2 against
                                   2,366,000), ``PASS drc`` (1,552 s), ``PASS
                                   lvs`` (1,440 s), ``PASS record`` against the
                                   figures recorded before this run
06 top flow                19:23   ``Edge diodes: 880 at macro inputs, 1187 at
                                   cells driven by macros``; global route
                                   ``worst slack max -0.17``, ``tns max -1.13``
                                   (S6: -0.41, -3.37); routed with ``Number of
                                   violations = 0``; 1 h 44 min beside steps 17
                                   and 18
07 top parasitics          19:25   stamp written
08 top ECO, round 1        19:56   ``worst slack max -0.83``, ``tns max
                                   -39.43``, ``worst slack min 0.00`` on
                                   sign-off's extraction before the repair (S6:
                                   -0.66, -28.33, -0.05); 254 partition outputs
                                   reaching over 200 um buffered beside their
                                   pins; ``465 cells changed, 884 nets to route
                                   again``; routed with ``Number of violations
                                   = 0``; ``worst slack max 0.09``, ``worst
                                   slack min 0.24`` after it (the flow's
                                   extraction)
09 top parasitics, round 1 19:59   stamp written
10 top ECO, round 2        20:27   ``worst slack max -0.16``, ``tns max -2.17``
                                   on sign-off's extraction before the repair
                                   (S6: -0.09); hold session from ``worst slack
                                   min -0.10`` to 0.06; ``1846 cells changed,
                                   5106 nets to route again``; routed with
                                   ``Number of violations = 0``; ``worst slack
                                   max 0.10``, ``worst slack min 0.25`` after it
11 top parasitics, round 2 20:29   stamp written
12 top ECO, round 3        20:46   ``worst slack max -0.04``, ``tns max -0.08``
                                   on sign-off's extraction before the repair;
                                   the setup repair stopped on ``RSZ-0074``
                                   (``u_config/_1271_``, a route to 1 of 4
                                   pins) and fell back to resizing, as recorded
                                   in ``e1_eco_buffer_trees.rst``; routed with
                                   ``Number of violations = 0``; ``worst slack
                                   max 0.01``, ``worst slack min 0.25`` after it
13 top parasitics, round 3 20:48   stamp written
14 top ECO, round 4        (runs)  ``worst slack max -0.01``, ``tns max -0.01``
                                   on sign-off's extraction before the repair
=========================  ======  ================================================

S8 ended there: the session ended while round 4 ran, and the next session
began on a new machine without S8's clone and build. Run S9 repeats it from
step 01 at the same inputs of steps 01 to 17 (``s9_one_commit_signoff.rst``).
