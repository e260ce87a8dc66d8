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
06 top flow                21:59   global route ``worst slack max -0.12``,
                                   ``tns max -1.19``, as in S1 and S2; 1 h 52 min
07 top parasitics          22:02   stamp written
08 top ECO                 22:33   ``worst slack max -0.58``, ``tns max
                                   -30.58``, ``worst slack min -0.04`` on
                                   sign-off's extraction before the repair;
                                   detailed route ``Number of violations = 0``;
                                   ``worst slack max 0.10``, ``worst slack min
                                   0.23`` after it, the flow's extraction (S1:
                                   +0.10, +0.23)
09 top ECO parasitics      22:36   stamp written
10 top second ECO round    23:08   ``worst slack max -0.23``, ``tns max
                                   -1.10``, ``worst slack min 0.27`` on
                                   sign-off's extraction before the repair;
                                   ``Number of violations = 0``; ``worst slack
                                   max 0.02``, ``worst slack min 0.27`` after
                                   it, the flow's extraction
11 top eco2 parasitics     23:11   stamp written
12 top third ECO round     23:45   ``worst slack max -0.17``, ``tns max
                                   -0.26``, ``worst slack min 0.27`` on
                                   sign-off's extraction before the repair; the
                                   setup repair stopped with ``[ERROR
                                   RSZ-0074]`` on net ``u_config/_2078_`` at the
                                   same grid point as in S2, and the ECO printed
                                   ``ECO: setup repair stopped with RSZ-0074;
                                   repaired again by resizing only`` and went on
                                   (88 cells changed, 234 nets routed again);
                                   ``Number of violations = 0``; ``worst slack
                                   max 0.05``, ``worst slack min 0.27`` after
                                   it, the flow's extraction (S2: +0.05, +0.27)
13 top eco3 parasitics     23:48   stamp written
14 top fourth ECO round    00:09   ``worst slack max -0.08``, ``tns max
                                   -0.13``, ``worst slack min 0.27`` on
                                   sign-off's extraction before the repair;
                                   ``Number of violations = 0``; ``worst slack
                                   max -0.05``, ``tns max -0.05``, ``worst slack
                                   min 0.27`` after it, the flow's extraction
                                   (S2: -0.05, +0.27)
15 top eco4 parasitics     00:13   stamp written
16 top fifth ECO round     00:33   ``worst slack max -0.05``, ``tns max
                                   -0.05``, ``worst slack min 0.27`` on
                                   sign-off's extraction before the repair; the
                                   resizing repair (``-sequence sizeup,sizedown
                                   -skip_pin_swap``) ended ``Unable to repair all
                                   setup violations`` at ``-0.049`` ns with 3
                                   endpoints short, the worst
                                   ``u_config/response_data[30]``;
                                   ``Number of violations = 0``; ``worst slack
                                   max -0.05``, ``worst slack min 0.27`` after
                                   it, the flow's extraction
19 partition views and     00:36   stamp written
top GDS
20 top whole run           01:16   **miss**: ``SIGNOFF FAIL bittern_top (not
                                   signed off): 30 passed; failed: slack; not
                                   applicable: frozen, rebuilt, faults``:
                                   ``fail setup/func/slow_1p08V_125C: -0.04888
                                   ns (at least 0), u_part3/cfg_tbl_ack to
                                   u_config/response_data[30]$_DFFE_PN0P_/D; 1
                                   of 16943 endpoints miss``; hold +0.062 ns
                                   (fast, both modes), static drop 0.164%,
                                   670 mW, mutants 96.7% of ``all`` and 80% of
                                   ``control``; ``PASS lock``, ``PASS drc``
                                   (2,405 s), ``PASS lvs``, ``PASS record``
21 flat timing             01:34   **miss**: ``FLAT TIMING FAIL``; slow func
                                   skew between clk_s and the divided clocks
                                   0.767 ns (limit 0.5): ``clk_q`` launch
                                   ``u_fcmd/clear[0]`` to ``clk_s`` capture
                                   ``u_cluster/g_unit[0].u_capture/g_lane[8].clear_held``
                                   (setup side); every other figure passed: slow
                                   func setup +0.064 ns, hold +0.234 ns, skew
                                   within ``clk_s`` 0.579 ns, insertion
                                   ``clk_s`` 4.091 ns; fast func hold +0.056 ns,
                                   skew between clk_s and the divided clocks
                                   0.233 ns; fast shift hold +0.03 ns
