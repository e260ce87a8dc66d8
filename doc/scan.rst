Scan test
=========

``bittern_top`` has 31 scan chains of mux-D scan flops (``sg13g2_sdfrbpq_1``
and ``sg13g2_sdfrbpq_2``), 43,073 flops in all. Every flop is on a chain, and
the SRAMs are on none. The figures on this page come from the routed netlists
of run S4 (top ``eco5``, partition ``eco2``, commit aa33dd1).

``make handoff`` traces the chains in the routed databases and writes two
files to the hand-off folder:

* ``scan/bittern_top_chains.rpt``, the table of chains below with the shift
  settings read from ``sdc/bittern_top_shift.sdc``.
* ``scan/bittern_top_scan_order.txt``, the full order, one flop a line:
  chain, position, instance, cell, clock port and inversion. Position 1 is
  the flop next to ``scan_in``, and the last position is the flop next to
  ``scan_out``.

Take the order for your patterns from the file of the hand-off you received,
since a new route can change it.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Use
   * - ``scan_in[29:0]``, ``scan_out[29:0]``
     - in, out
     - north
     - chains 0 to 29, shifted on ``clk_s``
   * - ``scan_in[30]``, ``scan_out[30]``
     - in, out
     - west
     - chain 30, shifted on ``pclk``
   * - ``scan_en``
     - in
     - north
     - 1 to shift: every scan flop takes its scan input
   * - ``test_mode``
     - in
     - north
     - 1 for the whole test: every clock gate passes ``clk_s`` and the reset
       synchronizers are bypassed

The scan ports of chains 6p to 6p+5 lie on the north edge above partition p.
In functional mode hold ``scan_en`` and ``test_mode`` at 0.

Shift
-----

Set the block's inputs as below for the whole shift.

.. list-table::
   :header-rows: 1

   * - Port
     - Value
   * - ``test_mode``
     - 1
   * - ``scan_en``
     - 1
   * - ``rst_n``, ``presetn``
     - 1. With ``test_mode`` at 1 they reach the flops' resets directly,
       so a low level clears the flops at once.
   * - ``clk_s``
     - 25 MHz (40 ns period), chains 0 to 29
   * - ``pclk``
     - 25 MHz (40 ns period), chain 30
   * - ``adc_data``, ``fcmd``, APB inputs
     - any value; they do not reach a chain while ``scan_en`` is 1

Both chain groups stay within their own clock, so you can drive ``clk_s`` and
``pclk`` from one tester clock, as the flush check does.

The shift constraints (``sdc/bittern_top_shift.sdc``) give every input and
output half of the period, counted from the mean arrival of its clock at the
block's registers:

* Change ``scan_in``, ``rst_n`` and ``presetn`` no earlier than the edge's
  arrival at the registers and no later than 20 ns after it.
* Strobe ``scan_out`` from 20 ns after that arrival up to the next edge's
  arrival. It holds until then.

The mean arrivals in run S4's sign-off are 3.513 ns (slow corner) and
1.556 ns (fast) after the ``clk_s`` pin, and 0.434 ns and 0.186 ns after the
``pclk`` pin. At the scan ports the worst setup slack is 16.548 ns (slow,
``scan_in[14]``) and the worst hold slack 0.108 ns (fast, ``scan_in[30]`` to
``u_apb/hold_address[8]``).

Load, capture and unload
------------------------

#. Hold ``rst_n`` and ``presetn`` at 1 and set ``test_mode`` to 1.
#. Set ``scan_en`` to 1 and apply 1,460 shift cycles, the length of the
   longest chain. Put the pattern of a shorter chain in the last cycles of
   the load; the bits before it fall out at its ``scan_out``.
#. Set ``scan_en`` to 0 and apply the capture edges.
#. Set ``scan_en`` to 1 and shift 1,460 cycles again, which unloads the
   captured state and loads the next pattern.

The shift mode is the only test mode that is signed off, and it holds
``scan_en`` at 1, so the change of ``scan_en`` itself is not timed. Change it
only while the clocks are stopped low. The shift mode still times the flops'
functional inputs at 40 ns, but it leaves out the hold checks between
``clk_s`` and ``pclk``, so a capture must not take data from one of these
clocks into the other.

Chains
------

