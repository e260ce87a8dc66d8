P3: partition placement after the RTL timing changes
====================================================

Level ``bittern_part``, RTL of commit 23f6d21, flow through placement in its
own work folder with 6 threads, then ``repair_timing -setup`` once on the
placed database. Slow corner, ``func`` mode, ideal clocks.

P1 showed that the long paths started at registers with hundreds or thousands
of loads. Commit 23f6d21 gives each channel its own registered copies of the
clear, the phase, the cycle count and the static settings, splits the reset
register into eleven copies, and registers the alignment queue's release a
cycle ahead so that the ``clk_h`` result register loads through a short
select. Synthesis merged the first copies back into one, so they carry keep
attributes.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P3 placed
     - P3 after repair
   * - clk_s WNS (ns)
     - -3.62
     - -3.75
     - 0.000
   * - clk_h WNS (ns)
     - -3.77
     - -0.87
     - +0.046
   * - Reset recovery WNS (ns)
     - -1.52
     - -0.24
     - met
   * - Placed cells
     - 48,666
     - 51,642
     - 51,754

The clk_s paths left before repair all end at the queue entries
(``g_queue[1].u_queue/entry_cycle[21..33]``, -3.71 to -3.75 ns). They start at
the lookup's slot counter and cross the divider's take and the channel's load
on long wires driven by single ``buf_1`` and ``nor2b_1`` cells, which the
repair fixes by sizing. The repair resized 409 cells and inserted 140 buffers
(+0.3% area).

Not run here: the partition checks of the flow (the flow's target names moved
during the run), the clock tree, and hold.
