P8: the timing-driven partition routed and signed off whole
===========================================================

Level ``bittern_part``, flow files of 6096d5a on the placement of run P8
(RTL unchanged since a8232fd), 8 threads in ``build/flow_p8``: ``make
part-cts part-grt part-route part-final``, then ``signoff run
signoff/bittern_part.toml -D variant=base -j 4`` (sign-off 1.6d) on the
routed block.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Tree and repair (``4_1_cts``)
     - 4.7 min
     - -0.19, -0.59
     - -0.22
     - 85 balance buffers in front of 13 gates, 98 hold buffers
   * - Global route and repair (``5_1_grt``)
     - 17.3 min
     - -0.20, -1.26
     - +0.05
     - no overflow, 19.97% of the resources, 37 hold buffers
   * - Detailed route with antenna repair (``5_2_route``)
     - 72 min
     - not read
     - not read
     - 0 violations after 41 minutes of routing, then 18 diodes and 1
       diode in two antenna rounds, 0 violations after each
   * - Final and GDS
     - 5 min
     - not read
     - not read
     - 57,071 cells (fill left out), 61.1% of the core with the SRAMs

The flow's figures hold both corners in one session with the flow SDC, whose
scan controls are free. They read about 1 ns worse than sign-off, as the
closing notes of the command lead one to expect.

Sign-off
--------

The run ``build/signoff/p9_whole`` passes lock, design, size, structure,
crossings, antenna, placement, equivalence, parasitics, corners, slack,
power, LVS, exceptions, clocks, constrained, SDC, coverage and bench. Every
timing item passes in both modes at the three corners. Worst slack by
check, from the run's ``sta.tsv`` (ns)::

  func  slow  setup +0.005  hold +0.232  recovery +0.844  removal +0.502
  func  fast  setup +2.168  hold +0.050  recovery +2.116  removal +0.116
  func  typ   setup +1.769  hold +0.124
  shift slow  setup +16.994 hold +0.232  recovery +13.392
  shift fast  setup +18.147 hold +0.050

Slack and clocks fail only because their rows in ``signoff/pending`` no longer
match a miss, which the command reports as a failure until the rows go. They
were taken out.

Electrical rules fail on the SRAMs' pins and the scan ports::

  fail slew/func/slow_1p08V_125C: 8 pins over; worst g_lookup[0].u_lookup/u_ram/u_sram/A_DIN[3] 0.9812 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 12 pins over; worst g_lookup[1].u_lookup/u_ram/u_sram/A_DOUT[20] 84.94 fF (at most 64)
  fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_out[3] and 1 more

Against P6 the setup slack moved from -1.139 ns to +0.005 ns, with the
placement now timing-driven and the placement repair on 2 failing endpoints
instead of 223. The clock-pin slew that failed P6 at the typical corner
passes.

Timing ECO
----------

``make part-eco`` on sign-off's parasitics (variant ``eco``) buffered the six
scan ports and ran ``repair_design`` for slew and capacitance. The same
session read the slack at -0.40 ns setup and -0.13 ns hold, where sign-off
passes, because it held both corners and the flow SDC, whose scan controls are
free. Its timing repair resized 25 cells and added 3 hold buffers that
sign-off did not ask for, and 681 cells changed in all. The ECO script also
stopped at its end on a line that had been edited while it ran, after it had
written its database, so the final report and GDS steps were run by hand.

Sign-off of ``eco`` (run ``p8eco_whole``) against the routed block:

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - P8
     - P8 ``eco``
   * - Scan ports without a buffer
     - 6
     - 0
   * - SRAM pins over slew (slow)
     - 8, worst 0.981 ns
     - 8, worst 1.047 ns (3 SRAM ``A_DIN`` pins and one net of ``g_lookup[3]``)
   * - SRAM outputs over 64 fF (slow)
     - 12, worst 84.9 fF
     - 2, worst 86.3 fF
   * - Setup, func, slow
     - +0.005 ns
     - -0.061 ns, 1 endpoint (``table_addr_q[11]`` to ``u_table_access/rdata[11]``)

The SRAM read path lost its margin where the ECO buffered an ``A_DOUT`` net.
A second round (variant ``eco2``) from ``eco``, with that run's parasitics,
the func SDC and the slow corner alone, read exactly sign-off's -0.061 ns,
but its detailed route stopped on wires of the ``eco`` database::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(758.4, 1338.12) end=(758.555, 1338.25), layer Metal3 on net net137

``eco2`` was therefore started again from P8 itself, with P8's sign-off
parasitics, the func SDC and the slow corner. That session reads the slack as
sign-off does (+0.01 ns against +0.005 ns), and it changed 65 cells and 127
nets::

  ECO: slack of 6_final.odb with sign-off's extraction
  worst slack max 0.01

It changed 65 cells and routed 127 nets again. Sign-off of ``eco2``
(``--only parasitics,slack,electrical,clocks``, run ``p8eco2_timing``):

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - P8
     - ``eco``
     - ``eco2``
   * - Scan ports without a buffer
     - 6
     - 0
     - 0
   * - SRAM pins over slew (slow)
     - 8, worst 0.981 ns
     - 8, worst 1.047 ns
     - 3, worst 0.981 ns (``g_lookup[0]`` ``A_DIN[3]``, ``[6]``)
   * - SRAM outputs over 64 fF
     - 12
     - 2
     - 0
   * - Setup, func, slow
     - +0.005 ns
     - -0.061 ns
     - -0.004 ns, 1 endpoint (``table_addr_q[11]`` to ``u_table_access/rdata[10]``)

The three ``A_DIN`` pins of one SRAM keep their slow edge through both
rounds, so ``repair_design`` does not act on a macro input's own slew limit
here. The next round needs a buffer placed at each of those pins, and 5 ps
more on the SRAM read path, which ends at the ``rdata`` registers of
``u_table_access``.

``flow/common/eco.tcl`` takes ``ECO_SDC`` and a single corner from this round
on.

Not run
-------

The partition's DRC and gate-level simulation had not finished in either
whole run when this record was written.