22 IR sum                  01:34   ``IR SUM PASS: 0.305 % (3.65 mV) against
                                   3.000 %`` (partition 0.140%, top 0.164%)
23 scan flush, partition   01:37   ``SCAN FLUSH PASS`` (6 chains, 0 ending on a
                                   synchronizer's first stage)
24 scan flush, top         01:48   ``SCAN FLUSH PASS`` (31 chains)
25 reset X                 01:48   ``RESET X PASS``
26 fill lead               01:48   ``FILL LEAD PASS``
27 hand-off views          01:50   ``HANDOFF PASS``
=========================  ======  ================================================

This machine runs the flow about as fast as S1's and 2.5 times as slowly as
S2's (partition flow 1 h 36 min, against 39 min in S2 and 1 h 41 min in S1),
so at S2's step times scaled by 2.5 the top's fifth round ends about seven
hours after the start, and the whole run does not fit in one working session;
it goes on from its stamps while the machine and its cache folder are kept.

The partition's whole run (step 18) gives the figures of S1, S2 and P11:
setup +0.128 ns (func, slow), hold +0.050 ns (func, fast) and +0.048 ns
(shift, fast), static drop 0.140%, 135.8 mW, lines 100% and branches 99.0%,
mutants 90% of the ``all`` draw and 95% of ``control``; its ``record`` check
passed, and with the specification's folder beside the clone its ``lock``
check compared and passed in the same run.

Step 20's one miss is the path that the third round could not buffer. There
the setup repair met ``RSZ-0074`` on ``u_config/_2078_``, the net of
``u_config/_4607_``, and the fallback repaired by resizing only; the path from
``u_part3/cfg_tbl_ack`` through ``_4607_`` ends in ``u_config/_4628_``
(``sg13g2_nor3_2``) driving 0.168 pF at 1.64 ns of slew into the register's
``a21o``. A timing session on eco4's database with its sign-off parasitics
(slow corner, func; fast corner, func and shift) read the register's setup
slack on every path it launches at 4.5 ns and more, and its hold at the D pin
at 0.350 ns at the fast corner in both modes, so a clock delay in front of it
has room on both sides. The fifth round's resizing alone had ended at
-0.049 ns.

Trial ``eco5b``, in the same clone beside step 20 and outside ``make
signoff``: the fifth round again from eco4 with the Makefile's
``TOP_ECO5_ARGS`` at 8 threads and ``ECO_CLOCK_DELAY='u_config/response_data?30??_DFFE_PN0P_
sg13g2_buf_2'`` added. The ECO printed ``ECO: sg13g2_buf_2 in front of the
clock pin of u_config/response_data[30]$_DFFE_PN0P_, on
clknet_leaf_50_clk_s_north_regs``, the resizing ended at +0.010 ns in the
session, detailed route ``Number of violations = 0``, and the flow's
extraction read ``worst slack max 0.01``, ``worst slack min 0.27``. ``signoff
run signoff/bittern_top.toml -D top_variant=eco5b --only parasitics,slack``
then printed ``PASS slack 42 of 42 items passed``: setup +0.055 ns (func,
slow), hold +0.062 ns (fast, both modes), the same hold as eco5. The Makefile
now gives the fifth round that clock delay; ``make signoff`` has not yet run
with it, so step 20 stands as a miss of S3 until it does.

Flat timing's slow-corner miss was 0.442 ns on T8 ``eco5`` with P11 (the same
pair of clocks, ``clk_q`` to ``clk_s``). In S3 the ``u_cluster`` registers on
``clk_s`` arrive at 3.317 to 3.560 ns (mean 3.454) and the ``u_fcmd``
registers on ``clk_q`` at 3.737 to 3.916 ns, and ``clk_h`` inside the
partitions reads 3.989 ns of insertion against P11's 3.869. Where S3's clock
arrivals part from T8's has not been traced: the rounds that differ from T8
start at the third, which changed no clock buffer (``0 clock buffers over a
fanout of 8 split``), so the cause may lie earlier. It is open, and the fifth
round's new clock delay (a ``u_config`` register, which exchanges data with
``pclk`` only) does not touch it.

S3 ran to its end at 01:50 on 2026-12-23 (7 h 46 min) and printed ``make
signoff: misses:`` with ``bittern_top sign-off`` and ``flat timing``; every
other step passed.
