Verification
============

Bittern-CFD is verified at its ports against a bit-exact reference model. The
model in ``model/bittern_model.py`` is written from :doc:`specification` and
:doc:`interface` alone. It plays the ADC row as well as the block, so it
predicts every ``adc_data`` sample that the ADC returns for the gains the block
asks for, every ``adc_gain`` bit, the time of every ``clk_q`` edge, every frame
and the response to every APB access. ``model/make_cases.py`` turns a set of
scenarios into vectors in ``tests/cases``, and the self-checking testbench
``tb/bittern_tb.sv`` replays them against ``bittern_top``.

Running the bench
-----------------

You regenerate the vectors with ``make vectors`` and run every run on the RTL
with ``make sim`` (or ``tb/run_bench.sh workload gain`` for a few). The runner
builds the bench with Verilator in ``build/bench``, together with a
behavioural model of the clock-gate cell in ``tb/models`` and the kit's SRAM
models. Other simulators must supply their own cell models, so keep
``tb/models`` out of their file lists. The model's own unit tests run with
``python3 model/test_model.py``.

Set ``BENCH_DIVIDERS=4`` to build the shared-divider variant
(``+define+BITTERN_DIVIDERS_4``) in ``build/bench/dividers4``. The model
assumes eight dividers, so only ``pairs``, ``gain`` and ``edges``, whose pulses
on one channel are at least 16 samples apart, are valid in that build.

A run is selected with ``+test=NAME``. ``+period_ns`` sets the ``clk_s``
period (6.0 ns if absent) and ``+cases=DIR`` another vector folder. The last
line of the bench's own output is ``BENCH PASS`` or ``BENCH FAIL``, and every
mismatch before it gives the cycle, the vector line, the expected and the
received value. Verilator prints its run summary after that line.

How the bench drives and checks
-------------------------------

``adc_data`` and ``rst_n`` for edge n are driven at the falling edge before it,
and ``fcmd`` changes just after the previous rising edge, as it would from the
chip's crossing clock. ``pclk`` runs at 50 ns with a phase unrelated to
``clk_s``. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - ``adc_gain`` equals the model
     - every ``clk_s`` cycle, at the falling edge
   * - ``trig_phase`` toggles exactly at the model's ``clk_q`` edges
     - every cycle out of reset
   * - ``trig_frame`` equals the model's frame
     - after every ``clk_q`` edge
   * - ``trig_frame`` is stable between ``clk_q`` edges
     - every cycle out of reset
   * - ``trig_phase`` and ``trig_frame`` are 0
     - every cycle in reset
   * - ``trig_phase`` edges are at least four ``clk_s`` periods (24 ns) apart
     - every toggle
   * - PSLVERR and ``prdata`` equal the model, ``prdata`` is 0 after a write
     - every APB access
   * - the APB sequence finishes, no access waits over 400 ``pclk`` cycles
     - end of run, every access

An APB access takes an unknown number of ``pclk`` cycles, so the vectors cannot
say in which ``clk_s`` cycle a register changes. Every group of accesses is
therefore followed by a hold block, eight cycles without pulses or fast
commands. The bench replays the block until the access group has finished. The
generator checks that the vectors do not depend on this. It runs the model with
each access applied at the earliest and at the latest possible cycle, and with
every hold block played twice, and refuses a scenario whose outputs differ. The
same runs move the channel's arming by one sample.

Vector files
------------

Each file starts with a comment line that names its generator and ends with a
line of ``f`` digits.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Fields, in hex from the left
   * - ``NAME.cyc``
     - ``clk_s`` cycle
     - control (bit 0 ``rst_n``, bit 1 hold start, bit 2 hold end), ``fcmd``,
       expected ``adc_gain``, ``adc_data``
   * - ``NAME.frm``
     - ``clk_q`` edge
     - cycle of the edge, flags (bit 0 measured window), earliest
       zero-crossing sample of the frame's clusters, expected frame
   * - ``NAME.apb``
     - APB access
     - earliest start cycle, deadline cycle, kind, address, write data,
       expected read data, alternative read data, read data mask
   * - ``NAME.fig``
     - channel
     - events the model releases in the measured window

The kind bits are: 0 write, 1 PSLVERR expected, 2 PSLVERR not checked,
3 alternative read data accepted, 4 ``presetn`` while the request is raised,
5 ``presetn`` pulse without an access, 6 end of an access group, 7 ``DROP``
read used for the throughput figure.

