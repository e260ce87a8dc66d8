C3: the top's clock tree against the partitions
================================================

Level ``bittern_top``, working tree after 6244326, from the placed database of
T4c and the partition views from the partition's tree (run P7, ``4_cts``).
Flow with 4 threads in ``build/flow_top``. Arrivals and slack are one corner a
session with the ``func`` SDC (``make top-clock-report``), from the placement
estimates after the tree and from the global routes after global routing.

Cause
-----

The partitions carry their own tree. Measured alone, one corner a session,
their ``clk_s`` registers lie 2.420 to 2.617 ns behind the pin at the slow
corner (mean 2.557) and 1.296 to 1.418 ns at the fast corner (mean 1.363). The
stock tree treats the four pins as sinks beside the top's own registers, so
the partitions' registers come about 2.5 ns after the top's.

The stock tree is also poor on the top's own registers. In a trial with the
partition pins taken off the net, it spread the 7,829 ``clk_s`` registers over
the whole die, 24 to 25 buffers deep::

  clock  corner   pins earliest    mean  latest  spread
  clk_s  slow    7829   3.479   4.092   5.664   2.185
  clk_s  fast    7829   1.772   2.230   3.515   1.743

Fix
---

Before the tree, ``flow/top/cts_trunks.tcl`` gives the ``clk_s`` port three
branches, each from a ``sg13g2_buf_16`` beside the port:

