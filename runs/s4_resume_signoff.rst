S4 make signoff resumed in S3's clone from the top's fifth round
================================================================

This machine kept run S3's clone, build folder and stamps
(``s3_clean_signoff.rst``) into the next session. S3 had ended with two
misses: the top's whole run (``SIGNOFF FAIL bittern_top: 30 passed; failed:
slack``, -0.049 ns at ``u_config/response_data[30]``) and flat timing (skew
between ``clk_s`` and the divided clocks 0.767 ns at the slow corner against
0.5). Both come after the top's fourth ECO round, so the fifth round was
changed, the clone pulled, and ``make signoff`` run again there with the
stamps of steps 16 and 19 to 27 removed, which reruns the fifth round and
everything that the top's final database feeds.

Steps 01 to 15, 17 and 18 are S3's, made at 2abd6b7. The commits since then
change the fifth round's settings (``TOP_ECO5_ARGS``), add the clock gate
buffer (``flow/common/gate_drive.tcl``), let ``ECO_UNDELAY`` take several
branches, and change the ECO's route in one way that every round would meet:
a net without a wire or a guide is made anew so that the incremental route
takes it, and the round stops if any net is left without a wire. Rounds 1 to
4 in S3 ran without that; their sign-off parasitics checks (steps 09, 11, 13
and 15) found every loaded net extracted. The records and documents changed
too.

Cause of the flat skew
----------------------

A timing session on S3's final netlists and sign-off parasitics (slow corner,
func, the flat script's setup) expanded the clock paths of the worst pair,
``u_fcmd/clear[0]`` on ``clk_q`` to
``u_cluster/g_unit[0].u_capture/g_lane[8].clear_held`` on ``clk_s``. The
``clk_q`` gate ``u_phase/u_gate_q/u_gate`` (``sg13g2_slgcp_1``) took 1.149 ns
and the root of its tree, ``clkbuf_0_clk_q``, 0.517 ns behind it; the tree
stage had placed that root at (1609, 2347) um, 1.0 mm from the gate at
(2430, 2132) um, so the gate drove the wire alone. Its registers then arrived
at 3.675 to 3.916 ns, against 3.317 to 3.560 ns for the ``u_cluster``
registers on ``clk_s`` that they exchange data with.

Listing every register pair over 0.3 ns in that session showed a second pair
of clocks over the limit, hidden behind the first: ``clk_h`` in the
partitions to ``clk_s`` in ``u_cluster`` read 0.523 ns
(``u_part0/u_results/res_energy[131]`` to
``u_cluster/g_unit[0].u_capture/g_lane[6].next_energy[12]``). The partitions'
``clk_s`` arrived at 3.586 to 3.628 ns on average, about 0.1 ns later than in
run T8 (``t8_eco_rounds.rst``: 3.487 to 3.512 ns), and P11 had taken that pair
to 0.402 ns on T8's top.

Trials
------

Each trial is the fifth round again from S3's ``eco4`` with the Makefile's
round-5 settings of bbcb894 and a buffer after the ``clk_q`` gate, at 4 flow
threads, then ``signoff run ... --only parasitics,slack`` and
``scripts/flat_timing.sh --modes func``. All three routed with ``Number of
violations = 0``.

=============  ==================  =========================  ====================================
Trial          Buffer after gate   ``clk_q`` insertion, slow  Result
=============  ==================  =========================  ====================================
eco5c          ``sg13g2_buf_2``    3.622 ns (S3: 4.112)       flat skew 0.529 ns (``clk_h`` to
                                                              ``clk_s``); ``clk_q`` pairs now the
                                                              other way, 0.489 and -0.517 ns;
                                                              ``fail output_hold/shift/fast``:
                                                              -0.0396 ns at ``trig_frame[10]``,
                                                              97 of 210 endpoints
eco5d          ``sg13g2_buf_4``    3.297 ns                   flat skew 0.811 ns; output hold in
                                                              shift mode failed at all three
                                                              corners, down to -0.122 ns
eco5e          ``sg13g2_buf_1``    4.319 ns                   ``PASS slack``; flat skew 0.981 ns
=============  ==================  =========================  ====================================

The ``trig_frame`` outputs come from ``clk_q`` registers, which the shift mode
clocks through the same gate and times against the mean ``clk_s`` arrival, so
the gate's registers cannot move much earlier than the rest of ``clk_s``
without hold repair at those outputs. The three trials also read flat setup
at -0.008 ns from ``adc_data[165]``, a path that S3's 8-thread round had left
at more than +0.078 ns; the trials ran at 4 threads, whose routes differ.