Runs
----

Every run powers up with ``rst_n``, writes its configuration and waits 96
cycles before the first pulse. Every channel has its own pedestal and a small
periodic noise, with random noise added during traffic, except in ``edges``,
which needs exact sample values.

.. list-table::
   :header-rows: 1
   :widths: 12 48 22 18

   * - Run
     - Covers
     - Specification
     - Review cases
   * - ``workload``
     - Both tables loaded over APB for every entry the pulses use, read back,
       both bypasses off. All 32 channels enabled with a pulse every 8 samples
       on each, in alternating groups of four so every crossing carries four
       clusters. Prints the figures below.
     - Release, Result, Corrections, Throughput, Latency
     - R4
   * - ``reset_rst``
     - Pedestals of 1,500 to 2,600 counts. ``rst_n`` for 160 cycles in
       mid-traffic, a write and a read during it (PSLVERR), a read in the
       first ``pclk`` cycle after it (either outcome), then reconfiguration
       and traffic with no false clusters.
     - Resets, Leaving ``rst_n``, Arming after ``rst_n``, APB during
       ``rst_n``
     - R6
   * - ``reset_apb``
     - ``presetn`` alone and during a ``TBL_ADDR`` write whose request is
       raised, each followed by an access in the first ``pclk`` cycle. The
       register reads back as exactly the old or the new value. Refused
       addresses, writes to ``ID``. Frames keep matching throughout.
     - APB during ``rst_n``, Registers
     - S5
   * - ``fast_reset``
     - Fast-command reset with ``PHASE_ADJUST`` 0, 1, 2 and 3, ``fcmd``
       changing right after the ``clk_q`` edge, pulses lost in flight, an
       access right after the acting edge. A command held for 40 crossings
       with traffic resuming while it is held. A one-crossing command, an
       ignored code and a second reset without a new ``PHASE_ADJUST``.
     - Fast commands, Timeline and crossings
     - R5, R6, S3, S4 (``clk_q`` only)
   * - ``tables``
     - ``TBL_DATA`` accesses on an enabled, busy pair (PSLVERR,
       ``TBL_ADDR`` unchanged). Writes and reads on a disabled, drained pair
       with auto-increment wrapping from 255 to 0, both halves of a word.
       Entries then used by traffic with the bypasses off.
     - Table slots, Corrections
     -
   * - ``pileup``
     - Pulses 2.5 to 7 samples apart on one channel. Two events of one
       channel released in one crossing, using residuals of +511 and -512,
       counted in ``DROP``, read, cleared by a write and read again.
     - Trigger, Result, Result buffer and drops
     -
   * - ``gain``
     - Gain switching on high-gain pedestals of 700 to 1,300 and a low-gain
       pedestal of 130, pulses up to 90,000 counts, then other thresholds and
       hold count.
     - ADC interface, Values
     - R11
   * - ``edges``
     - Directed CFD cases with A = 0 (F0 = 0) and B = 1 (F0 = 255), equal
       clusters on two seeds, neighbours released on both sides of a crossing
       boundary, clusters of both gains with a sum of about 285,000 counts
       (exponent 7), a narrow window and a high seed threshold.
     - Zero crossing, Fraction, Seeds, Cluster, Ranking, Record
     - R8, R9, R10, S2
   * - ``random``
     - Four segments of random pulses (800 to 40,000 counts) with random
       CFD delay and fraction, threshold, seed threshold, window and
       channel enables, gain switching on.
     - Channel front end, Top
     - R8
   * - ``random_tables``
     - Random pulses as close as 6 samples with both tables in use on six
       channels, random fraction entries and residuals including +511 and
       -512, gain switching on.
     - Corrections, Release, Result
     - R8
   * - ``pairs``
     - Both channels of every pair hit together (0 to 2 samples apart), each
       channel at most every 20 samples, no drops. Valid for both values of
       ``DIVIDERS``.
     - Result buffer and drops, Throughput
     - R7 (with ``DIVIDERS`` = 4)

Figures
-------

The ``workload`` run prints four lines that the sign-off goals read. The
measured window is the steady part of the traffic, about 100 crossings.

