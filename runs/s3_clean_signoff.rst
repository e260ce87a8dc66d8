S3 make signoff from a clean checkout, a third time
===================================================

Run S2 (``s2_clean_signoff.rst``) reached step 15 of 27 before a session's
end stopped it, and the machine that held its clone, build and stamps was then
replaced, so none of its steps could be kept. Run S3 is ``make signoff`` from
step 01 in a fresh clone of 2abd6b7 (which holds the ECO's fallback to
resizing only on ``RSZ-0074``) with an empty ``build`` folder, at 8 flow
threads and ``signoff run -j 8``, started at 18:04 on 2026-12-22. The
specification's folder is linked beside the clone, so that the command's
``lock`` check compares in the whole runs.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 partition flow          19:40   routed with ``Number of violations = 0``;
                                   1 h 36 min
02 partition parasitics    19:43   stamp written
03 partition ECO           20:02   ``worst slack max 0.01``, ``worst slack min
                                   0.23`` on sign-off's extraction before the
                                   repair; ``worst slack max 0.13``, ``worst
                                   slack min 0.23`` after it, the flow's
                                   extraction (as in S1, S2 and P10)
04 partition ECO           20:05   stamp written
parasitics
05 partition views         20:07   stamp written
17 partition second ECO    20:25   stamp written
06 top flow                --      running from 20:07
18 partition whole run     --      running from 20:25
=========================  ======  ================================================

This machine runs the flow about as fast as S1's and 2.5 times as slowly as
S2's (partition flow 1 h 36 min, against 39 min in S2 and 1 h 41 min in S1),
so at S2's step times scaled by 2.5 the top's fifth round ends about seven
hours after the start, and the whole run does not fit in one working session;
it goes on from its stamps while the machine and its cache folder are kept.

The later steps are recorded as they end.
