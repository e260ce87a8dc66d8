Bittern-CFD specification
=========================

Bittern-CFD is the timing back end of a 32-cell calorimeter readout chip. It
receives the samples of 32 14-bit ADC channels at 166.7 MHz, finds the pulses
of every channel, times each pulse to 1/256 of a sample with a digital
constant-fraction discriminator (CFD), corrects the time from two calibration
tables, and sends the four most energetic clusters of every bunch crossing to
the chip's trigger serializers in a 112-bit frame.

The block is built from four identical 8-channel partitions (``bittern_part``,
instances ``u_part0`` to ``u_part3``, channels 8p to 8p+7) and a top
(``bittern_top``). The detection, CFD and zero-crossing methods follow
"FPGA-Based High Resolution PET/SPECT Signal Acquisition System Design",
chapter 2, parts 4 and 5. The ports and registers are listed in
:doc:`interface`, the physical plan in :doc:`plan`.

This document is the reference for the model in ``model/`` and for the
testbench. Every rule that decides a bit of ``adc_gain`` or ``trig_frame`` is
stated here.

Timeline and crossings
----------------------

All timing is counted in ``clk_s`` cycles. Cycle n is the period that follows
rising edge n of ``clk_s``. The sample captured by the port registers at edge n
is called sample n.

A crossing is the group of ``clk_s`` cycles between two rising edges of
``clk_q``. The four cycles of a crossing have the sample phases 0, 1, 2 and 3.
A ``clk_q`` rising edge ends every cycle of phase 3, and a ``clk_h`` rising edge
ends every cycle of phase 1 and of phase 3. Both divided clocks are trains of
whole ``clk_s`` pulses, so every divided edge is also a ``clk_s`` edge.

A crossing is longer than four cycles only after a fast-command reset with a
non-zero ``PHASE_ADJUST``. The extra cycles all have phase 0, so neither
``clk_h`` nor ``clk_q`` has an edge closer to its previous one than 12 ns and
24 ns.

``trig_phase`` toggles at every ``clk_q`` rising edge. You can find the
crossing boundaries at the port from it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Used by
   * - ``clk_s``
     - 6.0 ns
     - port ``clk_s``
     - ADC interface, channel front ends, alignment, top cluster units
   * - ``clk_h``
     - 12.0 ns
     - clock gates on ``clk_s`` in each partition
     - dividers, SRAM interfaces, result registers
   * - ``clk_q``
     - 24.0 ns
     - clock gate on ``clk_s`` in the top
     - fast-command capture, ``trig_phase``, frame
   * - ``pclk``
     - 50.0 ns
     - port ``pclk``, asynchronous
     - APB slave

