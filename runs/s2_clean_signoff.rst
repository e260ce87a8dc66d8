S2 make signoff from a clean checkout, again
============================================

Run S1 (``s1_clean_signoff.rst``) reached step 11 of 27 before a session's
end stopped it, and the machine that held its clone and stamps was then
replaced, so none of its steps could be kept. Run S2 is ``make signoff`` from
step 01 in a fresh clone of 50fd055 with an empty ``build`` folder, at 8 flow
threads and ``signoff run -j 8``, started at 14:13 on 2026-12-22.

The replacement machine runs the flow about 2.6 times as fast as S1's did
(partition flow 39 min against 1 h 41 min), so the whole run may now fit in
one working session; where it does not, it goes on from its stamps, which
holds only while the machine and its cache folder are kept.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 partition flow          14:52   routed with ``Number of violations = 0``;
                                   39 min
02 partition parasitics    14:54   stamp written
03 partition ECO           15:01   ``worst slack max 0.01``, ``worst slack min
                                   0.23`` on sign-off's extraction before the
                                   repair; ``worst slack max 0.13``, ``worst
                                   slack min 0.23`` after it, the flow's
                                   extraction (S1 and P10: +0.13, +0.23)
04 partition ECO           15:02   stamp written
parasitics
05 partition views         15:03   stamp written
17 partition second ECO    15:10   stamp written
06 top flow                15:53   global route ``worst slack max -0.12``,
                                   ``tns max -1.19``, as in S1; 43 min
07 top parasitics          15:55   stamp written
08 top ECO                 16:10   stamp written
09 top ECO parasitics      16:11   stamp written
10 top second ECO round    16:26   stamp written
11 top eco2 parasitics     16:27   stamp written
12 top third ECO round     16:54   **failed**: ``[ERROR RSZ-0074] Failed to build
                                   tree from global routes for pin
                                   'u_config/_4607_/Y' and net 'u_config/_2078_'
                                   at grid (925200, 2221200): found route to 1
                                   pins, expected 2`` (``eco.tcl, 410``, in
                                   ``repair_timing -setup``, after its first
                                   moves: 1 cell resized and 6 pin swaps, WNS
                                   -0.168 to +0.008 ns of 41 endpoints)
18 partition whole run     15:53   ``SIGNOFF PASS bittern_part: 28 passed; not
                                   applicable: lock, frozen, rebuilt, levels,
                                   goals, faults`` (DRC 2,576 s, LVS 596 s,
                                   mutants 582 s)
=========================  ======  ================================================

No database of S1, P10 or P11 is left on this machine, so S2's cannot be
compared with theirs byte for byte; the figures above are the same.

The partition's whole run gives the figures of S1 and P11: setup +0.128 ns
(func, slow), hold +0.050 ns (func, fast) and +0.048 ns (shift, fast), static
drop 0.140%, 135.8 mW, lines 100% and branches 99.0%, mutants 90% of the
``all`` draw and 95% of ``control``; its ``record`` check passed.

Its ``lock`` check was not applicable. The check compares the project's lock
against the lock in the specification's folder, which it looks for beside the
clone. On the replacement machine no such folder stood beside the clone, and
the check reported that nothing was compared. With that folder linked beside
the clone, ``signoff run signoff/bittern_part.toml --only lock`` on the same
clone printed ``PASS lock 2 of 2 items passed``; the top's whole run (step 20)
compares the lock in the same run.

Step 12 is a miss of ``make signoff``. The round's setup repair runs with
every move (round 3 gives no ``ECO_SETUP_ARGS``), and the resizer stopped on
a net whose global route in the session no longer reached both of its pins.
S1 was stopped inside the same step, and T8's third round, on a database that
differed from the power grid on, ran through it. Rounds 4 and 5 already skip
pin swaps (``-sequence sizeup,sizedown -skip_pin_swap``), since a swapped pin
leaves its nets without parasitics in the session (``flow/common/eco.tcl``);
whether a swap left this net's route behind was not established from the log,
which does not name the moves per net. A second try of step 12 with
``ECO_SETUP_ARGS="-skip_pin_swap"`` added (in the clone only, not committed)
stopped with the same line at iteration 0, before any move, so a pin swap is
not the cause: the net's global route in the session was already short of a
pin. The same driver had given ``[WARNING RSZ-0075] makeBufferedNet failed
for driver u_config/_4607_/Y`` twice in each of rounds 1 and 2, where the
repair went on.

``flow/common/eco.tcl`` now catches ``RSZ-0074`` in the setup repair and makes
the repair again by resizing only (``-sequence sizeup,sizedown
-skip_pin_swap``, the moves of rounds 4 and 5), and fails on any other error.
It changes nothing in a round that does not meet the error, so steps 03, 08,
10 and 17 are kept. ``make signoff`` in the clone went on from step 12 with it
(17:15): ``ECO: setup repair stopped with RSZ-0074; repaired again by resizing
only``, then 38 endpoints repaired to a worst slack of +0.046 ns in the
session (the 6 pin swaps made before the error kept), and the round went on to
its detailed route.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
12 top third ECO round     17:29   with the fallback: detailed route ``Number of
                                   violations = 0``; flow extraction after the
                                   repair ``worst slack max 0.05``, ``worst
                                   slack min 0.27``
13 top eco3 parasitics     17:31   stamp written
14 top fourth ECO round    17:39   detailed route ``Number of violations = 0``;
                                   flow extraction after the repair ``worst slack
                                   max -0.05``, ``worst slack min 0.27`` (the
                                   step ends on the flow's exit status; slack is
                                   judged in the top's whole run, step 20)
15 top eco4 parasitics     --      running at 17:40 when the session ended
=========================  ======  ================================================

The session's end stopped the run inside step 15, and the machine was then
replaced again, so S2's clone, build and stamps were lost with it; steps 15,
16 and 19 to 27 did not run in S2. Run S3 (``s3_clean_signoff.rst``) starts
``make signoff`` again from step 01.
