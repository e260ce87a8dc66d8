T3: top floorplan on the 1,120 um partition
===========================================

Level ``bittern_top``, working tree after 3a1d6cb with the RTL changes below,
partition views written from the 1,120 um partition at global route (run G1,
``5_1_grt``, one corner a session), flow through placement and the placement
repair with 4 threads. Slow corner, ideal clocks, flow SDC.

Outline and grid
----------------

The partition view is 1,140.48 x 2,063.88 um (core 1,120.32 x 2,041.20 um
plus the partition's margins). The partitions now stand 1,209.60 um apart,
16 strap pitches, so that their TopMetal1 straps (pitch 75.6 um) fall on the
top's own. That makes each channel 69.12 um instead of 40 um, because 40 um
would leave the partitions 1,180.48 um apart, which is no multiple of the
strap pitch. The band was also given 50% instead of 60%, so the die is
4,789.44 x 2,502.36 um, 1.91:1.

The top's grid has Metal1 rails and TopMetal1 straps only. The straps stop at
each partition's obstruction, and the partition's own straps end 11 um inside
its edge, so ``flow/top/pdn_parts.tcl`` carries every top strap across its
partition on TopMetal1, exactly over the partition strap of the same net. Both
nets then pass the connection check with the partitions' pins included::

  Partition supply joins: 120 TopMetal1 straps
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

Without the joins the same grid fails with ``PSM-0039 Unconnected instance
u_part0/VDD`` to ``u_part3/VSS``. ``scripts/check_floorplan.py --level top``
now checks the channels, a top strap over every partition strap from edge to
edge, and that nothing lies on TopMetal2. A DEF with the VDD joins removed and
one TopMetal2 strap added fails with 60 unjoined straps and the TopMetal2 line.

Runs
----

T3a guided each cluster unit into the band over its own partition with a
suggested region. Global placement converged inside the regions but not on the
rest of the top, whose overflow stayed between 0.68 and 0.75 up to iteration
5,160, and the run was stopped. T3b kept the strip's region and added soft
blockages over the channels. Global placement then counted the blockages into
the strip's region and stopped (``GPL-0301 Utilization 730.166 % exceeds
100%``).

T3c placed the partition scan ports straight above the partitions' own scan
pins and the frame, ``trig_phase`` and ``rst_n`` in the middle of the north
edge, and had these RTL changes: a capture load and a held clear for each of
the 40 capture lanes, a one-hot copy of the table address's partition bits for
the configuration read-back, and a reset copy for each quarter of the ADC strip.
The cells of the units, the ranking and the configuration still spread into
the channels, down to 1 mm below the band, and unit 2 came to lie over
``u_part3``.

T3d is T3c with soft blockages over the channels and no strip region, and the
ranking's merge taking each entry's position from where its row or column of
comparisons steps instead of from a count. It ran in a work folder of its own
beside T3c.

.. list-table::
   :header-rows: 1

   * - Figure
     - T2
     - T3c
     - T3d
   * - clk_s WNS before repair (ns)
     - -5.82
     - -9.761
     - -5.222
   * - clk_s WNS after repair (ns)
     - -2.330
     - -3.467
     - -2.332
   * - clk_s TNS (ns), failing endpoints
     - -1293, 1,518
     - -1956, 1,281
     - -463, 736
   * - Reset recovery WNS (ns)
     - -0.745
     - -2.442
     - -0.526
   * - Cells after repair
     - n/a
     - 48,026
     - 47,433

The worst T3c paths after repair::

  u_cluster/u_rank/sorted_record        112   -3.467
  u_part0/rst_n                           1   -3.386
  u_cluster/u_rank/sorted_key           100   -3.294
  u_cluster/g_unit[1].u_unit/u_divider/remainder   40   -3.153
  u_part3/rst_n                           1   -3.082
  u_cluster/frame_hold                  112   -3.020
  u_config/response_data                 30   -2.766

T3d halves the failing endpoints and leaves mainly the partitions' reset, the
dividers of units 2 and 3, the configuration and the ranking::

  u_part3/rst_n                           1   -2.332
  u_part0/rst_n                           1   -2.236
  u_cluster/g_unit[3].u_unit/kept         1   -2.049
  u_cluster/g_unit[2].u_unit/u_divider/remainder   40   -1.911
  u_config/table_allowed                  1   -1.791
  u_cluster/frame_hold                  105   -1.521
  u_cluster/u_rank/list_record           92   -1.466
  u_config/response_data                 30   -1.360
  u_cluster/u_rank/sorted_record        108   -1.292

The repair still works on 20% of the failing endpoints only, and spends most of
its passes on ``u_part3/rst_n``, which it cannot mend. The checks of the flow
(``top-check``) pass in ``func`` and ``shift`` on both T3c and T3d, with
``check_power_grid`` clean, and ``check_floorplan.py --level top`` passes on
both (1.92:1, 99.5% of the ADC interface in the strip without a region, band at
44.0%).

The partitions' reset
---------------------

The view gives ``rst_n`` a setup time of 5.558 ns, and the timer takes the
partition's own clock tree (1.361 ns) off the required time, so the reset must
arrive 1.1 ns before the clock edge that launches it::

  5.820 ^ u_part0/clk_s (bittern_part)
 -1.361    4.459   macro clock tree delay
 -5.558   -1.098   library setup time

No placement or top RTL can meet that. It is the partition's own reset
distribution, and it keeps the top's clk_s WNS at about -2.3 ns or worse
whatever else is done. The scan feed-through, which was the worst T2 path, now
meets timing (``u_part3/scan_in`` +0.28 ns, ``scan_out[0]`` +0.88 ns before
repair in T3c).

Not run
-------

The goal of -0.3 ns was not reached, for the reset above and for about 1.5 to
2 ns of top paths. The repair log reads -0.43 ns of hold under the flow SDC,
where the scan controls are free; the ``func`` check reads none. The clock
tree, the fast corner and sign-off were not run.