.. list-table::
   :header-rows: 1

   * - Line
     - Value
   * - ``FIGURE clk_h_per_time``
     - twice the crossings of the window, divided by the events of the slowest
       channel released in it, less the drops that ``DROP`` reports
   * - ``FIGURE dividers``
     - ``bittern_pkg::DIVIDERS``
   * - ``FIGURE frames_per_clk_q``
     - frames of the window that match the model, per ``clk_q`` cycle
   * - ``FIGURE latency_crossings``
     - the largest number of ``clk_q`` edges from the start of the crossing
       that holds a cluster's earliest zero-crossing sample to the edge that
       sends its frame

Results
-------

All eleven runs together take about 4 s of simulation in Verilator (the
``workload`` run, with 469 register accesses, simulates about 26,000 cycles).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``workload``
     - pass: ``clk_h_per_time`` 4, ``dividers`` 8, ``frames_per_clk_q`` 1,
       ``latency_crossings`` 18
   * - ``reset_rst``
     - fail, from cycle 441 (line 249)
   * - ``reset_apb``, ``fast_reset``, ``tables``, ``pileup``, ``gain``,
       ``edges``, ``random``, ``random_tables``, ``pairs``
     - pass
   * - ``pairs`` with ``DIVIDERS`` = 4
     - fail, one frame at cycle 941 (line 749)
   * - ``gain`` and ``edges`` with ``DIVIDERS`` = 4
     - pass

The ``reset_rst`` failure is in the design. Frames lose the clusters of every
channel whose pedestal is above about twice ``THRESHOLD``, for example::

   MISMATCH cycle 441 line 249 trig_frame expected 1ae63c7bafc60ca64a69f83d0a29 got 0000000000000000000000000000

The received frames match a model that loads the first baseline with one empty
entry in the baseline window, in every frame but two, which involve channel 10
(pedestal 1,811, right at the limit). The baseline is then 1/8 of the pedestal
low, D stays above the threshold, the quiet count never reaches 16 and the
channel never triggers again. The specification loads the
baseline at the 16th sample, when the window holds eight real samples, and the
review's fix for R6 requires full windows before a channel can trigger. The
other runs pass only because their pedestals are below twice the threshold.

In the ``DIVIDERS`` = 4 build one cluster time is wrong::

   MISMATCH cycle 941 line 749 trig_frame expected 816464af81c6702aa06ad4bd2e3a got 820c64af81c6702aa06ad4bd2e3a

The cluster of seed 16 is sent with time 262 instead of 178. That is the time
it has when the event of channel 17 (zero crossing at sample 677, F0 = 177,
released together with channel 16 of the same pair) comes out one cycle late,
in phase 1 instead of phase 0. No drop is counted. The release cycle does not
depend on ``DIVIDERS`` in the specification, so this points at the design's
shared divider slots.

Not covered
-----------

The bench does not cover:

* Buffer drops with ``DIVIDERS`` = 4 (R7). The specification does not give the
  slot timing that the model would need to predict them, so the variant is run
  only with pulses far enough apart that nothing is dropped.
* ``clk_h`` edge spacing (S4) and the ``clk_s`` to ``clk_h`` skew (R2), which
  are not visible at the ports. The ADC port timing (R1) and the top size (R3)
  belong to the timing and synthesis reports.
* The trigger hold after ``rst_n`` with the channels already enabled. Because
  ``rst_n`` clears ``CH_ENABLE`` and an APB write takes longer than the
  24 samples of arming, the bench cannot enable a channel before it arms.
  ``reset_rst`` checks the baseline that arming loads instead.
* A table access on a disabled pair that is not yet drained, a drop in the same
  cycle as a write to its ``DROP`` counter, a write to ``PHASE_ADJUST`` in the
  cycle a reset clears it, and a fast-command reset during a table access. Their
  cycle cannot be placed from the APB side.
* Commands shorter than three crossings that the decoder may or may not take,
  other than the one-crossing case, and ``fcmd`` during ``rst_n``.
* Scan (``scan_en`` and ``test_mode`` are held at 0).

Model readings
--------------

Where the specification leaves a choice, the model takes the reading below.

* y(n) is computed once with the baseline B(n) of its own sample and kept in
  the window, so D(n) and cfd(n) mix the baselines of four or five samples.
* A channel is armed at its 16th sample, when the baseline is loaded, and its
  quiet count starts at the next sample. Its first sample is the one captured
  at the edge at which the logic leaves reset.
* The fast-command reset keeps the quiet count of the front end.
  The ``fast_reset`` run holds the noise to a pattern that leaves the baseline
  unchanged, so a design that clears the quiet count gives the same frames.
* A failed read is not checked for ``prdata``.
