P7: the partition routed to GDS, and the first whole sign-off runs
==================================================================

Level ``bittern_part``, core 1,149.6 um (flow of 213b29e, partition RTL of
9dfaf73), in ``build/flow_p7`` with 6 threads for placement, the tree and
global routing and 8 for detailed routing. P6 is the same RTL on the
1,120 um core (``build/flow_p6``, 8 threads), taken to GDS an hour earlier so
that the sign-off command could be run whole on a routed partition first.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless named)
     - P6
     - P7
   * - Placement repair, clk_s WNS
     - -0.639 ns
     - -1.076 ns
   * - After the tree, one corner a session
     - clk_s -0.046, clk_h -0.076 ns
     - not read (flow session -0.32 ns)
   * - Global route, one corner a session
     - clk_s -0.195, clk_h -0.640 ns
     - clk_s -0.024, clk_h -0.432 ns
   * - Hold at global route, slow / fast
     - +0.20 / +0.06 ns
     - +0.20 / +0.03 ns
   * - Global route overflow
     - 0
     - 0 (after a full reroute)
   * - Detailed route violations, by round
     - 16,695, 4,457, 4,114, 45, 1, 1, 0
     - 16,638, 4,761, 4,104, 28, 0
   * - Antenna repair after routing
     - 25, then 1 violation, two rounds
     - 14 violations, 32 diodes, one round
   * - Detailed routing time
     - about 60 min
     - 66.6 min (550% CPU)

On P7 the incremental route after the repair at global route stopped with
``GRT-0116`` again, and ``flow/common/grt_repair.tcl`` routed every net again
with no overflow::

  [ERROR GRT-0116] Global routing finished with congestion.
  Repair: incremental route failed (GRT-0116), routing every net again
  Total          1788067        382545           21.39%             0 /  0 /  0

The clock arrivals at global route, one corner a session (P7)::

  clock  corner   pins earliest    mean  latest  spread
  clk_s  slow    7744   2.247   2.387   2.453   0.206
  clk_h  slow    1012   2.295   2.477   2.558   0.263
  clk_s  fast    7744   1.046   1.113   1.169   0.124
  clk_h  fast    1012   1.059   1.138   1.226   0.166

``make gds`` of the stock flow, run on P6 after the final report, checked each
stage's inputs by date, found the hooks newer than the netlist and started
again from synthesis. It was stopped in global placement, after the final
report had written ``6_final.odb``. ``part-final`` now writes the GDS with the
``do-gds`` step alone.

Whole sign-off run on P6
------------------------

``signoff run`` on a copy of ``signoff/bittern_part.toml`` pointed at P6,
4 jobs, beside other runs. Checks that passed: lock, design, size, structure,
antenna, crossings, placement, equiv, grid, bench, parasitics, corners, lvs,
routing and coverage. Checks that failed::

  FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -1.1393 ns (at least 0),
        table_addr_q[11]$_DFF_PN0_/Q to u_table_access/rdata[15]$_DFFE_PN0P_/D;
        25 of 17818 endpoints miss, by 8.851 ns in all
  FAIL  electrical   14 of 19 items passed
        fail slew/func/slow_1p08V_125C: 25 pins over; worst u_results/_1862_/B
        3.269 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
        g_lookup[2].u_lookup/u_ram/u_sram/A_DOUT[22] 69.11 fF (at most 64)
        fail port_buffers: 9 ports meet logic with no buffer or pad between:
        scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_out[1] and 4 more

The worst path runs through two cells that drive long nets to the table
access's read data (an ``a22oi_1`` with 163 fF and a slew of 2.1 ns). The flow's
estimates read this path at -0.08 ns. Sign-off extracts with the kit's
OpenRCX rules and scales the capacitance by 1.12 at the slow corner, and the
slews on these long nets then grow far past the flow's view. The scan ports
are joined after the flow has buffered its ports.

Timing ECO
----------

``flow/common/eco.tcl`` reads sign-off's SPEF of each corner, buffers every
port whose net meets logic, repairs slew and capacitance with 20% margins,
then setup and hold, routes the changed nets and repairs their antennas. On
P6, with the SPEF of the run above::

  ECO: slack of 6_final.odb with sign-off's extraction
  worst slack max -1.14
  final | 0 | 67 | 0 | 0 | 34 | +0.0% | -0.288 | ... | 3 | u_results/res_energy[120]
  [INFO RSZ-0032] Inserted 24 hold buffers.
  ECO: 1155 cells changed, 2375 nets to route again

With parasitics from a SPEF the repair cannot buffer (``RSZ-0075
makeBufferedNet failed``, ``EST-0027``), so setup was repaired by sizing only.
The legalization after the port buffers moved 1,155 cells, so the ECO's
detailed route is close to a new route of a twentieth of the nets. The ECO of
P7 was started from the SPEF of P7's own sign-off run.

Whole sign-off run on P7 (unfinished at this landing)
-----------------------------------------------------

``signoff run signoff/bittern_part.toml -D variant=base``, 4 jobs, started
02:31. By 03:36 it had passed, apart from asking for the pending rows of
passing checks to be removed (which this landing does): structure,
crossings, antenna, equiv, placement, grid, bench, coverage, routing, macros,
lvs, power, parasitics, corners and ir. Its static drop, with ideal supplies
at the partition's TopMetal1 pins::

  VDD  Worstcase IR drop: 2.31e-03 V   Percentage drop  : 0.19 %
  VSS  Worstcase IR drop: 1.65e-03 V   Percentage drop  : 0.14 %

Its setup report at the slow corner in ``func`` showed a worst slack of
-0.766 ns; the slack, electrical and clocks checks, drc, gatesim and mutants
had not printed their verdicts. The ECO of P7 was started from this run's
SPEF; its first attempt stopped in global routing (``GRT-0232``) because the
session lacked the stages' layer adjustments, and the second attempt was
still routing at this landing.
