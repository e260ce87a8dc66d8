S1 make signoff from a clean checkout
=====================================

Run S1 is ``make signoff`` in a fresh clone of the repository with an empty
``build`` folder inside it, at 8 flow threads and ``signoff run -j 8``. The
clone was made at 7709ab3 and pulled forward between its steps; no commit it
was pulled to changed a file that a finished step had read.

Steps 01 to 03 (clone of 7709ab3)
---------------------------------

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 partition flow          02:24   synthesis 00:43, routed with 0 violations;
                                   1 h 41 min
02 partition parasitics    02:26   ``PASS  parasitics   3 of 3 items passed``
03 partition ECO           02:45   flow extraction after the repair: setup
                                   +0.13 ns, hold +0.23 ns, as in P10
=========================  ======  ================================================

The partition's ECO database ``eco/6_final.odb`` is byte for byte the one of
run P10 (``cmp`` against the working build). The step that followed was then
a whole sign-off run of this first ECO. It was stopped twice before its end:
once to free memory for the top's whole run of T8, and once by the end of a
working session, with 27 checks passed and its DRC running.

Steps regrouped (705d904)
-------------------------

Only the parasitics of that whole run served a later step (the partition's
views), and the partition's final database is judged whole later anyway.
Step 04 became a parasitics run of the first ECO, the same run that the old
step 17 made, and the partition's second ECO and its whole run (steps 17 and
18) moved beside the top's rounds (steps 06 to 16) under ``make -j2``, since
they need only the first ECO. The run went on from step 04.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
04 partition ECO           06:17   ``PASS  parasitics``
parasitics
05 partition views         06:20   LEF and the three Liberty views byte for byte
                                   those of P10
17 partition second ECO    06:37   ``eco2/6_final.odb`` and ``6_final.v`` byte for
                                   byte those of P11
18 partition whole run     08:20   ``SIGNOFF PASS bittern_part: 29 passed; not
                                   applicable: frozen, rebuilt, levels, goals,
                                   faults`` (DRC 6,179 s, LVS 1,207 s, mutants
                                   1,170 s, beside the top's steps)
06 top flow                08:10   see below; 1 h 50 min
07 top parasitics          08:14   ``PASS  parasitics``
08 top ECO                 08:49   flow extraction after the repair: setup
                                   +0.10 ns, hold +0.23 ns (T8: +0.10, +0.24)
09 top ECO parasitics      08:52   ``PASS  parasitics``
=========================  ======  ================================================

The partition's whole run gives the figures of P11: setup +0.128 ns (func,
slow), hold +0.050 ns (func, fast) and +0.048 ns (shift, fast), static drop
0.140%, 135.8 mW on the workload, lines 100% and branches 99.0%, mutants 90%
of the ``all`` draw and 95% of ``control``. Its ``record`` check, which P11's
run did not apply, passed 18 of 18 items against ``runs/signoff.csv``.

The top is not T8 byte for byte. Its synthesis netlist is the same, and its
databases are equal to T8's up to the tap cells; from the power grid on they
differ, because the top's floorplan now makes the supply pins on the straps
over the partitions (``flow/top/pdn_parts.tcl``), which T8 received in its
third ECO round. Its own figures:

* global route: ``worst slack max -0.12``, ``tns max -1.19`` (T8 -0.30 and
  -5.02), no overflow;
* detailed route: ``Number of violations = 0``.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
10 top second ECO round    09:24   ``make signoff: step 10_top_eco2`` ended with
                                   its stamp
11 top eco2 parasitics     09:27   ``PASS  parasitics``
12 top third ECO round     --      running when the working session ended, which
                                   stopped every run
=========================  ======  ================================================

Run S1 ends here, with steps 01 to 11, 17 and 18 of 27 passed. Before the
next session the machine was replaced, and the cache folder that held the
clone, its ``build`` folder and its stamps was not carried over, so no step of
S1 can be kept. Its logs went with it; the figures above were taken from them
while the run went on. ``make signoff`` starts again from step 01 in a fresh
clone as run S2 (``runs/s2_clean_signoff.rst``).