A timing session on ``eco4`` at the fast corner checked how a session can see
the buffer before it is routed. With the buffer's output left without
parasitics, the session read ``clk_q`` 0.371 ns earlier than without the
buffer; with the gate's reduced wire model (pi model and Elmore delays from
sign-off's parasitics) set on the buffer's output it read 0.145 ns earlier.
On the routed trial eco5c sign-off's shift-mode output hold at
``trig_frame[10]`` (fast) moved by 0.121 ns against S3's eco5 (+0.081 to
-0.040 ns), the nearest sign-off figure to the move of ``clk_q`` there.
``flow/common/gate_drive.tcl`` does this in both sessions of the round.

Fix
---

The fifth round (``Makefile``, ``TOP_ECO5_ARGS``) now puts an
``sg13g2_buf_1`` and an ``sg13g2_buf_2`` after the ``clk_q`` gate, the extra
stage giving back about 0.1 ns of eco5c's 0.46 ns, and takes one of the seven
chain buffers out of the partitions' branch (``ECO_UNDELAY='south 1 parts
1'``). Its hold session (``eco_hold.tcl``, shift mode, fast corner) times the
same buffers with the wire model in place, repairs, and takes them out again
before ``eco.tcl`` inserts them for good. In S3's top whole run the worst
setup into a partition was +0.42 ns and the worst hold out of one +0.29 ns
(fast), the room the partitions' earlier clock uses.

First attempt
-------------

``make signoff`` in the clone from 03:13 (commit 25509e4), at 8 flow threads
and ``signoff run -j 8``. The hold session printed::

  ECO: wire model at u_phase/u_gate_q/u_gate/GCLK: C2 25.7 fF, Rpi 344.7 ohm, C1 161.1 fF, 1 loads
  ECO: sg13g2_buf_1 sg13g2_buf_2 after u_phase/u_gate_q/u_gate, driving clk_q
  ECO hold: slack with the buffers after the clock gate
  worst slack min -0.06
  tns min -3.90
  [INFO RSZ-0032] Inserted 113 hold buffers.
  ECO: buffers after u_phase/u_gate_q/u_gate taken out again

and the round routed with ``Number of violations = 0`` (flow extraction
``worst slack max 0.08``, ``worst slack min 0.27``). Step 20's whole run then
printed ``PASS slack 42 of 42`` and ``PASS electrical 19 of 19``, but::

  FAIL  parasitics   0 of 3 items passed, 312 s
        fail slow_1p08V_125C: 113 of 53175 loaded nets have no or partial parasitics (unrouted or open?): net20200, net20201, net20202, net20203, net20204 and 108 more

``net20200`` joins ``hold20204/X`` to the output buffer ``output1502/A``: the
nets after the 113 new hold buffers had no wire in the final database. The
hold session makes them without a route, and the ECO's incremental route takes
only the nets made or changed after it starts; destroying the wire of a net
that has none changes nothing. The run was stopped during step 20's DRC.

Flat timing on that attempt's final netlist and parasitics, with the 113 short
nets read without parasitics (a copy of the script that does not stop on
them, so not a sign-off figure): skew between ``clk_s`` and the divided clocks
0.433 ns slow (``clk_q`` to ``clk_s``; ``clk_h`` to ``clk_s`` 0.427 ns) and
0.233 ns fast, ``clk_q`` insertion 3.771 ns, the ``u_cluster`` registers on
``clk_q`` at 3.354 to 3.437 ns, slow setup +0.019 ns, fast hold +0.056 ns.

Second attempt
--------------

Commit 346fecb connected a pin of each such net again, to put it in the
incremental route, and made the round stop if any net it meant to route had
no wire afterwards. ``make signoff`` from 03:49: the round printed ``ECO: 1343
cells changed, 2250 nets to route again, 116 of them without a wire``, routed
with ``Number of violations = 0``, and then stopped on the new check::

  Error: eco.tcl, 545 ECO: 113 nets left without a wire after the route: net20299 net20289 net20276 net20246 net20298 net20254 net20257 net20242 net20274 net20297

A session of the flow's own on the round's hold database repeated it: with a
pin of ``net20200`` connected again, ``global_route -end_incremental``
printed ``rerouting 0 nets``; with the net made anew under its name and its
pins moved over, it printed ``rerouting 1 nets`` and the net had 6 guides.
Commit aa33dd1 makes every such net anew.

Third attempt
-------------