No chain inverts: ``scan_out`` gives the bits shifted in at ``scan_in``
unchanged. "Gated" counts the flops behind a clock gate, which ``test_mode``
opens: the ``clk_h`` gates in the partitions and the ``clk_q`` gate in the
top.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Gated
     - Contents, flops of each module
   * - 6p
     - ``scan_in[6p]``, ``scan_out[6p]``
     - ``clk_s``
     - 1,459
     - 0
     - partition p, its chain 0
   * - 6p+1
     - ``scan_in[6p+1]``, ``scan_out[6p+1]``
     - ``clk_s``
     - 1,459
     - 15
     - partition p, its chain 1
   * - 6p+2
     - ``scan_in[6p+2]``, ``scan_out[6p+2]``
     - ``clk_s``
     - 1,460
     - 80
     - partition p, its chain 2
   * - 6p+3
     - ``scan_in[6p+3]``, ``scan_out[6p+3]``
     - ``clk_s``
     - 1,459
     - 359
     - partition p, its chain 3
   * - 6p+4
     - ``scan_in[6p+4]``, ``scan_out[6p+4]``
     - ``clk_s``
     - 1,459
     - 312
     - partition p, its chain 4
   * - 6p+5
     - ``scan_in[6p+5]``, ``scan_out[6p+5]``
     - ``clk_s``
     - 1,460
     - 246
     - partition p, its chain 5
   * - 24
     - ``scan_in[24]``, ``scan_out[24]``
     - ``clk_s``
     - 1,326
     - 0
     - top: ``u_adc_if`` 1,326
   * - 25
     - ``scan_in[25]``, ``scan_out[25]``
     - ``clk_s``
     - 1,326
     - 0
     - top: ``u_cluster`` 646, ``u_config`` 542,
       ``u_adc_if`` 102, ``u_phase`` 36
   * - 26
     - ``scan_in[26]``, ``scan_out[26]``
     - ``clk_s``
     - 1,327
     - 5
     - top: ``u_cluster`` 997, ``u_config`` 305,
       ``u_phase`` 20, ``u_fcmd`` 5
   * - 27
     - ``scan_in[27]``, ``scan_out[27]``
     - ``clk_s``
     - 1,326
     - 0
     - top: ``u_cluster`` 1,147, ``u_config`` 179
   * - 28
     - ``scan_in[28]``, ``scan_out[28]``
     - ``clk_s``
     - 1,326
     - 2
     - top: ``u_cluster`` 1,266, ``u_config`` 56,
       ``u_fcmd`` 2, ``u_reset_sync`` 2
   * - 29
     - ``scan_in[29]``, ``scan_out[29]``
     - ``clk_s``
     - 1,327
     - 122
     - top: ``u_cluster`` 1,310, ``u_fcmd`` 10,
       ``u_config`` 7
   * - 30
     - ``scan_in[30]``, ``scan_out[30]``
     - ``pclk``
     - 91
     - 0
     - top: ``u_apb`` 91

p runs from 0 to 3, so the partitions hold chains 0 to 23 and 35,024 flops;
the top holds 8,049 flops on its seven chains.

The first and last flops of each chain are below. A partition chain has the
same flops in every partition, under ``u_part0`` to ``u_part3``.

.. list-table::
   :header-rows: 1

   * - Chain
     - First flop, next to ``scan_in``
     - Last flop, next to ``scan_out``
   * - 6p
     - ``u_partp/sample_q[82]$_DFF_PN0_``
     - ``u_partp/g_channel[2].u_channel/u_baseline/past_sample[49]$_DFF_PN0_``
   * - 6p+1
     - ``u_partp/g_channel[2].u_channel/u_baseline/past_sample[91]$_DFF_PN0_``
     - ``u_partp/g_channel[7].u_channel/u_baseline/past_gain[9]$_DFF_PN0_``
   * - 6p+2
     - ``u_partp/g_channel[7].u_channel/u_baseline/past_gain[8]$_DFF_PN0_``
     - ``u_partp/g_queue[7].u_queue/entry_energy[62]$_DFFE_PN0P_``
   * - 6p+3
     - ``u_partp/g_queue[7].u_queue/entry_energy[96]$_DFFE_PN0P_``
     - ``u_partp/g_channel[1].u_channel/u_search/peak[10]$_DFF_PN0_``
   * - 6p+4
     - ``u_partp/g_channel[1].u_channel/u_search/peak[12]$_DFF_PN0_``
     - ``u_partp/g_queue[2].u_queue/entry_energy[24]$_DFFE_PN0P_``
   * - 6p+5
     - ``u_partp/g_queue[2].u_queue/entry_energy[50]$_DFFE_PN0P_``
     - ``u_partp/u_results/res_energy[113]$_DFFE_PN0P_``
   * - 24
     - ``u_adc_if/g_channel[0].u_channel/sample[0]$_DFF_PN0_``
     - ``u_adc_if/g_channel[25].u_channel/sample_data[0]$_DFF_PN0_``
   * - 25
     - ``u_adc_if/g_channel[25].u_channel/sample_data[1]$_DFF_PN0_``
     - ``u_cluster/g_unit[2].u_capture/g_lane[3].next_time[1]$_DFF_PN0_``
   * - 26
     - ``u_cluster/g_unit[2].u_capture/g_lane[3].clear_held$_DFF_PN0_``
     - ``u_cluster/g_unit[0].u_unit/s_energy[59]$_DFF_PN0_``
   * - 27
     - ``u_cluster/g_unit[0].u_unit/s_energy[63]$_DFF_PN0_``
     - ``u_cluster/g_unit[3].u_unit/sum[4]$_DFF_PN0_``
   * - 28
     - ``u_cluster/g_unit[0].u_unit/sum[11]$_DFF_PN0_``
     - ``u_cluster/g_unit[2].u_unit/u_divider/held[0][32]$_DFF_P_``
   * - 29
     - ``u_cluster/g_unit[2].u_unit/u_divider/held[0][31]$_DFF_P_``
     - ``u_fcmd/capture1[0]$_DFF_PN0_``
   * - 30
     - ``u_apb/hold_address[8]$_DFFE_PP_``
     - ``u_apb/prdata[24]$_DFF_PN0_``

Checks
------

``make handoff`` fails when a chain breaks, starts at another chain's
``scan_in``, holds over 1,500 flops, ends on a synchronizer's first stage, or
mixes clocks, with the rules of ``scripts/scan_chains.py``. The flush check
(``make check-scan-top``) shifts a random stream through every chain of the
gate netlist and passed on run S4's build (``SCAN FLUSH PASS``, 31 chains).
