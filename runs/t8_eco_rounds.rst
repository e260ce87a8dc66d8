T8 ECO rounds 2 to 5
====================

Runs on the routed top of T8 (RTL ca724f1) with the partition of P10 after
its ECO. Each round starts from the last round's database and from the
parasitics that sign-off extracted from it, and ends with the final report
and the GDS of its own flow variant (``eco2``, ``eco3``).

What the first round left
-------------------------

The checks that whole run 2 on ``eco`` had not reported were run alone on
the same database (``signoff run signoff/bittern_top.toml --only
drc,gatesim,mutants,rtl``, run ``t8_rest``). All four pass; the three marked
FAIL failed only because their pending rows had nothing left to excuse::

  FAIL  gatesim      22 of 23 items passed, 328 s
          fail pending/*: nothing fails under the pending row bittern_top:gatesim: remove the row
  FAIL  drc          3 of 4 items passed, 1637 s
  PASS  mutants      2 of 2 items passed, 2298 s

The mutant check caught 29 of 30 in the ``all`` draw (96.7%) and 16 of 20 in
the ``control`` draw (80%).

Whole run 2 had left setup (-0.201 ns), shift hold (-0.017 ns) and shift
output hold (-0.036 ns at ``trig_frame``), the fanout of ``clkbuf_0_pclk``
(16 against 8) and one antenna ratio (501 against 200).

Round 2
-------

``make -f flow/flow.mk top-eco2 FLOW_CORES=8
TOP_ECO2_SPEF=.../bittern_top/parasitics ECO_SETUP_MARGIN=0.10
ECO_REROUTE_PIN_NETS=1 ECO_CLOCK_FANOUT=8 ECO_ANTENNA_ROUNDS=6``, 33 minutes.

The first session (``flow/common/eco_hold.tcl``) loads the fast corner
alone, the shift SDC and sign-off's fast parasitics, and repairs hold::

  ECO hold: 6_final.odb in bittern_top_shift.sdc at the fast corner, .../fast_1p32V_m40C.spef
  worst slack min -0.03
  [INFO RSZ-0032] Inserted 481 hold buffers.
  worst slack min 0.06

The second (``eco.tcl`` with ``ECO_BASELINE``) times func at the slow
corner on sign-off's slow parasitics. It read sign-off's figure exactly,
split the ``pclk`` root and repaired setup with resizing and pin swaps::

  worst slack max -0.20
  tns max -0.55
  ECO: clkbuf_0_pclk drove 16 loads; clkbuf_0_pclk_twin takes 8 of them
  [INFO RSZ-0051] Resized 10 instances: 10 up, 0 up match, 0 down, 0 VT
  ECO: 1824 cells changed, 5037 nets to route again
  [INFO ANT-0002] Found 2 net violations.
  [INFO ANT-0002] Found 0 net violations.
  ECO: slack after the repair, the flow's extraction
  worst slack max 0.10

Of the 5,037 nets, 2,143 were nets at ports and partition pins, routed
again on request. All 31 scan chains flush on the routed netlist
(``scripts/check_scan.sh top --stage 6_final --part-variant eco
--top-variant eco2``).

Whole run 3, ``signoff run signoff/bittern_top.toml --record -j 4`` on
``eco2``, took 48 minutes::

  FAIL  slack        41 of 42 items passed, 428 s
          fail setup/func/slow_1p08V_125C: -0.066588 ns (at least 0), u_part3/cfg_tbl_rdata[7] to u_config/response_data[7]$_DFFE_PN0P_/D; 5 of 16943 endpoints miss, by 0.1785 ns in all
  FAIL  ir           0 of 2 items passed, 1868 s
          fail drop/VSS: 2.8582 % (at most 1.5), 34.3 mV at u_part3 (4229.56, 1109.22)
          fail drop/VDD: 3.0524 % (at most 1.5), 36.6 mV at u_part3 (4197.96, 1109.57)
  SIGNOFF FAIL bittern_top (not signed off): 28 passed; failed: ir, slack; not applicable: frozen, rebuilt, faults, record

Hold in both modes, the electrical rules and antennas now pass, and so do
DRC, LVS, gate-level simulation and mutants.

The setup path leaves ``u_part3`` 3.02 ns after its clock pin and crosses
to ``u_config`` over two ``sg13g2_buf_4`` repeaters that drive 321 fF and
283 fF. The ECO read +0.10 ns from its own extraction, on nets it had routed
again, against sign-off's -0.067 ns.

The drop is new. Its static analysis counted 0.670 W of power, against
0.126 W in whole run 2, which had started before the partition's own run
had written its report: sign-off now adds the partition's 136 mW to each of
the four instances. That current reached the partitions only from the
TopMetal1 pins over the strip and the band, up to 1 mm away along the
straps, since the straps carried across the partitions were wires without
pins. The plan makes every TopMetal1 strap a supply pin of the block,
so the straps over the partitions are pins now (``flow/top/supply_pins.tcl``).

Round 3
-------

The same target on ``eco2``, with ``TOP_ECO2_VARIANT=eco3``, sign-off's
parasitics of whole run 3, ``ECO_SETUP_MARGIN=0.15`` and
``ECO_REROUTE_PIN_NETS=0``, so that the nets at ports and partition pins
keep their wires and sign-off's parasitics of them. 14 minutes to the routed
database::

  ECO hold: ... worst slack min 0.06          (nothing to repair)
  worst slack max -0.07
  tns max -0.18
  [INFO RSZ-0051] Resized 29 instances: 29 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0043] Swapped pins on 50 instances.
  ECO: 93 cells changed, 237 nets to route again
  [INFO ANT-0002] Found 0 net violations.
  worst slack max 0.11

``make -f flow/flow.mk top-supply-pins TOP_PINS_VARIANT=eco3`` then made the
straps over the partitions pins, before the final report and the GDS::

  Supply pins: 60 TopMetal1 straps over the partitions made pins of VDD, 61 pins in all
  Supply pins: 64 TopMetal1 straps over the partitions made pins of VSS, 65 pins in all

A second run of the script on the same database adds none.

Whole run 4, ``signoff run signoff/bittern_top.toml -D top_variant=eco3
--record -j 4``, took 53 minutes::

  FAIL  slack        41 of 42 items passed, 828 s
          fail setup/func/slow_1p08V_125C: -0.057182 ns (at least 0), u_part3/cfg_tbl_rdata[7] to u_config/response_data[7]$_DFFE_PN0P_/D; 2 of 16943 endpoints miss, by 0.07 ns in all
  PASS  ir           2 of 2 items passed, 1763 s
          note: static, with ideal supplies: VSS over its 195 pin shapes on TopMetal1; VDD over its 191 pin shapes on TopMetal1
  SIGNOFF FAIL bittern_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

The static drop is 0.159% on VSS and 0.152% on VDD at 669.9 mW, of which
543.3 mW are the four partitions. The other endpoint that misses is
``u_cluster/g_unit[2].u_unit/kept`` at -0.013 ns. All 31 chains flush.

The table read path was the same cells as in whole run 3: the repeaters
still ``sg13g2_buf_4``, the ``sg13g2_a22oi_1`` still driving 116 fF with
1.5 ns of slew. The round had swapped pins on 50 cells. A swap, like a new
buffer, leaves the nets it touches without parasitics in the ECO's session,
which had read sign-off's SPEF and estimates nothing, so a long net there
reads as free. Resizing keeps a net's parasitics.

Round 4
-------

Trials on ``eco3`` with whole run 4's parasitics, in the ECO's own
session, each from the same start (-0.057 ns):

* ``repair_timing -sequence sizeup -skip_pin_swap``: 43 cells up, the table
  read path to +0.2 ns, ``kept`` left at -0.013 ns.
* ``-sequence sizeup,sizedown``: 87 cells, ``kept`` at -0.007 ns.
* ``-sequence sizeup,buffer`` stopped with ``[ERROR RSZ-0074] Failed to build
  tree from global routes``, since the routed database has no global routes
  for the nets it would buffer.

``kept`` launches paths with 1.10 ns of setup slack or more, and its D pin
has 0.34 ns of hold slack at the fast corner in both modes. Round 4
therefore resizes with ``sizeup,sizedown`` and no pin swaps, and puts an
``sg13g2_buf_2`` in front of the clock pin of ``kept`` (``ECO_CLOCK_DELAY``)::

  ECO: sg13g2_buf_2 in front of the clock pin of u_cluster/g_unit[2].u_unit/kept$_DFF_PN0_, on clknet_leaf_677_clk_s_north_regs
  [INFO RSZ-0051] Resized 39 instances: 24 up, 0 up match, 15 down, 0 VT
  ECO: 21 cells changed, 55 nets to route again
  worst slack max 0.09        (the flow's extraction after routing)

Whole run 5, ``signoff run signoff/bittern_top.toml -D top_variant=eco4
--record -j 4``, beside the partition's whole run 3::

  PASS  electrical   19 of 19 items passed, 982 s
  PASS  slack        42 of 42 items passed, 991 s
  PASS  lvs          10 of 10 items passed, 1713 s
  PASS  gatesim      22 of 22 items passed, 2218 s
  PASS  rtl          6 of 6 items passed, 2224 s
  PASS  ir           2 of 2 items passed, 2385 s
  PASS  drc          3 of 3 items passed, 2409 s

  PASS  mutants      2 of 2 items passed, 3288 s
  SIGNOFF PASS bittern_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It took 64 minutes. Its figures: setup +0.083 ns (func, slow), hold
+0.064 ns (fast, func and shift), 669.86 mW, mutants 29 of 30 and 16 of 20.
DRC ran the kit's main rules without its extra rules and without density,
as the configuration allows over 10,000 cells, and LVS and DRC took the
partition's inside from its own passing run (P10 whole run 2). All 31 chains
flush on the routed netlist.

Round 5
-------

The strip's clock, below, came a chain buffer earlier: the same target on
``eco4`` with whole run 5's parasitics, ``ECO_UNDELAY='south 1'`` and the
resizing of round 4, 18 minutes::

  ECO: clk_south_delay_13 taken out, clk_south_delay_12_net drives clk_south_root
  [INFO RSZ-0051] Resized 470 instances: 466 up, 0 up match, 4 down, 0 VT
  ECO: 468 cells changed, 920 nets to route again
  worst slack max 0.08        (the flow's extraction after routing)

The session read -0.009 ns at the ``adc_data`` sample registers once the
buffer was out, and resized 466 cells on the paths within its 0.10 ns
margin. Whole run 6 (``-D top_variant=eco5``)::

  PASS  slack        42 of 42 items passed, 344 s
  PASS  gatesim      22 of 22 items passed, 815 s
  PASS  ir           2 of 2 items passed, 940 s
  PASS  lvs          10 of 10 items passed, 1486 s
  PASS  drc          3 of 3 items passed, 1763 s
  PASS  mutants      2 of 2 items passed, 2379 s
  SIGNOFF PASS bittern_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It took 53 minutes: setup +0.071 ns (func, slow), hold +0.064 ns (fast),
669.83 mW, static drop 0.159%, mutants 29 of 30 and 16 of 20. All 31 chains
flush on the routed netlist. ``runs/signoff.csv`` holds this run's figures.

Flat timing
-----------

``scripts/flat_timing.sh`` with each level's sign-off netlist and
parasitics, the partition from P10 whole run 2:

.. list-table::
   :header-rows: 1

   * - Figure, flat
     - T8 ``eco3`` with P10
     - T8 ``eco4`` with P10
     - T8 ``eco5`` with P10
   * - Setup, func, slow (ns)
     - -0.013
     - +0.083
     - +0.071
   * - Hold, func and shift, slow and fast (ns)
     - +0.234, +0.056
     - +0.234, +0.056
     - +0.234, +0.056
   * - Skew within clk_s, slow and fast (ns, at most 0.6)
     - 0.680, 0.280
     - 0.680, 0.280
     - 0.563, 0.233
   * - Skew clk_s to divided clocks, slow and fast (ns, at most 0.5)
     - 0.529, 0.294
     - 0.529, 0.294
     - 0.529, 0.295
   * - Insertion delay from clk_s, slow and fast (ns, at most 5.1)
     - 4.210, 1.847
     - 4.210, 1.847
     - 4.087, 1.796

On ``eco5`` the strip's registers average 3.792 ns at the slow corner
(3.741 to 3.893), against 3.908 before. One skew limit stays open: the pair
of ``clk_h`` and ``clk_s`` registers inside ``u_part1``
(``g_lookup[3].u_lookup/slot[0]`` to ``g_queue[7].u_queue/entry_energy[0]``),
whose skew lies inside the partition's own tree.

The south strip's clock
-----------------------

``scripts/flat_timing.sh`` now lists the clock arrivals by top-level
instance. On ``eco`` with P10 (``build/flat/t8eco_p10``), mean of early and
late arrival, in ns:

.. list-table::
   :header-rows: 1

   * - clk_s registers
     - slow, mean
     - slow, range
     - fast, mean
   * - ``u_adc_if`` (south strip)
     - 3.908
     - 3.858 to 4.008
     - 1.701
   * - ``u_part0`` to ``u_part3``
     - 3.487 to 3.512
     - 3.339 to 3.564
     - 1.574 to 1.591
   * - ``u_cluster``
     - 3.456
     - 3.414 to 3.517
     - 1.537
   * - ``u_config``
     - 3.466
     - 3.329 to 3.531
     - 1.539

The strip's registers sit 0.4 ns after the rest at the slow corner, and
they set the flat skew of 0.679 ns. The tree stage balanced the branches on
placement estimates (T8: south 3.882 ns, partitions 3.870, north 3.787), and
the 14 ``sg13g2_buf_2`` of the strip's delay chain kept their delay once
routed, while the long trunks came out faster.

A timing session on whole run 3's database and parasitics took four of the
14 chain buffers out, to see what centring the strip costs. Slow setup in
func fell from -0.07 to -0.26 ns, at ``u_adc_if`` sample registers fed from
``adc_data``, whose input budget counts from the mean arrival; hold at the
fast corner stayed at +0.06 ns in both modes. The sample paths carry the 481
shift hold buffers of round 2, so centring the strip means repairing setup
there against shift hold at the fast corner.

The same session on whole run 5's database (``eco4``) with one chain buffer
taken out read +0.03 ns of setup at those sample registers
(``u_adc_if/g_channel[19].u_channel/sample[6]``), +0.06 ns of hold at the
fast corner in both modes as before, and moves the strip about 0.1 ns
earlier, which would bring the skew within ``clk_s`` near 0.575 ns.
