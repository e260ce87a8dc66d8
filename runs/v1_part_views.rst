V1: clock tree latency in the partition's timing views
======================================================

Level ``bittern_part``, run P7, views of its tree (``4_cts``) and of the
routed block (``6_final``) written by ``flow/common/abstract.tcl`` one corner a
session, in ``build/h_views`` with 2 to 4 threads. The reference is a flat
timing of the top's T5 tree with the partition's ``4_cts`` netlist in all four
instances, both with estimated SPEF and the top's ``func`` SDC. Register
arrivals are midway between early and late, so they carry no derate.

Cause
-----

The views of ``4_cts`` gave the tree as 1.195 to 1.711 ns at the slow corner
and 0.526 to 0.747 ns at the fast corner. ``abstract.tcl`` estimated the
parasitics while ``clk_s`` was still an ideal clock and propagated it only
afterwards. ``estimate_parasitics`` gives the nets of an ideal clock no wires,
so the whole tree was timed without them, including the 1.2 mm net from the
pin at the bottom edge to the two root buffers. The view's ``clk_s``
capacitance of 0.0325 pF is just the pins of those two buffers. With the
propagation moved back behind the estimate in a copy of the script, the new
check stops the run::

  Error: bad_order_abstract.tcl, 47 Abstract: the clk_s net has no wire capacitance with estimates from the placement

Views of the routed block read a SPEF, which covers the clock nets, and were
off by 0.1 to 0.2 ns only (1.752 to 2.309 ns at the slow corner with the flow's
SPEF).

The figures measured with ``sdc/bittern_part_func.sdc`` (2.420 to 2.666 ns
slow, 1.296 to 1.452 ns fast on ``4_cts``) include the ``sg13g2_buf_4`` that
this SDC puts on every input, ``clk_s`` included. Its delay into the 0.2 pF
port net is 0.200 ns (slow) and 0.080 ns (fast) at the root buffers. The top
times its own driver, so this part must stay out of the view.

Fix
---

* ``abstract.tcl`` propagates the clocks before any estimate. It stops when
  the ``clk_s`` net of a stage with a tree has no wire capacitance.
* ``ABSTRACT_SPEF_DIR`` names a folder of sign-off's SPEF, one file a corner
  (``slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef``,
  ``typ_1p20V_25C.spef``). A missing file stops the run. Without the variable
  the flow's ``<stage>.spef`` is read, else estimates from the global routes
  or the placement are used.
* ``sdc/bittern_part_abstract.sdc`` sets slews and no driving cell, because
  the timing model counts a port's driving cell into every arc from that
  port. ``clk_s`` gets 0.25 ns for the early clock and 0.70 ns for the late
  clock, which is the slew of the top's tree at the partition pins with the
  new views (0.65 to 0.75 ns). The data inputs get 0.03 ns for hold and
  0.15 ns for setup. On the top's tree their sharpest slew is 0.025 ns
  (fast), and the median is 0.16 ns (slow).

A single clock slew of 0.25 ns matched the flat latency as well, but left the
hold slack of the two paths checked without derates 32 and 40 ps optimistic. A single 0.70 ns
moved the earliest registers 40 to 60 ps late, because the top puts the pin's
whole load at the end of its wire and so already counts part of the slow edge.

Against the flat timing
-----------------------

Registers of ``u_part0``, in ns from the clock port, with the pin's arrival
taken from the top timed with the views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, earliest
     - Slow, latest
     - Fast, earliest
     - Fast, latest
   * - Flat
     - 3.879
     - 4.123
     - 2.187
     - 2.342
   * - Views before
     - 2.567
     - 3.028
     - 1.262
     - 1.454
   * - Views after
     - 3.861
     - 4.183
     - 2.191
     - 2.384
   * - After, less flat
     - -0.018
     - +0.060
     - +0.004
     - +0.042

The other three partitions agree to within 3 ps of these differences. The
latest register comes out late because of the late slew. Setup arcs take the
early clock, which agrees with the flat.

