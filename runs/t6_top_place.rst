T6: the top on the P8 views with six clk_s scan chains
======================================================

Level ``bittern_top``, RTL and flow of ca724f1 with the pin fix of the next
commit and the gate-tap fix after it, the partition views of run P8 written
from its sign-off parasitics. ``make top-place top-cts top-grt`` with 5
threads in ``build/flow_t6``, then ``make top-clock-report`` after the tree
and after global routing.

Cause
-----

Run T5 was placed and routed on the partition LEF of P7. Its bloated
obstructions end 3.8 um short of P8's, and sign-off's LVS found a top wire
touching the partition's inner Metal2. T5's scan flush also found the top's
four ``clk_s`` chains at 1,989 and 1,990 flops, over the 1,500 of the plan,
and flat timing showed the partitions' registers about 0.45 ns early,
because the branch balance counted a partition tree of 2.557 ns where the
routed P8 has about 2.1 ns.

Fix
---

* ``TOP_CHAINS`` goes from 4 to 6, so the top has 31 scan ports with the
  ``pclk`` chain on 30. The first floorplan stopped on ``2 pins not placed:
  {scan_in[30]} {scan_out[30]}``, since the ``pclk`` chain's pins were
  written as chain 28; the pins now follow the flow's chain settings.
* ``PART_CLOCK_MEAN`` is 2.10 ns, the midpoint of the P8 views' clock tree
  paths (1.867 to 2.337 ns, slow).
* The repair at global route takes hold cells out of the reset tree
  (``RESET_HOLDS_OUT``), and the flow SDC repairs hold at the ADC inputs with
  no minimum delay, as shift has.
* The gate tap removes the buffer that fed only the gate. Its first version
  stopped the tree on ``invalid command name "OUTPUT"``, and was fixed.

Figures
-------

The stitch report::

  Scan chain 24: 1326 flops
  Scan chain 29: 1327 flops
  Scan chain 30: 91 flops

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - Placed, clk_s setup WNS (ns), failing endpoints
     - +0.086 (T4c placement)
     - -0.368, 2 (a scan data pin and ``scan_out[24]``)
   * - Partition pins after the tree, slow (ns)
     - 1.307 to 1.320
     - 1.823 to 1.836
   * - Top clk_s registers after the tree, slow: earliest, mean, latest (ns)
     - 3.627, 3.833, 4.037
     - 3.719, 3.849, 4.254
   * - clk_q registers after the tree, slow: mean (ns)
     - 3.891
     - 3.849
   * - Setup after the tree, slow, one corner a session (ns)
     - -0.477, 16 endpoints
     - -0.643, 4 endpoints (scan data pin, ``scan_out[24]``, ``u_cluster/frame_hold[87]`` at -0.02)
   * - Hold after the tree, slow and fast
     - -0.138 fast, 7 endpoints
     - met at both
   * - Global route: overflow, resources used
     - 0, 22.19%
     - 0, 21.96%
   * - Setup at global route, slow, one corner a session (ns)
     - -0.606, 19 endpoints
     - -0.047, 1 endpoint
   * - Hold at global route, slow and fast
     - met
     - met at both

The partition pins now arrive 0.5 ns later, so the partitions' registers
(pin plus 2.10 ns, about 3.93 ns) lie with the top's mean of 3.849 ns.

Not run
-------

The repair at global route took 6 hold cells out of the reset tree. Detailed
routing, GDS, sign-off, flat timing and the scan flush of T6 are still to
come. The strict
antenna deck and antenna cells at the partition inputs are not in the flow
yet.
