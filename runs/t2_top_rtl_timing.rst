T2: top placement after the cluster pipeline changes
====================================================

Level ``bittern_top``, RTL of commit 6476c2d, partition views from the placed
850 um partition, flow through placement and the placement repair in its own
work folder with 6 threads, timed with the flow SDC plus the multicycle path
that 6476c2d adds. Slow corner, ideal clocks.

T1 showed the cluster stage A (seed test and neighbour pick behind a 4:1 slot
multiplexer), the ranking merge, and the top's reset into the four partitions
as the long paths, most behind ``buf_1`` fanout trees. A first attempt
(-24.3 ns before repair) showed a single capture-load register with about 1,100
loads and the fast-command clear reaching the pipeline as logic. Commit
6476c2d captures each unit's ten-channel window with ``clk_s`` registers two
cycles earlier, spends the two cycles on stage A and the products, sorts each
slot's candidates before the merge, and gives the reset synchronizer one copy
of its last stage for each partition and large group. Separate reset copies
for each quarter of the ADC strip made it worse (-27.0 ns before repair) and
were taken out.

.. list-table::
   :header-rows: 1

   * - Figure (after placement repair)
     - T1
     - T2
   * - clk_s WNS (ns)
     - -6.694
     - -2.330
   * - clk_s TNS (ns), failing endpoints
     - -3213, 1,608
     - -1293, 1,518
   * - Reset recovery WNS (ns)
     - -3.892
     - -0.745
   * - Hold WNS (ns)
     - +0.09
     - +0.10
   * - Synthesized cells, flip-flops
     - 40,076, 5,960
     - 43,368, 7,621

The paths left are ``u_part0/scan_in`` (-2.33 ns), the divider of unit 1,
which the placer pushes into the channels between partitions, 1 to 2.5 mm
from the rest of the unit (-2.2 ns), the configuration read-back from the table
address (-2.18 ns), the capture lane loads behind ``buf_1`` chains (-2.15 to
-1.2 ns) and the ranking merge into the frame hold (-2.01 ns). The repair stage
spends its endpoint budget on the worst path and leaves most of the rest.

Not run: the top checks of the flow (``top-check``), the clock tree, and the
fast corner.
