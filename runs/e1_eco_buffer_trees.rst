E1 buffer trees in the routed ECO rounds
========================================

In the top's third ECO round of runs S2 and S3, the setup repair stopped with::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_config/_4607_/Y' and net 'u_config/_2078_' at grid (925200, 2221200):
   found route to 1 pins, expected 2
   ECO: setup repair stopped with RSZ-0074; repaired again by resizing only

and the path from ``u_part3/cfg_tbl_ack`` to ``u_config/response_data[30]``
went on to sign-off through an ``sg13g2_nor3_2`` (``u_config/_4628_``) that
drives net ``u_config/_2099_`` to ``u_config/_4629_``, 337 um away, with
0.168 pF at 1.64 ns of slew. E1 is a set of OpenROAD sessions on the databases
and sign-off parasitics of run S4's build (the ECO's own script and settings
of rounds 2 and 3, the repair stopped after setup), made to find why the
rounds never buffered that net.

Cause
-----

``repair_timing`` in this OpenROAD sets the parasitics source to detailed
routing when every net of the block has a wire (``design_is_routed``), and
leaves it as it is otherwise. The ECO reads sign-off's SPEF and never sets a
source itself.

* In rounds 1 and 2, the round's own edits (port buffers, block output
  buffers, the clock buffer split) leave nets without a wire, so the source
  stays unset. The resizer then has no way to build a buffer tree, and every
  rebuffer move fails: 83 ``RSZ-0075 makeBufferedNet failed`` warnings in
  round 1 and 20 in round 2 of S3, ``u_config/_4607_/Y`` among them. The
  setup repair of those rounds could only resize and swap pins.
* In round 3 every net had a wire, so the source became detailed routing, and
  the resizer builds its trees from the global router's routes. The router
  holds none in the ECO session: ``global_route -start_incremental`` does not
  load the guides stored in the database. A tree then holds only the loads
  that share the driver's routing cell. ``u_config/_2078_`` has one of its two
  loads there (``u_config/rebuffer18146/A``), so the tree came out with one
  load where two were expected, and the resizer stopped with ``RSZ-0074``.
  With debug output on, the session printed the three pins' cells and no
  route segment for the net.

Three changes were tried in that session; none gave a usable repair.

.. list-table::
   :header-rows: 1

   * - Change before the repair
     - Result
   * - Guides loaded into the router (``grt::have_routes``), source set to
       global routing, round 3
     - ``repair_design`` stopped with ``RSZ-0074`` on
       ``u_cluster/u_rank/net12178`` (6 of 7 loads). 7,605 of the 53,059 nets
       with guides have a pin outside them after the moves of earlier rounds.
   * - New global route of every net, source set to global routing, round 3
     - ``repair_design`` stopped with ``RSZ-0074`` on
       ``u_cluster/g_unit[2].u_unit/_2999_`` (1 of 2 loads), a net whose pins
       share one routing cell and which the router leaves without segments
   * - Source set to placement (Steiner trees), round 2
     - No ``RSZ-0075``; 13 buffers inserted, 13 cells resized, 16 pin swaps,
       and the session's worst slack ended at -0.047 ns on
       ``u_config/response_data[30]``, with ``u_config/_4628_`` still
       unbuffered (1.28 ns). Round 2 as run in S3 ended at +0.025 ns with 10
       cells resized and 22 pin swaps.

The last trial shows the second half of the fault: a buffer that the resizer
inserts in these sessions makes new nets that have no parasitics (sign-off's
SPEF does not know them, and the ECO estimates none), so the slack the
resizer reads after the move does not hold. Buffering a routed block in the
ECO would need its own estimate for every new net; that is later work.

Why the net reached the rounds unbuffered was not traced in the flow's own
stages, whose repairs time on OpenROAD's estimates rather than on sign-off's
parasitics. Sign-off scales the extracted capacitance by 1.12 at the slow
corner, which costs 0.20 to 0.29 ns on the long ``u_config`` paths (finding
F3, ``runs/eco5_correlation_excerpt.txt``).

Decision
--------

The fault lies in how the resizer builds buffer trees on a routed block inside
this flow's ECO, not in the net. The fallback stays: on ``RSZ-0074`` the
round repairs again by resizing only, and the fifth round delays the clock of
``u_config/response_data[30]`` (4.5 ns of setup slack on every path it
launches, 0.350 ns of hold at the fast corner, run S3). The comment above the
fallback in ``flow/common/eco.tcl`` gives the cause.

What was not run: a whole round with any of the three changes, and sign-off
parasitics of its result.