``make signoff`` in the clone from 04:10 (commit aa33dd1), at 8 flow threads
and ``signoff run -j 8``.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 to 15, 17, 18           (S3)    kept from S3's stamps (``make signoff: step
                                   ... kept from an earlier run``)
16 top fifth ECO round     04:29   hold session as in the first attempt (113
                                   hold buffers, ``worst slack min 0.06``
                                   after the repair); ``ECO: 1343 cells
                                   changed, 2250 nets to route again, 116 of
                                   them made anew``; the setup repair
                                   (resizing only) ended ``Unable to repair
                                   all setup violations`` against its
                                   0.10 ns margin, as in S3; ``Number of
                                   violations = 0``, no net left without a
                                   wire; ``worst slack max 0.08``, ``worst
                                   slack min 0.27``, the flow's extraction
19 partition views and     04:31   stamp written
top GDS
20 top whole run           05:08   ``SIGNOFF PASS bittern_top: 31 passed; not
                                   applicable: frozen, rebuilt, faults``:
                                   ``PASS parasitics 3 of 3``, ``PASS slack 42
                                   of 42``: setup +0.110 ns (func, slow,
                                   ``u_cluster/u_rank/list_key[99]`` to
                                   ``u_cluster/frame_hold[28]``), hold
                                   +0.079 ns (fast, both modes), output hold
                                   +0.149 ns (fast, both modes, ``prdata[12]``);
                                   static drop 0.164% (VSS), 669.9 mW, mutants
                                   29 of 30 and 16 of 20, ``PASS lock`` (0 of 2
                                   locked files missing or changed), ``PASS
                                   drc`` (2,199 s), ``PASS lvs`` (2,027 s),
                                   ``PASS record``
21 flat timing             05:24   ``FLAT TIMING PASS``: skew between ``clk_s``
                                   and the divided clocks 0.441 ns slow
                                   (``u_fcmd/clear[0]`` on ``clk_q`` to
                                   ``u_cluster/g_unit[0].u_capture/g_lane[8].clear_held``),
                                   ``clk_h`` to ``clk_s`` 0.427 ns, 0.233 ns
                                   fast; slow func setup +0.019 ns, the
                                   recovery check from
                                   ``u_reset_sync/stage2`` to
                                   ``u_part1/rst_q[8]`` (into a partition,
                                   whose clock now comes 0.1 ns earlier),
                                   then +0.110 ns; no ``adc_data`` path among
                                   the ten worst; hold +0.234 ns; fast hold
                                   +0.056 ns in both
                                   modes; skew within ``clk_s`` 0.586 ns slow;
                                   insertion ``clk_s`` 4.091 ns, ``clk_q``
                                   3.779 ns slow
22 IR sum                  05:24   ``IR SUM PASS: 0.305 % (3.65 mV) against
                                   3.000 %``
23 scan flush, partition   05:26   ``SCAN FLUSH PASS`` (6 chains, 0 ending on a
                                   synchronizer's first stage)
24 scan flush, top         05:37   ``SCAN FLUSH PASS`` (31 chains)
25 reset X                 05:37   ``RESET X PASS``
26 fill lead               05:37   ``FILL LEAD PASS``
27 hand-off views          05:38   ``HANDOFF PASS``
=========================  ======  ================================================

The run ended at 05:38 on 2026-12-23 with ``make signoff: every level and own
check passed`` and exit status 0, 1 h 29 min after its start. With S3's steps,
this one build in a clean clone has passed all 27 steps: the partition's
whole run of S3 (``SIGNOFF PASS bittern_part: 29 passed``) and the top's of S4
(``SIGNOFF PASS bittern_top: 31 passed``), each with its lock compared, and
every project script.

What this run is not
--------------------

It is not one ``make signoff`` at one commit from step 01. Steps 01 to 15, 17
and 18 ran at 2abd6b7, and the route change of aa33dd1 would apply to rounds 1
to 4 of a new run, whose routes could then differ. S3's second round made 460
hold buffers in its hold session, and the parasitics check after it (step 11)
found every loaded net extracted; why those nets were routed there and the
113 of S4's first attempt were not has not been traced (that round also
routed the 2,199 nets at ports and macro pins again). A run from step 01 at one
commit takes about eight hours on this machine and has not ended: run S5,
``make signoff`` from step 01 in a fresh clone of 9e0d18d, started at 05:42
and had passed steps 01 and 02 at this writing. The item stands in
``signoff/pending`` (``make_signoff``). The trials of this record ran
at 4 threads beside the run, outside ``make signoff``; their figures are for
the choice of the buffer, not sign-off figures.