The phase counter lives in the top on ``clk_s``. Each partition receives the
phase on ``xing_phase`` and drives its own ``clk_h`` gates from it, so its
``clk_h`` edges are exactly the top's. In scan shift (``test_mode`` = 1) every
gate passes ``clk_s``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` (asynchronous assert, release synchronized to ``clk_s``)
     - all ``clk_s``, ``clk_h`` and ``clk_q`` logic, configuration registers,
       drop counters, sample windows and baselines, the APB request
     - table contents, the APB bus state machine
   * - ``presetn`` (asynchronous)
     - the APB bus state machine (``pready``, ``pslverr``, ``prdata``)
     - all ``clk_s`` logic, the APB request and its held address, data and
       direction
   * - fast-command reset
     - pulses, events and clusters in flight, result registers and the frame
     - configuration, tables, sample windows, baselines, quiet counts, stale
       counts, drop counters

Leaving ``rst_n``
   If ``rst_n`` is first sampled high at ``clk_s`` edge e, the logic leaves
   reset at edge e+1. Cycle e+1 has phase 0, and the first ``clk_q`` edge and
   the first ``clk_h`` edge are both edge e+5. During reset ``clk_h`` and
   ``clk_q`` have no edges, ``adc_gain`` is 0 and ``trig_frame`` and
   ``trig_phase`` are 0.

Arming after ``rst_n``
   A channel starts with empty windows. It counts the samples that reach it
   after reset. At its 16th sample it loads its baseline from the baseline
   window, and it can trigger from its 24th sample on. Pulses that reach the
   port within the first 64 cycles after edge e are not guaranteed to be found.
   The channel counts as armed from its 24th sample on, for its quiet count
   as for its trigger, and the arming load is the load at its 16th sample.

APB during ``rst_n``
   An access that finds the ``clk_s`` logic in reset ends with PSLVERR and has no
   effect. The slave learns of the end of the reset from a flag that the
   ``clk_s`` logic sets at edge e+2 and that then crosses a two-stage ``pclk``
   synchronizer. An access whose setup phase begins less than three ``pclk``
   periods after ``clk_s`` edge e+2 may end with PSLVERR, with no effect. For
   the APB port, ``rst_n`` has ended three ``pclk`` periods after edge e+2.

   If ``rst_n`` is asserted before the ``pclk`` edge at which ``pready`` rises,
   however short the pulse, the access ends with PSLVERR. Its request is
   cleared with the ``clk_s`` logic, so it is never served once the reset is
   over. If ``rst_n`` is asserted after that edge, the response stands, and a
   read returns the value read before the reset. Either way a register write
   is lost with the reset, while a table write may have been made, because
   the tables keep their contents.

APB during ``presetn``
   ``presetn`` alone does not stop the other domain. An access whose request
   has been raised always completes in the ``clk_s`` domain, because
   ``presetn`` clears neither the request nor its held address, data and
   direction. Its response is discarded. The next access waits until that
   handshake has ended, that is until the request and the acknowledge are
   both low. No ``pclk`` cycles are counted, so the rule holds for any ratio
   of the two clock frequencies.

   The slave takes no access while ``presetn`` is asserted or before its bus
   logic leaves reset at the second ``pclk`` edge after ``presetn`` rises. An
   access that ``presetn`` cuts before its request is raised has no effect.
   An access left on the bus while ``presetn`` is asserted is not made and
   gets no response. An access whose setup phase begins at the first
   ``pclk`` edge after ``presetn`` rises is made once, at the next edge, and
   answered as without the reset.

ADC interface
-------------

Each channel c takes ``adc_data[14c+13:14c]`` into a port register with no
logic ahead of it. The channel's gain is ``adc_gain[c]``: 0 selects the high
gain, 1 the low gain, whose counts are worth 8 high-gain counts.

Conversion latency
   The value of ``adc_gain[c]`` that follows ``clk_s`` edge n-2
   (``ADC_LATENCY`` = 2) applies to sample n of channel c. The block tags
   every sample with that gain bit, g(n).

Gain switch
   Each channel has a gain state and an 8-bit hold count, both cleared by
   ``rst_n``. At every sample n, with ``CTRL.GAIN_EN`` = 1, the state is updated
   from x(n) and g(n):

   * gain high (0): if g(n) = 0 and x(n) >= ``GAIN_HI``, switch to low and load
     the hold count with ``GAIN_HOLD``.
   * gain low (1): if the hold count is not 0, decrement it. Otherwise, if
     g(n) = 1 and x(n) < ``GAIN_LO``, switch to high.

   With ``GAIN_EN`` = 0 the state is high and the hold count 0. ``adc_gain[c]``
   is the state register itself, so it changes at edge n+1 after sample n is
   captured at edge n.

Channel front end
-----------------

Values
   x(n) is the raw sample (0 to 16,383) and g(n) its gain tag. The value y(n) is
   a signed 18-bit number:

   * g(n) = 0: y(n) = x(n) - B(n), where B(n) is the channel's baseline.
   * g(n) = 1: y(n) = 8 (x(n) - ``PED_LO``).

   The pedestal of the sample's own gain is subtracted before the low-gain
   rescale. y(n) is formed once, with the baseline B(n) of its own sample, and
   kept in the window. D(n) and cfd(n) therefore mix the baselines of their
   samples.

Windows
   One delay line holds the last 16 samples with their gain tags. The baseline
   window is samples n-15 to n-8, and the pre-data window is y(n-3) to y(n).

   D(n) = y(n) + y(n-1) + y(n-2) + y(n-3)

Baseline
   A quiet count is held at 0 until the channel is armed, is cleared at every
   sample with D(n) > ``THRESHOLD``, and otherwise counts up to 16 and stays
   there. A stale count is held at 0 until the channel is armed, is cleared at
   every sample with D(n) <= ``THRESHOLD``, and otherwise counts up to 64 and
   stays there. The baseline is loaded at sample n, that is
   B(n+1) = floor(sum(x(n-15) .. x(n-8)) / 8), when samples n-15 to n-8 all
   have g = 0 and either the quiet count is 16 after sample n (tracking) or
   the stale count is 64 after sample n (forced load). A load clears the stale
   count. Otherwise B(n+1) = B(n). At arming the baseline is loaded from the
   window once, whatever the quiet count.

   Tracking is so frozen during a pulse and until its samples have left the
   baseline window. A forced load needs 64 samples in a row with D over
   ``THRESHOLD``, which a lasting change of the input level, a long stretch
   in low gain or a continuous pile-up gives. After a forced load during a pile-up, B sits
   above the input level and D falls below ``THRESHOLD``, so the quiet count
   reaches 16 and tracking brings B back.

   A channel whose input settles at a new level in high gain at sample s can
   trigger again from sample s+83 on, whatever ``THRESHOLD``. A load whose
   window still holds a sample before s comes at s+14 at the latest, the
   forced load after it by s+78, and because each y(n) keeps the baseline of
   its own sample, D settles four samples later, at s+82.

Trigger
   Channel c triggers at sample t when it is enabled (``CH_ENABLE[c]``), armed,
   not busy, D(t) > ``THRESHOLD`` and D(t-1) <= ``THRESHOLD``. The comparison is
   signed, with ``THRESHOLD`` taken as an unsigned 16-bit number. After a
   trigger the channel is busy for samples t to t+7, the region of interest.

CFD
   With the delay d = ``CFD.DELAY`` + 1 (1 to 4 samples) and the fraction f(y)
   chosen by ``CFD.FRACTION``:

   .. list-table::
      :header-rows: 1

      * - ``CFD.FRACTION``
        - f(y)
      * - 0
        - (y >>> 2)
      * - 1
        - (y >>> 2) + (y >>> 3)
      * - 2
        - (y >>> 1)
      * - 3
        - (y >>> 1) + (y >>> 2)

   cfd(n) = y(n-d) - f(y(n)), signed 20-bit, where >>> is an arithmetic shift
   (rounding toward minus infinity).

Zero crossing
   The candidate pairs of a trigger at t are (k-1, k) for k = t to t+7 with
   cfd(k-1) <= 0 < cfd(k). The pair with the largest slope cfd(k) - cfd(k-1) is
   chosen, the earliest one on a tie. A = cfd(k-1), B = cfd(k), and the coarse
   time of the event is sample nA = k-1. A region without a candidate gives no
   event.

Peak and bins
   The energy E is the largest y(n) for n = t to t+7, limited to 0 to 131,071
   (17 bits). The amplitude bin is the index of the highest set bit of E,
   limited to 15 (0 for E <= 1). The slope bin is the index of the highest set
   bit of B - A, limited to 15.

Fraction
   F0 = floor(256 (0 - A) / (B - A)). Because A <= 0 < B, F0 is always 0 to 255.

Corrections
   The fraction table of the channel, indexed by F0, gives the corrected
   fraction F = entry[7:0]. The residual table, indexed by
   {amplitude bin, slope bin}, gives the residual R = entry[9:0] as a signed
   number (-512 to 511, in 1/256 of a sample). Entry bits above these are stored
   and read back but not used. With the channel's bit set in ``FRAC_BYPASS``,
   F = F0. With its bit set in ``RES_BYPASS``, R = 0. For an event in flight
   the old or the new value of a bypass bit may apply, so change the bits of
   a channel only while its pair is drained.

Release
   The corrected time is T = 256 nA + F + R. The event is released in cycle
   n_rel = floor(T / 256) + ``RELEASE_LATENCY`` with the fraction T mod 256.
   ``RELEASE_LATENCY`` is 48 with ``DIVIDERS`` = 8 and 53 with
   ``DIVIDERS`` = 4. The event's crossing-relative time is
   {phase(n_rel), T mod 256}, 10 bits.

   A channel triggers at most every eight samples, but nA can lie anywhere in
   the region of interest and the correction moves an event by up to two
   samples either way. A younger event of a channel can so be due before an
   older one. Each event is still released in its own cycle. If two events of
   one channel are due in the same cycle, the older one is released and the
   younger one is dropped and counted.

Result
   The events released in crossing Q are shown on the partition's result
   registers through crossing Q+1, from the edge that ends crossing Q to the
   edge that ends crossing Q+1. A channel can show one event a crossing. A second
   event of the same channel released in the same crossing is dropped and
   counted.

Result buffer and drops
   Each channel has a one-entry buffer ahead of its divider. With
   ``DIVIDERS`` = 8 a channel's divider takes a new operand pair every four
   ``clk_h`` cycles, so a channel that triggers at most every eight samples
   never drops. With ``DIVIDERS`` = 4 channels 2k and 2k+1 share a divider in
   fixed alternating slots and each gets one every eight ``clk_h`` cycles.
   The slots are counted over every ``clk_h`` edge from ``rst_n`` on, and a
   fast-command reset does not restart the count. Channel 2k loads the
   divider at the 4th ``clk_h`` edge (``clk_s`` edge e+11) and at every 8th
   edge after it, and channel 2k+1 four ``clk_h`` edges later. A pulse that
   finds its channel's buffer still full is dropped and counted. A trigger
   whose region has no candidate neither takes the buffer nor counts as a
   drop. Both kinds of drop increment the channel's saturating 8-bit ``DROP``
   counter.

Disabled channels
   A disabled channel keeps its windows, baseline, quiet count and stale count
   running but does not trigger. Events already in flight complete. A pair is drained when
   neither of its channels has an event anywhere between its trigger and its
   release.

Table slots
   SRAM k of a partition serves channels 2k and 2k+1. Its address bit 8 selects
   the table (0 fraction, 1 residual) and bits 7:0 the entry. Bits 15:0 of a
   word belong to channel 2k and bits 31:16 to channel 2k+1. The SRAM runs on
   ``clk_h`` in four fixed slots every four ``clk_h`` cycles: fraction and
   residual for channel 2k, then for channel 2k+1. An APB table access uses the
   slots of a pair only while both of its channels are disabled and the pair is
   drained.

Top
---

Capture
   During crossing Q+1, at the ``clk_s`` edge that ends its phase 1, the top
   captures the 32 result registers of crossing Q: valid bit, 10-bit time t_c
   and 17-bit energy E_c. A channel without a valid event has E_c = 0.

Seeds
   Channel c is a seed if E_c > ``SEED_THR``, E_c > E_(c-1) and E_c >= E_(c+1),
   with E_(-1) = E_32 = 0. Ties so go to the lower channel, and at most one of
   channels 2j and 2j+1 is a seed. Seeds are found by 16 seed positions j = 0 to
   15.

Cluster
   A seed s forms a cluster with its neighbours l = s-1 and r = s+1 where they
   exist and are valid. Its energy is S = E_l + E_s + E_r, a 19-bit sum. Its
   time is

   t = t_s + trunc((w_l (t_l - t_s) + w_r (t_r - t_s)) / (w_l + w_s + w_r))

   where trunc rounds toward zero and the weights are the energies scaled by a
   common shift: with m the index of the highest set bit of max(E_l, E_s, E_r),
   e = max(0, m - 7) and w_i = E_i >> e, so each weight has at most 8
   significant bits. An absent neighbour has weight 0. The result always lies
   between the smallest and largest time of the three, so it is 0 to 1,023.

Window
   A cluster is kept if ``WINDOW.LO`` <= t <= ``WINDOW.HI``. A write to
   ``SEED_THR`` or ``WINDOW`` that lands while a frame is formed can apply to
   some of its seed positions and not to others.

Ranking
   The four kept clusters with the largest S are sent, in descending S, ties to
   the lower seed channel. Missing records are zero.

Record
   Record i of the frame is ``trig_frame[28i+27:28i]``, record 0 the most
   energetic.

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 27:23
        - seed channel
      * - 22:13
        - cluster time t
      * - 12:10
        - energy exponent x
      * - 9:0
        - energy mantissa m

   The energy is coded in units of four counts, u = floor(S / 4), which is at
   most 98,303. If u < 1,024 then x = 0 and m = u. Otherwise x = h - 9, where h
   is the index of the highest set bit of u, and m = u >> x. The decoded energy
   is 4 m 2^x counts, at most 0.2% below S + 3. Because a seed with an energy
   under 4 counts could form an all-zero record, set ``SEED_THR`` to 3 or more.

Frame
   The frame of crossing Q (the crossing in which its events were released) is
   driven on ``trig_frame`` from the ``clk_q`` edge that ends crossing Q+5
   (``FRAME_LATENCY`` = 6 edges after crossing Q began) until the next ``clk_q``
   edge.

Latency
   A pulse whose zero-crossing sample nA is captured in crossing Qz is released
   at most in crossing Qz+13 and sent in the frame that begins at the end of
   crossing Qz+18, 19 crossings after the start of Qz. The limit is 20. With
   ``DIVIDERS`` = 4 the release comes one crossing later and the frame 20
   crossings after the start of Qz, which leaves no reserve.

Fast commands
-------------

``fcmd`` is captured on ``clk_q`` by two register stages. Code 4'hA is the
fast-command reset and 4'h0 is idle. All other codes are ignored.

* The command acts at the first ``clk_q`` edge after which both stages hold
  4'hA while the decoder is armed. That edge is the acting edge.
* The decoder is disarmed when it acts, and is armed again only after both
  stages have held 4'h0 at once. A command so acts exactly once, however long it
  is held.
* Drive a command for at least three crossings. The chip's crossing clock and
  ``clk_q`` may be up to three cycles apart before alignment, so a shorter
  command can be missed.
* ``fcmd`` is ignored while ``rst_n`` holds the logic in reset, and ``rst_n``
  leaves the decoder armed.

At the acting edge:

* The clear is applied for the two crossings that follow. Every event of a
  pulse that triggered before the acting edge is lost unless its frame was sent
  by the acting edge. Pulses that trigger four or more crossings after the
  acting edge are processed normally. The frames sent at the four ``clk_q``
  edges after the acting edge are empty.
* The crossing that begins at the first ``clk_q`` edge after the acting edge is
  lengthened by ``PHASE_ADJUST`` cycles of phase 0. The value applied is the
  one ``PHASE_ADJUST`` holds in the first ``clk_s`` cycle after the acting edge,
  and the register is cleared at the end of that cycle, so a later reset moves
  the phase only if it is written again. A write that lands at that same edge
  is kept and applies to the next reset.

Use ``trig_phase`` to measure the offset of ``clk_q`` against the chip's
crossing clock, write it to ``PHASE_ADJUST`` and send one fast-command reset.

Conditions for exact comparison
-------------------------------

The model predicts every frame bit exactly when the pulses respect these
conditions. Outside them, the outcome is one of the stated alternatives.

* No pulse reaches a channel in the first 64 cycles after ``rst_n`` is released.
* No pulse triggers from 4 crossings before a fast-command acting edge to
  4 crossings after it. Pulses before that window are lost if their frame is
  not yet sent.
* A table is written only while its pair is disabled and drained.

Throughput
----------

Each channel yields one corrected time every four ``clk_h`` cycles with
``DIVIDERS`` = 8, and one every eight with ``DIVIDERS`` = 4. The top sends one
frame every ``clk_q`` cycle.
