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
timing item passes in both modes at the three corners::

  func  slow_1p08V_125C  setup +0.844 ns   hold +0.502 ns
  func  fast_1p32V_m40C  setup +2.116 ns   hold +0.116 ns
  shift slow_1p08V_125C  setup +13.392 ns  hold +0.512 ns
  shift fast_1p32V_m40C  setup +16.707 ns  hold +0.116 ns

Slack and clocks fail only because their rows in ``signoff/pending`` no longer
match a miss, which the command reports as a failure until the rows go. They
were taken out.

Electrical rules fail on the SRAMs' pins and the scan ports::

  fail slew/func/slow_1p08V_125C: 8 pins over; worst g_lookup[0].u_lookup/u_ram/u_sram/A_DIN[3] 0.9812 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 12 pins over; worst g_lookup[1].u_lookup/u_ram/u_sram/A_DOUT[20] 84.94 fF (at most 64)
  fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_out[3] and 1 more

Against P6 the setup slack moved from -1.139 ns to +0.844 ns, with the
placement now timing-driven and the placement repair on 2 failing endpoints
instead of 223. The clock-pin slew that failed P6 at the typical corner
passes.

Timing ECO
----------

``make part-eco`` on sign-off's parasitics buffers the six scan ports and
runs ``repair_design`` for slew and capacitance. The same session also read
the slack at -0.40 ns setup and -0.13 ns hold, where sign-off passes, because
it holds both corners and the flow SDC. Its timing repair therefore resized
25 cells and added 3 hold buffers that sign-off did not ask for. From this
run on, ``ECO_TIMING = 0`` leaves the timing repair out where sign-off's slack
passes.

Not run
-------

See the end of this record for the checks that had not finished when it was
written.
