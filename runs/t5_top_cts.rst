T5: the clk_q gate on the band's tree
=====================================

Level ``bittern_top``, flow files of 6096d5a, RTL of 6244326, from the placed
database of T4c with the partition views of run P7 (``4_cts``). Flow with 4
threads in ``build/flow_top`` (``make top-cts``, ``make top-clock-report``,
``make top-grt``), then detailed routing with 6 threads.

Cause
-----

In C3 the ``clk_q`` gate hung from the end of the trunk up the channel, so
``clk_q`` shared 1.2 ns of path with the ``clk_s`` registers and then ran
about 2.7 ns apart from them. Flat on placement estimates, the skew between
``clk_q`` and ``clk_s`` at the registers that exchange data was 0.957 ns at
the slow corner against the limit of 0.5 ns.

Fix
---

After the branch balance, ``flow/top/cts_balance.tcl`` measures the ``clk_s``
registers' mean, the gate's delay and the depth of the gate's own tree, and
moves the gate's clock pin to the band's tree net near the gate (within
250 um) that arrives latest without passing the wanted time. The gated branch
balance then adds the rest::

  Gate tap: clk_s registers 3.827 ns, gate 0.247 ns, clk_q tree 1.248 ns, tap wanted at 2.331 ns
  Gate tap: u_phase/u_gate_q/u_gate from clknet_1_0_4_clk_s_north_regs (clkbuf_1_0_4_clk_s_north_regs) at 1.951 ns, 178 um away, in place of clknet_1_0__leaf_clk_s_north
  Balance: u_phase/u_gate_q/u_gate       129 registers, 3.474 -> 3.851 ns,  5 buffers

The gate's own tree is 1.25 ns deep, because 17 of its 129 registers (the
clear copies of ``u_fcmd``) are spread over 2.6 mm of the band. That depth
limits how late the tap can be.

Figures
-------

Arrivals one corner a session, ``func`` SDC, placement estimates after the
tree (``make top-clock-report``):

.. list-table::
   :header-rows: 1

   * - Figure
     - C3, slow
     - T5, slow
     - C3, fast
     - T5, fast
   * - ``clk_s`` registers, earliest, mean, latest (ns)
     - 3.611, 3.827, 4.037
     - 3.627, 3.833, 4.037
     - 1.784, 1.952, 2.080
     - 1.784, 1.954, 2.080
   * - ``clk_q`` registers, earliest, mean, latest (ns)
     - 3.906, 3.965, 4.313
     - 3.832, 3.891, 4.239
     - 1.967, 2.016, 2.276
     - 1.907, 1.956, 2.216
   * - ``clk_s`` setup WNS (ns), failing endpoints
     - -0.471, 16
     - -0.477, 16
     - met
     - met
   * - Hold WNS (ns), failing endpoints
     - +0.12, 0
     - +0.10, 0
     - -0.135, 5
     - -0.138, 7

The setup misses are the scan inputs fed through into the partitions, and the
fast hold misses are ``scan_out`` ports, as in C3. Both rest on the partition
views of P7, whose tree latency was about 0.9 ns short (record
``v1_part_views.rst``).

Flat on placement estimates (``scripts/flat_timing.sh`` inputs written from
this run's ``4_cts`` and P7's ``4_cts``, 2,607 drivers without estimated
parasitics allowed in a copy of the script). From 962d76d the script credits
each pair with the derated delay of the clock path that both share:

.. list-table::
   :header-rows: 1

   * - Limit
     - C3, slow
     - T5, slow
     - T5, slow, with credit
     - T5, fast, with credit
   * - Skew ``clk_s`` to divided clocks (0.5 ns)
     - 0.957 FAIL
     - 0.865 FAIL
     - 0.707 FAIL
     - 0.593 FAIL
   * - of which ``clk_q`` to ``clk_s``
     - 0.957
     - 0.865
     - 0.669
     - 0.380
   * - Skew within ``clk_q`` (0.6 ns)
     - 0.407
     - 0.407
     - 0.407
     - not read

With the credit the worst pair is a partition result into the top's capture
(``u_part0/u_results/res_time[76]`` to
``u_cluster/g_unit[1].u_capture/times[6]``, 0.707 ns, no shared path beyond
the port). Its ``clk_q`` pair takes 0.196 ns of credit at the tap.

Global route
------------

``make top-grt`` took 16 minutes with no overflow. The repair inserted 127
hold buffers, and antenna repair 191 and then 4 diodes::

  worst slack max -0.63
  tns max -17.82
  worst slack min -0.09

Not run
-------

The flat figures use P7's partition, not P8's. The ``shift`` mode was not
read. The partitions' own clock
placement was not changed, so the pair between a partition's ``clk_h``
results and the top's capture still needs a balance of its own.
