S9 make signoff at one commit
=============================

Run S9 is ``make signoff`` from step 01 in a fresh clone with an empty
``build`` folder, at 8 flow threads and ``signoff run -j 8`` (the defaults, as
in S3, S4, S6 and S8). The specification's folder is linked beside the clone,
so that the command's ``lock`` check compares in the whole runs. Its steps 01
to 17 have the same inputs as S8's (no file under ``rtl``, ``designs``,
``sdc``, ``flow`` or ``signoff`` changed between 82a7c4c and 245ece5), so at
the same thread counts it is expected to repeat S8's partition.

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
18 partition whole run,    22:58   ``SIGNOFF PASS bittern_part: 30 passed; not
release bars                       applicable: frozen, rebuilt, levels,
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
08 top ECO, round 1        (runs)  ``worst slack max -0.83``, ``tns max
                                   -39.43`` on sign-off's extraction before the
                                   repair, as in S8
=========================  ======  ================================================

The run goes on; this record is completed as it ends.
