Integration notes
=================

Bittern-CFD is delivered as one hard block, ``bittern_top``, to be placed with
its south edge facing the ADC row. The block is not signed off in its present
form (see Known limitations and ``doc/release.rst``). The figures below come
from run S16, the layout of the present RTL, constraints and flow, built by
``make signoff`` from step 01 in a fresh clone (``runs/s16_clean_signoff.rst``),
as ``scripts/integration_figures.py`` reads them from its build
(``runs/integration_figures_s16.txt``), unless another run is named.

Outline and pins
----------------

The block is 4,818.72 x 2,475.90 um, the frozen outline (run S16's abstract LEF). The ADC ports run along the south edge in
channel order, channel 0 at the west, each channel's 14 ``adc_data`` bits and
its ``adc_gain`` bit together.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - South
     - ``adc_data``, ``adc_gain``, ``clk_s`` (middle of the edge)
     - 481
   * - North
     - ``trig_frame``, ``trig_phase``, ``fcmd``, ``rst_n``, ``scan_in`` and
       ``scan_out`` 0 to 29, ``scan_en``, ``test_mode``
     - 180
   * - West
     - ``pclk``, ``presetn``, APB, ``scan_in[30]``, ``scan_out[30]``
     - 89
   * - East
     - none
     - 0

Signals inside the block use Metal1 to Metal5, so you can route the chip over
it only on TopMetal2.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, for ``VDD`` and
``VSS``, over the whole height of the block: over the ADC strip, the four
partitions and the band (191 ``VDD`` and 195 ``VSS`` pin shapes). TopMetal2
is free for the chip, and your TopMetal2 straps connect to the TopMetal1 pins
wherever they cross. Cross them over the partitions too, since the
partitions draw 546.2 mW of the block's 673.0 mW on the workload (typical
corner, run S16): fed from the strip and the band alone, the straps drop
3.05% at the middle of ``u_part3`` (run T8, eco2). From those pins the
block's static drop is 0.135% (VDD) and 0.131% (VSS) at the top and 0.153%
inside a partition, 0.287% summed (run S16), so the drop of your grid down to
the pins comes on top of it, within the specification's 3% for the sum.

Clocks and resets
-----------------

``clk_s`` (166.7 MHz) must come from the chip's clock pad through the chip's
top to the block's ``clk_s`` pin, which it shares with the ADC row. The ADC
port budgets below are counted from that pin, with the ADCs clocked from the
same pad edge. The clock insertion delay at the block's port registers,
3.519 ns after the pin at the slow corner and 1.561 ns at the fast corner
(mean over the port registers, run S16), therefore falls inside the block's
share of each budget. ``adc_data`` meets its budget, and ``adc_gain`` misses
it (Known limitations). Inside the block ``clk_s`` reaches its registers
3.260 to 3.818 ns after the pin at the slow corner and 1.475 to 1.670 ns at
the fast corner (flat timing of run S16; insertion at most 4.009 ns against
the limit of 5.1 ns). ``clk_q`` reaches its port registers at a mean of
3.485 ns (slow) and 1.479 ns (fast), ``pclk`` at 0.403 ns and 0.172 ns. ``pclk`` (20 MHz) is asynchronous to ``clk_s``.

``rst_n`` and ``presetn`` are asserted asynchronously. ``rst_n`` is released
through a synchronizer on ``clk_s`` inside the block. Hold ``scan_en`` and
``test_mode`` at 0 in functional mode.

Drive each fast command on ``fcmd`` for at least three crossings, then return
to 4'h0. Code 4'hA is the fast-command reset.

Align ``clk_q`` to the chip's crossing clock once after ``rst_n``:

#. Watch ``trig_phase``, which toggles just after every ``clk_q`` rising
   edge.
#. Count the ``clk_s`` cycles (0 to 3) by which the block's ``clk_q`` edge
   comes before the chip's crossing edge.
#. Write that count to ``PHASE_ADJUST`` (0x028).
#. Send one fast-command reset.

The crossing after the reset is lengthened by ``PHASE_ADJUST`` cycles, and
``PHASE_ADJUST`` then returns to 0. The four frames after the reset are empty.
Pulses whose frames were not sent before the reset are lost, and so can be
pulses that trigger within four crossings after it, so align before you take
data.

Port timing
-----------

The block is closed against the budgets below in the ``func`` mode, except
``adc_gain``, which misses its budget (Known limitations). Each is the share
of the period that belongs to the logic outside the block. The ADC row's
budgets count from the ``clk_s`` pin, the others from the mean arrival of the
port's clock at the block's registers (see Clocks and resets). ``clk_q`` is
made inside the block, and each of its edges is a ``clk_s`` edge that
``trig_phase`` identifies.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (ns)
   * - ``adc_data``
     - ``clk_s``
     - input delay 1.0 minimum, 3.9 maximum
   * - ``adc_gain``
     - ``clk_s``
     - output delay 3.9
   * - ``trig_frame``, ``trig_phase``
     - ``clk_q``
     - output delay 10.8
   * - ``fcmd``
     - ``clk_q``
     - input delay 9.6
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - input delay 22
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - output delay 22