* the four partition pins, over an H of repeaters along the south strip (one
  every 420 um at most, three to each pair's centre), so that every pin sees
  the same wire length
* the 1,428 registers of the south strip, on ``clk_s_south``
* the 6,401 registers of the north band and the ``clk_q`` gate, over a trunk of
  five repeaters up the channel east of ``u_part1`` (2,079 um) to
  ``clk_s_north``

The gate is placed at the top of that trunk, at the root of the band's tree.
The tree is then built on ``clk_s_south``, ``clk_s_north``, ``clk_q`` and
``pclk`` only. Without that list the builder buffers the trunks again.

After the tree, ``flow/top/cts_balance.tcl`` puts a chain of ``sg13g2_buf_2``
at the root of each branch until the mean arrival of its registers matches the
latest branch at the slow corner. The partitions count as their pin's arrival
plus ``PART_CLOCK_MEAN`` (2.557 ns, run P7). The ``clk_q`` gate's branch is
then balanced against the ``clk_s`` registers by ``balance.tcl`` as before::

  Balance: u_part0/clk_s 0.917 ns, slow corner
  Balance: u_part3/clk_s 0.930 ns, slow corner
  Balance: target 3.855 ns, partition tree 2.557 ns behind its pin
  Balance: parts 3.481 -> 3.856 ns,  4 buffers of sg13g2_buf_2
  Balance: south 2.542 -> 3.855 ns, 14 buffers of sg13g2_buf_2
  Balance: north 3.855 -> 3.797 ns,  0 buffers of sg13g2_buf_2
  Balance: u_phase/u_gate_q/u_gate       129 registers, 3.003 -> 3.848 ns, 10 buffers

The north band's tree is the deepest branch (20 to 21 buffers), so it sets the
target, and the partition pins are delayed to about 1.31 ns. The stock
builder's balance inserts no delay buffers with this list.

Two further changes were needed for the repair after the tree.

* The scan controls also reach ``pclk`` registers (the APB's scan enables and
  reset bypasses). There the 6 ns bound of the ``clk_s`` to ``pclk`` crossing
  applied, and once the tree is built it also counts the ``clk_s`` latency of
  the inputs' reference pin (about 3 ns). They led the repair's 152 failing
  endpoints at -3.9 ns, and it could not move them. The flow SDC now gives these paths the same six
  ``clk_s`` periods as their other paths. The sign-off SDCs are unchanged,
  because every sign-off mode holds both controls by case analysis.
* With both corners loaded, ``clk_q`` at the fast corner gets the slow
  corner's delay up to its gate, about 0.9 ns late. The hold repair then put
  delay cells into the reset tree for removal at the ``clk_q`` registers. In
  the first run one of them (1.49 ns, a slew of 1.2 ns) left the partitions'
  ``rst_n`` at -0.94 ns and the reset recovery at -0.77 ns on 826 endpoints.
  The hook now takes out every hold cell whose loads are all reset pins (14
  in the final run), and removal at the fast corner holds without them.

Both hooks stop when they find the database in the wrong state, which was
tried on the tree's own output and on the placed database::

  expected 4 partition clock pins and the clk_q gate on clk_s
  no net clk_s_south, so the trunks were not built before the tree

Arrivals
--------

Register arrivals in ns from the ``clk_s`` port, one corner a session. The
partition pins are read at the pin, and the partitions' registers follow from
their own tree (run P7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, tree
     - Fast, tree
     - Slow, global route
     - Fast, global route
   * - Partition pins
     - 1.307 to 1.320
     - 0.699 to 0.712
     - not read
     - not read
   * - Partition ``clk_s`` registers (pin + own tree)
     - 3.73 to 3.94
     - 2.00 to 2.13
     - not read
     - not read
   * - Top ``clk_s``, earliest, mean, latest
     - 3.611, 3.827, 4.037
     - 1.784, 1.952, 2.080
     - 3.671, 3.899, 4.120
     - 1.792, 1.962, 2.069
   * - ``clk_q``, earliest, mean, latest
     - 3.906, 3.965, 4.313
     - 1.967, 2.016, 2.276
     - 3.988, 4.043, 4.354
     - 1.959, 1.999, 2.220
   * - ``pclk`` mean
     - 0.541
     - 0.258
     - 0.574
     - 0.271

The top's registers lie 2.29 to 2.73 ns after the partition pins at the slow
corner, inside the window of 2.0 to 3.0 ns, with the mean 0.04 ns early of
L + 2.557. Read one corner at a time, ``clk_q`` is 0.14 ns later than the
``clk_s`` mean, because the balance corrects the mixed-corner latency of the
gate only in part.

Slack
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, tree
     - Fast, tree
     - Slow, global route
     - Fast, global route
   * - ``clk_s`` setup WNS (ns), failing endpoints
     - -0.471, 16
     - 0.000, 0
     - -0.606, 19
     - 0.000, 0
   * - ``clk_s`` setup TNS (ns)
     - -3.575
     - 0
     - -5.581
     - 0
   * - ``clk_q``, ``pclk``, recovery setup
     - met
     - met
     - met
     - met
   * - Hold WNS (ns), failing endpoints
     - +0.12, 0
     - -0.135, 5
     - +0.25, 0
     - +0.05, 0

After global routing, 18 of the 19 failing ``clk_s`` endpoints are scan inputs
that run from a top port straight into a partition's ``scan_in`` pin. The
other one is ``u_part2/rst_n`` at -0.103 ns::

  END   -0.606 u_part3/scan_in[0] <- scan_in[18]
  END   -0.539 u_part1/scan_in[1] <- scan_in[7]
  END   -0.103 u_part2/rst_n <- u_reset_sync/stage2$_DFF_PN0_/Q

The views make these paths look worse than they are. Their
``max_clock_tree_path`` gives the partition's tree as 1.19 to 1.71 ns at the
slow corner and 0.53 to 0.72 ns at the fast corner, against the 2.42 to 2.62
and 1.30 to 1.42 ns measured on the same database, so the top counts a
partition's capture about 0.9 ns early. The fast corner's hold misses after
the tree (``scan_out[5]``, ``[11]`` and ``[17]``, -0.13 ns) come from the
same views, and the repair at global route fixed them.

Flat timing
-----------

Netlists were written from this run's ``4_cts`` database and from run P7's
``4_cts`` database and timed with ``scripts/flat_timing.sh`` in ``func`` mode
at both corners, first with ``--no-spef``:

.. list-table::
   :header-rows: 1

   * - Limit
     - Slow
     - Fast
   * - Skew within ``clk_s`` (0.6)
     - 0.996 FAIL
     - 0.430
   * - Skew within ``clk_h``, ``clk_q``
     - 0.461, 0.094
     - 0.192, 0.042
   * - Insertion delay ``clk_s``, ``clk_h``, ``clk_q`` (5.1)
     - 3.528, 2.682, 3.133
     - 1.539, 1.163, 1.368
   * - Skew ``clk_s`` to divided clocks (0.5)
     - 0.774 FAIL
     - 0.355
   * - Setup, hold WNS
     - +0.393, -0.889
     - +1.268, -0.421

Without wire delay or wire load this run says little about the balance. The
top's branches are long wires, while the partition's tree is short, so the
partitions' registers come at 2.36 ns and the top's at up to 3.36 ns.

The same netlists were then timed with placement estimates written as SPEF by
``estimate_parasitics -placement -spef_file``, with a copy of the script that
allows drivers without parasitics (2,606, against a stop in the script
itself). These figures are the ones to judge the tree by until the top is
extracted:

.. list-table::
   :header-rows: 1

   * - Limit
     - Slow
     - Fast
   * - Skew within ``clk_s`` (0.6)
     - 0.486 (3.611 to 4.098)
     - 0.544 (1.784 to 2.327)
   * - Skew within ``clk_h``, ``clk_q``
     - 0.216, 0.407
     - 0.163, 0.309
   * - Insertion delay ``clk_s``, ``clk_h``, ``clk_q`` (5.1)
     - 4.302, 4.351, 4.528
     - 2.444, 2.478, 2.390
   * - Skew ``clk_s`` to divided clocks (0.5)
     - 0.957 FAIL
     - 0.598 FAIL
   * - Setup WNS (ns)
     - -0.080
     - +0.712
   * - Hold WNS (ns), failing endpoints
     - +0.253
     - -0.300, 506

The slow corner's setup misses lie inside the partitions (the lookup slot into
the queue, -0.080 ns) and match the partition's own report of P7 (-0.057 ns).

The skew between clocks fails at ``clk_q`` against ``clk_s``::

  clk_q   clk_s     2183    0.957  setup     u_fcmd/clear[6]$_DFF_PN0_/Q -> u_config/clear_delay$_DFF_PN0_/D
  clk_h   clk_s    61832    0.721  setup     u_part0/u_results/res_time[76]$_DFFE_PN0P_/Q -> u_cluster/g_unit[1].u_capture/times[6]$_DFF_PN0_/D

``u_fcmd/clear[6]`` is the latest ``clk_q`` register (4.313 ns), and the
figure takes the 5% derates on the whole path with no common-path credit,
about 0.35 ns at this depth. The gate stands at the top of the trunk, so the
two clocks share only the trunk (about 1.2 ns) and part ways for about 2.7 ns.
The plan's budget of 0.12 ns of derate assumed 1.2 ns unshared on each side.

At the fast corner the partitions' registers come later than the top's,
because their tree scales less with the corner than the top's buffer chains
and trunks. Hold then fails on 506 paths from the top's south strip into the
partitions' input registers, all short::

  -0.300  clk_s   clk_s   u_adc_if/g_channel[25].u_channel/sample_gain$_DFF_PN0_/Q -> u_part3/gain_q[1]$_DFF_PN0_/D
  -0.225  clk_s   clk_s   u_config/cfg_tbl_wdata[11]$_DFF_PN0_/Q -> u_part0/table_wdata_q[11]$_DFF_PN0_/D

The top's own hold repair can't see these, because the fast view gives the
partition's tree as 0.5 to 0.7 ns.

Global routing
--------------

``make top-grt`` took 13.6 minutes with 4 threads, 8 of them in pin access.
The first route had no overflow, with 22% of the resources in use and
4,623,235 um of wire. The repair at global route then resized 29 cells, added
10 buffers and 94 hold buffers, and its incremental route passed. Antenna
repair inserted 12 diodes, after which no violation was left::

  Total          2252841        499983           22.19%             0 /  0 /  0
  worst slack max -0.60
  worst slack min 0.05

Detailed routing (``make top-route``) was started on this database, because
apart from the scan inputs into the partitions only ``u_part2/rst_n`` misses,
by 0.103 ns. Pin access took 8 minutes, and the routing itself 45 minutes to
no violation (15,716 after the first pass, 4,063 after the second)::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 3648151 um.
  Took 3144 seconds: detailed_route

The antenna check on those routes then found 34 violations. The repair
inserted 74 diodes and started a second detailed route, which went from 1,481
violations to 140 and 100 in its first three passes and was still running
when this record was written.

Not run
-------

The second detailed route after the antenna diodes had not finished when this
record was written, so fill, the routed database, extraction, sign-off and the
flat timing on extracted parasitics are still to come, and timing after
detailed routing was not read. The ``shift`` mode was not timed flat. The
partition views were not rewritten from the routed partition. The 2,606
drivers without estimated parasitics were not identified. The hooks' check on
a missing ``clk_s_south`` net was added after the final tree was built, and
was tried only on the placed database.

Next steps
----------

* Hang the ``clk_q`` gate from a late net of the band's tree near its
  registers, so that ``clk_q`` shares most of its path with ``clk_s``, and
  balance it one corner at a time.
* Correct the views' clock tree paths (``abstract.tcl``) or read hold into
  the partitions from flat timing. Then repair the fast corner's hold into
  the partitions' input registers at the top.
* Make the partition branch's chain of cells that scale with the corner like
  the partition's own tree, or reach the fast corner by hold repair alone.
