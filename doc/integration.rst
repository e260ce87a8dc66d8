Integration notes
=================

Bittern-CFD is delivered as one hard block, ``bittern_top``, to be placed with
its south edge facing the ADC row. Its outline and pin positions are estimates
from :doc:`plan` until the first routed run replaces them.

Outline and pins
----------------

The block is about 3,640 x 1,820 um. The ADC ports run along the south edge in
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
     - ``trig_frame``, ``trig_phase``, ``fcmd``, ``scan_in`` and
       ``scan_out`` 0 to 27, ``scan_en``, ``test_mode``
     - 175
   * - West
     - ``pclk``, ``presetn``, APB, ``rst_n``, ``scan_in[28]``,
       ``scan_out[28]``
     - 90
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
partitions draw 543 mW of the block's 670 mW on the workload: fed from the
strip and the band alone, the straps drop 3.05% at the middle of
``u_part3`` (run T8, eco2). The block keeps its static IR drop within 3% of
the supply from those pins, so the drop of your grid down to the pins comes
on top of it.

Clocks and resets
-----------------

``clk_s`` (166.7 MHz) must come from the chip's clock pad through the chip's
top to the block's ``clk_s`` pin, which it shares with the ADC row. The ADC
port budgets below are counted from the mean arrival of ``clk_s`` at the
block's registers, 3.52 ns after the pin at the slow corner and 1.56 ns at the
fast corner (sign-off, T8 whole run 6), so give the ADC row its clock that
much later than the block's pin. Inside the block the clock reaches its
registers 3.33 to 4.09 ns later at the slow corner and 1.48 to 1.80 ns later
at the fast corner (limit 5.1 ns; flat timing of T8 eco5 with P10,
``build/flat/t8eco5_p10``). ``pclk`` (20 MHz) is asynchronous to ``clk_s``.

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

The block is closed against the budgets below in the ``func`` mode. Each is the
share of the period that belongs to the logic outside the block, counted from
the mean arrival of the port's clock at the block's registers (see Clocks and
resets). ``clk_q`` is made inside the block, and each of
its edges is a ``clk_s`` edge that ``trig_phase`` identifies.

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

The block has 29 scan chains, shifted at 25 MHz with ``scan_en`` and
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

.. list-table::
   :header-rows: 1

   * - View
     - Notes
   * - GDS
     - whole block, partitions merged
   * - LEF
     - abstract of ``bittern_top``
   * - Liberty
     - one for each corner, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
   * - Netlist
     - Verilog, both levels
   * - SPEF
     - one for each corner
   * - SDC
     - one for each mode, ``func`` and ``shift``
   * - Inter-clock skew report
     - ``clk_s`` against ``clk_h`` and ``clk_q`` at the exchanging registers,
       flat, both corners

You build all of them with ``make handoff``. The target comes with the routed
flow, and until then no view exists.