The other inputs are closed with a minimum input delay of 0 ns, so the block
carries its own hold buffers on them. Every input is assumed to be driven by
``sg13g2_buf_4``. Outputs are closed for a load of 20 fF on ``adc_gain`` and
of 10 fF on every other output. If your drivers or loads are larger, the budgets
above no longer hold.

Scan
----

The block has 31 scan chains, shifted at 25 MHz with ``scan_en`` and
``test_mode`` at 1. In ``test_mode`` every internal clock gate passes
``clk_s`` and the reset synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Contents
   * - 0 to 23
     - ``clk_s``
     - partition p holds chains 6p to 6p+5
   * - 24 to 29
     - ``clk_s``
     - top ``clk_s`` and ``clk_q`` logic
   * - 30
     - ``pclk``
     - top ``pclk`` logic

No chain is longer than 1,500 flops. The SRAMs are not on any chain.

Hand-off views
--------------

``make handoff`` writes the views below to ``build/handoff`` (``HANDOFF_OUT``),
with a ``MANIFEST`` that gives each file's sha256 and source, and the logs of
its OpenROAD sessions to ``build/handoff_logs`` (``HANDOFF_LOGS``). Each source
is a variable of ``scripts/handoff.sh``, here with its default; ``RESULTS``
stands for ``build/flow/results/ihp-sg13g2`` and ``CORNER`` for
``slow_1p08V_125C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Source
   * - GDS, whole block with the partitions merged
     - ``gds/bittern_top.gds``
     - ``HANDOFF_TOP_GDS``, ``RESULTS/bittern_top/eco5/6_final.gds``
   * - LEF, abstract of ``bittern_top``
     - ``lef/bittern_top.lef``
     - written from ``HANDOFF_TOP_ODB``,
       ``RESULTS/bittern_top/eco5/6_final.odb``
   * - Liberty, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``lib/bittern_top_CORNER.lib``
     - written from ``HANDOFF_TOP_ODB`` with the top's SPEF of the corner and
       ``sdc/bittern_top_abstract.sdc`` (``HANDOFF_ABSTRACT_SDC``)
   * - Netlist, Verilog of both levels
     - ``verilog/bittern_top.v``, ``verilog/bittern_part.v``
     - ``HANDOFF_TOP_NETLIST``, ``RESULTS/bittern_top/eco5/6_final.v``;
       ``HANDOFF_PART_NETLIST``, ``RESULTS/bittern_part/eco2/6_final.v``
   * - SPEF of both levels, one for each corner
     - ``spef/bittern_top_CORNER.spef``, ``spef/bittern_part_CORNER.spef``
     - ``HANDOFF_TOP_SPEF_DIR``, ``build/signoff/bittern_top/parasitics``;
       ``HANDOFF_PART_SPEF_DIR``, ``build/signoff/bittern_part/parasitics``
   * - SDC, one for each mode
     - ``sdc/bittern_top_func.sdc``, ``sdc/bittern_top_shift.sdc``
     - ``HANDOFF_FUNC_SDC``, ``HANDOFF_SHIFT_SDC``, the same files in ``sdc``
   * - Antenna areas written into the LEF: gate area on every signal input,
       diffusion area on every output and on inputs with a diode
     - ``lef/bittern_top_antenna.txt``, the table behind them
     - the routed top database and the kit's cell LEF
       (``scripts/handoff_antenna.py``)
   * - Views against flat timing at the ADC, trigger, fast-command and APB
       ports, both corners
     - ``lib/bittern_top_views_check.rpt``
     - ``scripts/views_check.sh``
   * - Scan chains: ports, clock, length, first and last flop, and the whole
       order (:doc:`scan`)
     - ``scan/bittern_top_chains.rpt``, ``scan/bittern_top_scan_order.txt``
     - ``scripts/scan_description.py`` on the routed databases of both levels
   * - Inter-clock skew report: ``clk_s`` against ``clk_h`` and ``clk_q`` at
       the exchanging registers, flat, both corners
     - ``skew/summary.rpt``, ``skew/CORNER_func.rpt``,
       ``skew/CORNER_shift.rpt``
     - ``HANDOFF_SKEW_DIR``, ``build/flat_timing``, as
       ``scripts/flat_timing.sh`` writes it

Each Liberty view is written in an OpenROAD session of its own, from the
stdcell and SRAM Liberty of its corner (``HANDOFF_STDCELL_DIR``,
``HANDOFF_SRAM_DIR``) and the partition's view of that corner
(``HANDOFF_PART_VIEWS``, ``RESULTS/bittern_part/base``). The views model the
``func`` mode with ``scan_en`` and ``test_mode`` at 0 and know only ``clk_s``
and ``pclk``: the ``clk_q`` ports ``trig_frame``, ``trig_phase`` and ``fcmd``
have their arcs against ``clk_s`` through the block's clock gate, so time them
at the chip over the four ``clk_s`` periods of a crossing with a multicycle
path. Their arcs start at the pins
with no driver and an input slew of 0.01 to 0.13 ns, and carry no derate or
clock uncertainty, so your timing adds its own drivers and margins. Both SDCs
source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which is not among
the views.

