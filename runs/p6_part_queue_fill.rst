P6: the alignment queue's fill from registers
=============================================

Level ``bittern_part``, core 1,120 um, flow with 8 threads in its own work
folder (``build/flow_p6``), slow corner. Placement figures are from the
placement repair with ideal clocks and the flow SDC. Figures after the tree
are one corner a session with the ``func`` SDC (``make part-clock-report``).

Run G1 missed ``clk_s`` by 0.757 ns at global route on paths from the
``clk_h`` lookup registers through the queue's fill adder, the due test and
the release select into ``release_drop``. Three RTL steps moved that logic
behind ``clk_s`` registers without changing any cycle at the ports:

* 3a1d6cb holds the lookup result a ``clk_s`` cycle before the fill (P6a).
* a160dab forms the corrected time in the cycle the result arrives and keeps
  only a 7-bit compare for the due test (P6b).
* 9dfaf73 registers the fill's entry select one-hot and compares the fill's
  cycle once (P6).

``scripts/check_fill_lead.sh`` binds a checker into every queue. In the bench
runs a fill comes at least 7 cycles before its release cycle (pileup run), and
no two fills come in consecutive cycles. With ``RELEASE_LATENCY`` 40 the
checker stops the pileup run, and with the fill's ``after_edge`` qualifier
removed it stops the workload run.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5 (23f6d21)
     - P6a
     - P6b
     - P6
   * - clk_s WNS before placement repair (ns)
     - -3.348
     - -3.406
     - -3.801
     - not read
   * - clk_s WNS after placement repair (ns)
     - -0.430
     - -0.980
     - -0.786
     - -0.639
   * - clk_s failing endpoints after placement repair
     - 143
     - 228
     - 105
     - 187
   * - Worst endpoint after placement repair
     - entry_cycle
     - ``release_drop``
     - ``match[5]``
     - ``entry_energy``

The placement repair works on 20% of the failing endpoints, so its worst
figure moves from run to run by a few tenths. What decided each step was the
worst path's structure: in P6a the fill adder and due test (33 cells) from the
new registers, in P6b the fill pointer's decode into the match compare, in P6
only the search's allocation into the entry energy on weak long-wire drivers,
which the repair after the tree fixes.

After the tree (P6, ``4_cts``)::

  Clock arrivals at the slow corner (ns from the clock port, register clock pins)
    clock  corner   pins earliest    mean  latest  spread
    clk_s  slow    7744   2.412   2.546   2.598   0.185
    clk_h  slow    1012   2.499   2.573   2.644   0.145
    clk_s        setup worst  -0.046 ns, total     -0.175 ns,      8 failing endpoints
    clk_h        setup worst  -0.076 ns, total     -0.124 ns,      2 failing endpoints
  hold: +0.20 ns slow, +0.05 ns fast

The tree stage's own two-corner session read hold at -0.684 ns on
``g_lookup[3].u_lookup/table_rdata[0]/SCD`` and spent its hold repair there.
One corner a session the same path has +0.28 ns, so these are the mixed
latencies of a divided clock in a two-corner session, which sign-off does not
see.

Global route, first attempt: the stock stage routed without overflow, its
repair reached -0.110 ns setup and met hold, and its incremental route of the
repaired nets then stopped with ``GRT-0116`` (congestion) and wrote no
database, 23 minutes in. The repair at global route now runs in
``flow/common/grt_repair.tcl``, which routes every net again when the
incremental route fails and repairs antennas once on the final routes.