Hold at the fast corner on the flat timing's worst paths into the partitions:

.. list-table::
   :header-rows: 1

   * - Endpoint pin
     - Flat
     - Views before
     - Views after
     - After, checks derated
   * - ``u_part3/sample_gain[1]``
     - -0.300
     - +0.635
     - -0.227
     - -0.282
   * - ``u_part1/sample_gain[1]``
     - -0.272
     - +0.651
     - -0.206
     - -0.261
   * - ``u_part0/sample_gain[1]``
     - -0.238
     - +0.680
     - -0.177
     - -0.232
   * - ``u_part0/cfg_tbl_wdata[11]``
     - -0.220
     - +0.743
     - -0.150
     - -0.204

Without derates the flat and the views give the same slack to within 7 ps
(-0.081 against -0.081, +0.005 against -0.002). The timing model sets the
derates aside, so the view's hold arc holds the partition's tree without the
late derate of 5%. The last column adds
``set_timing_derate -early -cell_check 1.05 [get_cells u_part*]`` to the
top's SDC, which brings the views to within 18 ps of the flat.

Views of the routed block
-------------------------

``make -f flow/flow.mk part-abstract`` with ``ABSTRACT_SPEF_DIR`` pointing at
sign-off's SPEF of P7 writes these. Setup and hold arcs are taken against the
``clk_s`` pin with the tree inside, because the model subtracts the capturing
register's propagated latency. Clock-to-output is read at the smallest load
of its table (1 fF) and comes from the late clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Typical
   * - ``clk_s`` capacitance (pF)
     - 0.2065
     - 0.1740
     - 0.1901
   * - Clock tree path, min and max (rise)
     - 1.871, 2.613
     - 0.879, 1.116
     - 1.235, 1.670
   * - ``sample_gain[0]`` setup, hold (rise)
     - -0.649, 0.892
     - -0.377, 0.497
     - -0.475, 0.645
   * - ``cfg_tbl_wdata[0]`` setup, hold (rise)
     - -1.174, 1.409
     - -0.636, 0.748
     - -0.835, 0.994
   * - ``scan_out[0]`` clock-to-output (rise)
     - 3.016
     - 1.357
     - 1.951
   * - ``res_valid[0]`` clock-to-output (rise)
     - 4.409
     - 1.936
     - 2.822

The earliest registers of the routed block lie 1.871 ns (slow) after the pin,
where the placement estimate of ``4_cts`` gives 2.235 ns. Most of the
difference is the port net, which the estimate puts at 0.29 ns and the route
at 0.06 ns. No clock-to-output arc of the new views is negative.

Tool lines::

  Abstract: .../bittern_part_slow.lib from 6_final at the slow corner, parasitics sign-off's extraction
  Abstract: clk_s wire 0.1740 pF
  Abstract: .../bittern_part_fast.lib from 6_final at the fast corner, parasitics sign-off's extraction
  Abstract: clk_s wire 0.1367 pF
  Error: abstract.tcl, 37 Abstract: no parasitics .../fast_1p32V_m40C.spef

Open points
-----------

* ``flow/flow.mk`` does not pass ``ABSTRACT_SPEF_DIR`` yet. It reaches the
  script from the environment.
* ``PART_CLOCK_MEAN`` (2.557 ns) was measured with the ``buf_4`` driver
  included. The mean after the pin is 2.377 ns on ``4_cts`` and 2.038 ns on
  ``6_final`` (slow, all 8,756 registers, 0.25 ns pin slew).
* The pin capacitance has grown from 0.0325 to about 0.21 pF, so the top's
  tree and the 0.70 ns slew must be read again after the top's next tree.
* A view has one clock-to-output per arc, taken from the late clock. Hold at
  the top's registers behind the partition outputs is therefore optimistic by
  the spread between the early and late clock.
* The typical view was written but not compared with a measurement. No hold
  repair of the top was run with the new views, and sign-off was not run.
