P10 and T8: both levels rebuilt from an empty build folder
=========================================================

The build folder was lost with the machine, so both levels were built again
from committed files. The partition (P10) ran ``make part-place part-cts
part-grt part-route part-final`` on the flow files of P8 with 8 threads, and
its timing ECO in one round. The top (T8) is T7's netlist, with the default
ABC script, placed while the partition was routed. For that, the partition
abstract now widens its obstructions to the whole die (f37181e), so that the
LEF written from the placed partition is the one written from the routed
one. ``cmp`` found the two equal. The top was placed on views timed from the
placed partition (ideal clock, as the top's own clocks are ideal there), and
its tree and global route used views from the partition's global route.

Partition
---------

Every stage that was read gave P8's figures again: placement -0.072 ns on 8
endpoints before repair and -0.015 ns on 2 after, the tree -0.19 ns setup and
-0.22 ns hold in the flow's two-corner session, global route -0.20 ns and
+0.05 ns hold with no overflow, and detailed routing 0 violations with 18 and
then 1 antenna diode.

.. list-table::
   :header-rows: 1

   * - Stage, 8 threads
     - Time
   * - Synthesis to placement repair and checks
     - 20 min
   * - Tree (``4_1_cts``)
     - 7.2 min
   * - Global route (``5_1_grt``)
     - 25.3 min
   * - Detailed route with two antenna rounds (``5_2_route``)
     - 60.7 min
   * - Final report and GDS
     - 3.5 min
   * - Timing ECO, one round, with its final report and GDS
     - 15 min

The ECO (``make part-eco``) started from the routed block and sign-off's
parasitics of it (run ``bittern_part_routed``). It read the slack as sign-off
does::

  ECO: slack of 6_final.odb with sign-off's extraction
  worst slack max 0.01

It buffered the six scan ports and resized 16 drivers of SRAM inputs, those
slower than 0.45 ns, to strength 4::

  ECO: macro pin g_lookup[0].u_lookup/u_ram/u_sram/A_DIN[3] at 0.981 ns, g_lookup\[0\].u_lookup/u_ram/place14002 sg13g2_buf_1 to sg13g2_buf_4
  ECO: 16 drivers of macro inputs resized

``repair_design`` then added 31 buffers on 45 nets and ``repair_timing``
resized 3 cells for 8 endpoints below the 0.10 ns margin. 87 cells changed
and 173 nets were routed again. Sign-off on the ECO's result (run
``p10eco_timing``, ``--only parasitics,slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - P8 ``eco2`` (two rounds)
     - P10 ``eco`` (one round)
   * - Setup, func, slow (ns)
     - -0.004, 1 endpoint
     - +0.128
   * - Hold, fast (ns)
     - +0.050
     - +0.050
   * - SRAM pins over slew, slow
     - 3, worst 0.981 ns
     - 0, worst ``A_ADDR[2]`` 0.478 ns (at most 0.595)
   * - SRAM outputs over 64 fF
     - 0
     - 0, worst ``A_DOUT[16]`` 63.2 fF
   * - Scan ports without a buffer
     - 0
     - 0

The routed partition's scan chains (six of 1,459 and 1,460 flops) flush:
``scripts/check_scan.sh part --stage 6_final --part-variant eco`` ended with
``SCAN FLUSH PASS`` after 102 s of simulation.

Top
---

T7 had shown that ABC's area script gave 42,745 logic cells against the
limit of 42,000, and the default script 39,507 at the same placed slack. T8's
netlist has 39,503 (43,578 with buffers and ties), and sign-off's size check
passes (run ``t8_size``).

The tree builder had cloned the ``clk_q`` gate in T7, because its loads form
two far-apart clusters, and the gate tap after the tree then found two
gates. The gate is now held fixed through the tree, and T8 has one.

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T8
   * - Placed, clk_s setup WNS (ns), failing endpoints
     - -0.368, 2
     - -0.255, 5
   * - Top clk_s registers after the tree, slow: earliest, mean, latest (ns)
     - 3.719, 3.849, 4.254
     - 3.672, 3.835, 4.063
   * - Setup after the tree, slow, one corner a session (ns)
     - -0.643, 4 endpoints
     - -0.534, 3 endpoints (a scan data pin, ``scan_out[24]``, ``u_cluster`` unit 2)
   * - Hold after the tree, slow and fast
     - met at both
     - met at both
   * - Global route: overflow, resources used
     - 0, 21.96%
     - 0, 23.52%
   * - Setup at global route, slow, one corner a session (ns)
     - -0.047, 1 endpoint
     - -0.298, 16 endpoints (``u_cluster/g_unit[2].u_unit/kept``)
   * - Hold at global route, slow and fast
     - met at both
     - met at both

Detailed routing took 61 minutes with 8 threads and ended with 0 violations
after one antenna round (2 diodes). Sign-off on the routed top before any ECO
(run ``t8_timing``, on the partition's final views):

* func setup, slow: -1.198 ns on 234 endpoints (-47.58 ns in all). The worst
  path leaves ``u_part3/cfg_tbl_rdata[0]`` with 205 fF on the partition's
  output and 1.28 ns of slew, then crosses 3.5 mm to ``u_config`` through two
  ``sg13g2_buf_2``.
* shift hold, fast: -0.017 ns on 7 endpoints from ``adc_data[183]``, and
  output hold at ``trig_frame`` in shift, -0.039 ns on 98 of 210 ports. The
  ``clk_q`` registers that drive them are clocked 0.18 ns before the
  register that the shift SDC takes as the outside reference.
* the root buffer of ``pclk`` drives 16 loads against a fanout limit of 8,
  and 7 scan ports have no buffer.

The first ECO round resized 160 cells and could not rebuffer the nets that a
partition pin drives (``RSZ-0075 makeBufferedNet failed for driver
u_part3/cfg_tbl_rdata[0]``), so it was stopped during detailed routing. The
partition outputs are sized for the partition's own 10 fF port load. The ECO
now puts an ``sg13g2_buf_8`` beside each partition output whose net reaches
more than 200 um, 274 of them, ahead of the repairs.

The second ECO round (from the routed T8, with those buffers) read its own
result at +0.10 ns setup and +0.24 ns hold with the flow's extraction::

  ECO: 274 block outputs reaching over 200 um buffered beside their pins
  ECO: 469 cells changed, 979 nets to route again
  ECO: slack after the repair, the flow's extraction
  worst slack max 0.10

Two faults of the ECO script
----------------------------

The scan flush of the ECO's top failed on one chain::

  scan_flush: chain 28 length 1326, X at scan_out in 234 of 234 cycles
  SCAN FLUSH FAIL

The ECO had moved four output ports onto the nets of their new buffers.
The old driver net of ``scan_out[28]`` kept the port's name, so the netlist
written from the database joined it to the port (``assign scan_out[28] =
port_net_scan_out_28_;`` beside the old driver), which gave the port two
drivers. The same flush on the top before the ECO passed all 31 chains. The
ECO now renames such a net, and ``flow/common/port_net_names.tcl`` (``make
top-port-names``) does the same on a finished database.

The partition's whole run on its ECO failed routing and DRC with tens of
thousands of minimum-area faults (``M2.d``: 46,072, ``M3.d``: 3,501,
``M4.d``: 197) and 3 ``M2.b`` spacing faults, and sign-off noted that no wire
had a patch. The ECO had extracted parasitics before writing its database,
and the extraction drops the router's patches. P8's ECO rounds had been
judged for timing only, so this was not seen before. The ECO now writes the
database first, and both ECOs were run again. The partition's second whole
run passes routing with the patched database, and the top's second ECO
(started from the routed T8 again) read the same figures as its first
(+0.10 ns setup, +0.24 ns hold, 469 cells changed). Its netlist needed no
renaming (``Port names: 0 nets renamed``), and all 31 chains flush on it.

Sign-off of the top's ECO (whole run 2, the same figures as whole run 1):

* func setup, slow: -0.201 ns on 9 endpoints. The worst path still leaves
  ``u_part3/cfg_tbl_rdata[3]`` 3.1 ns after the partition's clock pin, then
  crosses to ``u_config`` through the new ``sg13g2_buf_8`` and two repeaters
  of strength 2 and 4 that drive 295 fF and 239 fF. The flow's extraction
  had read +0.10 ns, with the new nets estimated.
* shift hold -0.017 ns fast from ``adc_data[183]`` and shift output hold
  -0.036 ns fast at 96 ``trig_frame`` ports, as before the ECO.
* ``clkbuf_0_pclk`` drives 16 loads against the limit of 8.
* one antenna ratio of 501 on ``u_config/net14829`` (Metal3), left after the
  ECO's three antenna rounds.
* every port is buffered, and structure, crossings, equivalence, bench,
  grid, parasitics, corners and macros pass.

Flat timing
-----------

``scripts/flat_timing.sh`` on T8's ECO (before the patch fix) with P10's ECO,
each with its own sign-off netlist and parasitics (``build/flat/t8_p10``):

.. list-table::
   :header-rows: 1

   * - Figure, flat
     - T5 with P8
     - T8 with P10
   * - Setup, func, slow (ns)
     - -0.909
     - -0.081
   * - Hold, func, slow and fast (ns)
     - -0.119, -0.027
     - +0.234, +0.056
   * - Hold, shift, slow and fast (ns)
     - -2.436
     - -0.013, -0.050 (``trig_frame`` output hold)
   * - Skew within clk_s, slow and fast (ns, at most 0.6)
     - 0.829, 0.319
     - 0.679, 0.280
   * - Skew clk_s to divided clocks, slow and fast (ns, at most 0.5)
     - 0.565, 0.244
     - 0.529, 0.294
   * - Insertion delay from clk_s, slow and fast (ns, at most 5.1)
     - 4.17, 1.82
     - 4.209, 1.846

Flat setup reads better than the top's own sign-off (-0.081 ns against
-0.201 ns), which times the partition's outputs by its views.

Partition signed off
--------------------

The partition's second whole run, ``signoff run signoff/bittern_part.toml
--record -j 4`` on the patched ECO database, took 110 minutes (DRC with the
kit's extra rules 6,615 s, mutants 5,609 s, gate-level simulation 5,122 s)
and ended::

  PASS  drc          3 of 3 items passed, 6615 s
  SIGNOFF PASS bittern_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are those of ``runs/signoff.csv``: 46,111 synthesized cells,
setup +0.128 ns, hold +0.050 ns, 135.8 mW on the workload, static drop
0.140%. The mutant check caught 27 of 30 in the ``all`` draw and 15 of 20 in
the ``control`` draw.

The top's whole run 2 began before the partition's passing run had ended, so
its LVS could not take the partition's inside as clean. A run of ``lvs`` and
``levels`` alone after it (``t8_lvs_levels``) passed both, the partition's
inside taken from its own run::

  note: black boxes, not checked inside: bittern_part (passed in .../build/signoff/bittern_part/report.json)

At this landing the top's whole run 2 had reported every check but DRC,
gate-level simulation, mutants and the RTL check, and it had not ended.
Those four checks, run alone on the same database afterwards (run
``t8_rest``), all passed; ``t8_eco_rounds.rst`` records them and the rounds
that followed.