A session with several corners loaded can write the slow corner's delays
into the fast view, which would hide hold misses at the chip. ``make
handoff`` therefore reads every clock-to-output and clock-tree arc of the
top's two views and of the partition's three views of its second ECO, which
the top's flow and rounds read, and fails unless each entry falls from the
slow view to the typical to the fast, the fast at most 0.8 of the slow
(``scripts/view_corners.py``; a fast view given the slow clock-to-output
fails it, ``scripts/handoff_test.sh``). In run S9's third pass the largest fast-to-slow
entry ratio was 0.544 for the top's views and 0.465 for the partition's
(``runs/view_corners_s9.txt``).

The views check compares each port's setup and hold through the Liberty view
with flat timing of the routed top, and fails when the view's own model
differs by more than 10 ps. The other differences come from sign-off's
derates, the ``clk_q`` uncertainty and the drivers and clock arrivals that
sign-off assumes, and are listed by cause. Note that the views' output hold
is 40 to 66 ps more optimistic than flat timing, because the view keeps only
the late clock-to-output delay (64 to 66 ps at the slow corner and 40 to 42 ps at the fast, run S9, ``runs/handoff_views_s9.txt``),
so keep that much hold margin at the chip on ``trig_frame``, ``trig_phase``
and the APB outputs.

The target fails, and leaves the last good hand-off in place, when a source is
missing or empty, when an OpenROAD session ends without its closing line, when
a Liberty view lacks the arcs of ``trig_frame`` or the setup and hold arcs of
``adc_data`` against ``clk_s``, or when the fast view's ``clk_s`` to
``trig_frame[0]`` and ``clk_s`` insertion delays are not below the slow
view's.

Known limitations
-----------------

Each item below is a property of the delivered block that the chip must
allow for. The figures come from the runs named with them.

* ``adc_gain`` misses its output budget. Counted from the ``clk_s`` pin, the
  budget leaves the block 6.0 - 3.9 = 2.1 ns, less 0.18 ns of clock
  uncertainty, and the gain bits leave the block up to 4.65 ns after the
  pin's edge at the slow corner, a setup slack of -2.73 ns (``adc_gain[31]``;
  -1.01 ns typical, -0.08 ns fast; run S16, the top's whole sign-off run).
  The gain registers' clock arrives 3.94 ns after the pin, because the 0.6 ns
  skew limit within ``clk_s`` ties them to the partitions' registers behind
  their own 2.1 ns tree. Meeting the budget would need their clock within
  about 1.2 ns of the pin. The miss stands in ``signoff/pending``; it is
  neither met nor a budget for the chip to absorb, and the block is not
  signed off at the top with it.
* The Liberty views model the ``func`` mode only, with ``scan_en`` and
  ``test_mode`` at 0, and know only ``clk_s`` and ``pclk``. Shift timing at
  the chip is yours to close from the netlist and SPEF of both levels, which
  the hand-off carries; the block's own shift mode passes sign-off with the
  budgets of ``sdc/bittern_top_shift.sdc``.
* The views' output hold is optimistic by tens of picoseconds, because each
  view keeps only the late clock-to-output delay (Hand-off views above).
* The static drop that the block reports is counted from its TopMetal1 pins.
  The drop of the chip's grid down to those pins comes on top, and the
  specification's 3% is the sum.
* The block's DRC ran the kit's main rule deck. The kit's extra rules, which
  the sign-off command leaves out at over 10,000 cells, and the density rules
  were not run on the block; fill and density are the chip's, at its own
  level.
* Antennas across the partitions' edges are judged by the project's strict
  check of the kit's deck (``make check-antenna``). Ratios up to 220 against
  the limit of 200 may stand there, and the hand-off's check lists them.
* The SRAMs are on no scan chain, and their built-in self-test ports are tied
  off (``rtl/table_ram.sv``), so the chip cannot test the calibration tables
  except by writing and reading them over APB.
* The block holds 286,264 placed cells as the sign-off command counts them
  (four partitions of 57,658 and a top of 55,632 in run S16), far over the
  82,000 of the first estimate (``doc/plan.rst``), with the area and power
  that come with them.
* The flat clock limits pass with thin margins (run S16, slow corner): skew
  within ``clk_s`` 0.558 ns against 0.6, and 0.471 ns against 0.5 between
  ``clk_s`` and a divided clock at registers that exchange data. Register
  ``u_cluster/g_unit[2].u_unit/kept`` takes its clock through a delay gate
  to meet setup (+0.051 ns), and ``u_fcmd/clear[2]``, which feeds it,
  through a buffer (``Makefile``, ``TOP_ECO4_ARGS`` and ``TOP_ECO5_ARGS``).
  The block's views carry these arrivals; the chip sees only the port
  arrivals above.
