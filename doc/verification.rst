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
with ``make sim`` (or ``tb/run_bench.sh workload gain`` for a few). Set
``BENCH_BUILD`` to build somewhere else than ``build/bench``. The runner
builds the bench with Verilator, together with a
behavioural model of the clock-gate cell in ``tb/models`` and the kit's SRAM
models. Other simulators must supply their own cell models, so keep
``tb/models`` out of their file lists. The model's own unit tests run with
``python3 model/test_model.py``.

Set ``BENCH_DIVIDERS=4`` to build the shared-divider variant
(``+define+BITTERN_DIVIDERS_4``) in ``build/bench/dividers4``. Its release
latency is 53 cycles instead of 48, so every frame comes one crossing later and
none of the runs in ``tests/cases`` is valid in it. That build runs only the
vectors in ``tests/cases/dividers4``, which the generator makes with the model
set to four dividers, and the default build never sees them. Keep the runs of
that folder out of ``designs/bittern_top.json``.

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

Each file starts with a comment line that names its generator and the
``DIVIDERS`` value it was made for, and ends with a line of ``f`` digits.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Fields, in hex from the left
   * - ``NAME.cyc``
     - ``clk_s`` cycle
     - control (bit 0 ``rst_n``, bit 1 hold start, bit 2 hold end, bit 3 the
       cycle runs at the slow ``clk_s``), ``fcmd``,
       expected ``adc_gain``, ``adc_data``
   * - ``NAME.frm``
     - ``clk_q`` edge
     - cycle of the edge, flags (bit 0 measured window), earliest
       zero-crossing sample of the frame's clusters, expected frame
   * - ``NAME.apb``
     - APB access
     - earliest start cycle, deadline cycle, kind, address, data on
       ``pwdata`` (the complement of the expected read data on reads),
       expected read data, alternative read data, read data mask
   * - ``NAME.fig``
     - channel
     - events the model releases in the measured window

The kind bits are: 0 write, 1 PSLVERR expected, 2 PSLVERR not checked,
3 alternative read data accepted (no run sets it since the ``presetn`` rule
was made exact), 4 ``presetn`` while the request is raised,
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
     - ``presetn`` alone and during ``TBL_ADDR`` and ``TBL_DATA`` writes whose
       request is raised, each followed by an access in the first ``pclk``
       cycle, and the interrupted write read back as made. A one-cycle
       ``rst_n`` under a raised write at three ``pclk`` phases, which must end
       with PSLVERR and leave the register unchanged. Refused addresses,
       writes to ``ID``. Frames keep matching throughout.
     - APB during ``rst_n``, APB during ``presetn``, Registers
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
       Channels 8 and 9 write the same words of both tables with bit 0
       opposite, and both halves are read back. Entries then used by
       traffic with the bypasses off.
     - Table slots, Corrections
     -
   * - ``pileup``
     - Pulses 2.5 to 7 samples apart on one channel. Two events of one
       channel released in one crossing, using residuals of +511 and -512,
       counted in ``DROP``, read, cleared by a write and read again. On
       channel 11 a younger event is due one cycle before the older one, at
       every phase, so once in four the two land in different crossings and
       both are sent. On channel 30 both are due in the same cycle, and the
       older one must be sent. Channel 5 gets both of these patterns.
     - Trigger, Release, Result, Result buffer and drops
     -
   * - ``gain``
     - Gain switching on high-gain pedestals of 700 to 1,300 and a low-gain
       pedestal of 130, pulses up to 90,000 counts, then other thresholds and
       hold counts. With ``GAIN_HOLD`` at 200, channel 18 stays in low gain
       for 201 cycles after each of two pulses. The generator refuses the
       run if that stretch is under 160 cycles.
     - ADC interface, Values
     - R11
   * - ``edges``
     - Directed CFD cases with A = 0 (F0 = 0) and B = 1 (F0 = 255), equal
       clusters on two seeds, neighbours released on both sides of a crossing
       boundary, clusters of both gains with a sum of about 285,000 counts
       (exponent 7), a narrow window and a high seed threshold. Seven
       crossings carry three clusters each (seeds 2, 6 and 10), scaled so
       that record 2 takes every exponent from 1 to 7. Channel 12 triggers
       four times with D = ``THRESHOLD`` + 40 while its baseline is held
       after a pulse, and channel 31 gets three steady rises that trigger
       but have no zero-crossing candidate, so they give no event. A last
       segment reads ``SEED_THR`` and ``WINDOW`` in mid-traffic with other
       data on ``pwdata`` and then sends clusters that a read which loaded
       the data would change. A segment after it sends pulses that peak 1 to
       31 counts under ``THRESHOLD`` on four channels, stepping through bits
       3 and 4 of the first samples. After an ``rst_n`` pulse, the run ends
       with the forced baseline load: the spikes of ``baseline_bound`` at
       ``THRESHOLD`` 0x40 (a pulse from s+83 gives a record, one from s+82
       does not), then a lasting step of 200 counts on every channel at the
       reset ``THRESHOLD``, followed by a pulse on each. It so brings the
       forced load into the sign-off bench, whose twelve runs are full. The
       generator refuses the run if any of these cases does not come out as
       described.
     - Zero crossing, Fraction, Seeds, Cluster, Ranking, Record, Baseline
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
       channel at most every 20 samples, no drops.
     - Result buffer and drops, Throughput
     -
   * - ``table_timing``
     - Runs at the slow ``clk_s`` (100 ns) after power-up, where an access
       takes about ten cycles instead of about sixty. Eight trials pulse
       channel 4, disable it one cycle after the trigger and read
       ``TBL_DATA`` of its pair 9 to 16 cycles after the trigger, which must
       end with PSLVERR and leave ``TBL_ADDR`` unchanged. Eight more write
       ``TBL_DATA`` of channel 0 across a fast-command reset with
       ``PHASE_ADJUST`` 1 to 3, one start cycle a trial, and read back the
       marker in the next entry. The generator refuses the run unless all 16
       trials come out as described.
     - Disabled channels, Table slots, Fast commands
     -
   * - ``baseline_step``
     - Lasting level steps of 200 counts on the even channels and 100 on the
       odd ones at the reset ``THRESHOLD``, levels of 1,000 to 3,000 counts.
       After 1,000 quiet cycles every channel gets two pulses of 4,000
       counts, one channel every 12 samples.
     - Baseline
     -
   * - ``baseline_undershoot``
     - A bipolar pulse of 6,000 counts whose undershoot of about 700 counts
       ends 30 samples after its start, and a pulse of 3,000 counts 30 to 37
       samples after it, on every channel. Tracking follows the undershoot
       down. Later pulses as in ``baseline_step``.
     - Baseline
     -
   * - ``baseline_arming``
     - ``rst_n`` is released with every level 300 counts low, and the level
       returns 20 samples later, before the first hold, so the arming load
       takes the low window. Later pulses as in ``baseline_step``.
     - Baseline, Arming after ``rst_n``
     -
   * - ``baseline_bound``
     - At ``THRESHOLD`` 0x40 a spike of +1,000 and one of -1,000 counts in the
       two samples before s, which keeps D over the threshold until the
       latest forced load the bound allows. A pulse from s+83 must give a
       record on the even channels, one from s+82 must not on the odd ones.
       At 0x1000 a step of 2,000 counts and a pulse from s+83 on every
       channel.
     - Baseline
     -
   * - ``pairs4``
     - Only with ``DIVIDERS`` = 4. Both channels of every pair hit in the same
       sample (or 0.3 samples apart), each channel at most every 18 samples.
       ``DROP`` of every channel reads 0. The generator refuses the run if two
       triggers of a channel are closer than 16 samples, because the model
       does not predict buffer drops.
     - Release, Result buffer and drops
     - R7
   * - ``release4``
     - Only with ``DIVIDERS`` = 4. Fraction entries 0 and residual entries
       0x200 (R = -512), both bypasses off. Every pulse triggers at sample t
       with its zero crossing at the first candidate (nA = t-1), the
       earliest release an event can have. The trials step t - (e+1)
       through all 16 phases of the slot counter, each with the odd channel
       of one pair alone and both channels of another pair in the same
       sample, over all 16 pairs. A replayed hold block moves the slot phase
       of the RTL by 8 against the vectors, so only the whole sweep is
       certain to reach a given phase. The generator refuses the run unless
       every event is released in n_rel and each odd seed's record carries
       {phase(n_rel), 0}.
     - Release, Result buffer and drops
     - R7
   * - ``table_reset``
     - Made by the bench, without vector files, in both builds. Sixteen
       ``TBL_DATA`` writes, one on each SRAM of the four partitions, with
       ``TBL_ADDR`` bit 9 both 0 and 1 (first ``0x3A5``) and different data.
       ``rst_n`` is asserted 0.05 to 11.9 ns before the ``clk_h`` edge that
       would take the write, held for 10 cycles, and the write must end with
       PSLVERR. Every entry of every SRAM is then compared with a copy taken
       before the write, and both halves of the word are read back.
     - APB during ``rst_n``, Resets, Table slots
     -
   * - ``apb_presetn``
     - Made by the bench, without vector files, in both builds. Twelve
       ``TBL_DATA`` accesses (eight writes, four reads) on disabled pairs,
       each with its setup phase beginning at the first ``pclk`` edge after a
       ``presetn`` pulse of 103 to 149 ns that rises 0.4 to 46 ns before that
       edge. Each must end OKAY, step ``TBL_ADDR`` by one and change or
       return only the addressed entry, which is read back with the next one.
       Then a ``TBL_DATA`` write held on the bus through 6 us of ``presetn``
       and dropped before it rises, which must not be answered, must leave
       ``TBL_ADDR`` unchanged and the 24 entries from it unwritten.
     - APB during ``presetn``, Resets
     -

Table SRAM watch
----------------

The SRAM watch (``table_ram_watch`` in ``tb/bittern_tb.sv``) is bound into
every ``table_ram``, 16 in all, and is active in every run. It fails the run
when an address, data or byte-mask pin of an SRAM changes between two
``clk_h`` edges while the SRAM's write is enabled. The write is judged by its
value before the time step of the change, because zero-delay simulation
orders a write and an address that fall together at random. Such a change can
reach the SRAM inside its setup window, where it writes an entry other than
the one addressed, which no zero-delay run shows. In ``table_reset`` the
watch also compares every entry with a copy taken before each trial and
allows only the addressed half word to change, to the old or the new value.

The watch reaches inside ``dut``, which the sign-off bench rules forbid, so
it and ``table_reset`` are built only with ``BENCH_SRAM_WATCH``, which
``tb/run_bench.sh`` defines. A build without it fails ``table_reset``.
``table_reset`` is not in ``designs/bittern_top.json``, which holds the
twelve runs that sign-off allows, and runs among the extra runs (Baseline
runs below).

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

Baseline runs
-------------

The four ``baseline`` runs check the property, not only the RTL against the
model. The generator refuses a run unless every later pulse gives a record.
It also runs the model with the forced load out of reach, that is with
tracking alone, and refuses the run unless the disturbed channels then give
no record (the 100-count steps of ``baseline_step`` still give theirs). The
current vectors print, for example::

   baseline_step: the model gives a record for 64 of 64 pulses
   baseline_step: tracking alone gives no record for 32 of 32 pulses
   baseline_step: tracking alone gives a record for 32 of 32 pulses

A design without the forced load fails them with 32, 64, 64 and 80 frame
mismatches (``baseline_step``, ``baseline_undershoot``, ``baseline_arming``,
``baseline_bound``), the first in ``baseline_step``::

   MISMATCH cycle 1481 line 1377 trig_frame expected 00000000000000000000001cc3e8 got 0000000000000000000000000000

With the forced load out of reach, every other run gives the same vectors.
With it, one frame of ``random_tables`` changes, where a channel in low gain
holds D over the threshold for 64 samples in a row.

The sign-off bench allows twelve runs a design, and ``designs/bittern_top.json``
and ``designs/bittern_part.json`` hold twelve already. The four ``baseline``
runs therefore run with ``table_reset`` and ``apb_presetn`` as the bench's extra runs
(``EXTRA_RUNS`` in the ``Makefile``), in CI and as step 30 of ``make
signoff``. The sign-off command's coverage and mutant draws see the forced
load through the end of ``edges``, which repeats the bound and a step.

Release order
-------------

When you generate ``pileup``, the generator counts the cases of the release
rule and refuses the run if any count is 0. The current vectors print::

   pileup release order: younger first, both shown      4
   pileup release order: younger first, older dropped   12
   pileup release order: due together, younger dropped  16
   pileup release order: younger first on channel 5     8
   pileup release order: due together on channel 5      8

A model that sends the younger of two events due in one cycle is refused by
these counts, and its vectors fail on the RTL with 13 frame mismatches, the
first at cycle 4297 (line 273).

Clock spacing check
-------------------

``scripts/check_clock_spacing.sh`` builds ``tests/clock_spacing_tb.sv`` with
Verilator in ``build/verif/clock_spacing``. The testbench probes the ``GCLK``
pin of every ``clk_h`` gate in ``u_part0`` to ``u_part3`` (13 a partition with
eight dividers, 52 in all) and of the ``clk_q`` gate in ``u_phase``. It applies
``rst_n``, then sends one fast-command reset each with ``PHASE_ADJUST`` 0, 1, 2
and 3. It fails if

* a ``clk_h`` gate rises less than 12 ns or the ``clk_q`` gate less than 24 ns
  after its previous edge,
* a gate rises anywhere but on a ``clk_s`` rising edge,
* the ``clk_h`` gates do not all have the same number of edges,
* the longest ``clk_q`` period after a reset is not (4 + ``PHASE_ADJUST``)
  times the ``clk_s`` period, which shows that the command acted.

The script ends with ``CLOCK SPACING PASS`` or ``CLOCK SPACING FAIL`` and exits
with 1 on a failure. Arguments ``-DNAME`` are passed to Verilator, and ``+...``
arguments to the run (``+min_h_ns``, ``+min_q_ns``). ``BENCH_DIVIDERS=4`` checks
the shared-divider build.

Reset X check
-------------

``scripts/check_reset_x.sh`` runs ``tests/reset_x_tb.sv`` in Icarus Verilog
(``-g2012``, four-state) with the kit's SRAM model (``FUNCTIONAL``), left
unloaded, and the clock-gate model of ``tb/models``. ``rst_n`` and ``presetn``
are held low for eight cycles, every input is known, and every ``adc_data``
channel sits at 500 counts with a pulse on channel 3 every 64 cycles. After the
release the testbench reads ``ID``, enables channel 3 and reads it back. In the
600 cycles after the release, ``adc_gain``, ``trig_frame``, ``trig_phase``,
``pready``, ``pslverr``, ``prdata`` and ``scan_out`` must never hold X or Z,
and at least one frame must carry a cluster. The script ends with
``RESET X PASS`` or ``RESET X FAIL``.

The RTL is read as it is. Icarus warns that constant selects in ``always_*``
blocks make the process sensitive to the whole vector, which changes no value.

Note that the check cannot see an X that an ``if`` condition turns into a
known branch. With ``fcmd`` left X, every output stayed known but no frame
carried a cluster, so the cluster count is what caught it.

Results
-------

All runs pass on the current RTL. The vector runs of the default build take
about 4 s of simulation in Verilator (the ``workload`` run, with 469 register
accesses, simulates about 26,000 cycles), after about 25 s of build.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``BENCH_BUILD=build/verif/bench tb/run_bench.sh``
     - 18 runs, 0 failed. ``workload``: ``clk_h_per_time`` 4, ``dividers`` 8,
       ``frames_per_clk_q`` 1, ``latency_crossings`` 18
   * - ``BENCH_BUILD=build/verif/bench BENCH_DIVIDERS=4 tb/run_bench.sh``
     - 4 runs (``pairs4``, ``release4``, ``table_reset``, ``apb_presetn``), 0 failed
   * - ``python3 model/test_model.py``
     - 13 tests, 0 failed
   * - ``signoff run signoff/bittern_top.toml --only mutants -j 6``
     - pass, 29 of 30 mutants caught in the ``all`` draw and 16 of 20 in the
       ``control`` draw, with the five survivors listed under Mutant
       survivors
   * - ``signoff run signoff/bittern_part.toml --only mutants -j 4``
     - fail, 25 of 30 in the ``all`` draw (at least 85%) and 15 of 20 in the
       ``control`` draw, on the bench of 9b78aa4
   * - the bench with random initial values (Verilator
       ``+verilator+rand+reset+2``, seeds 1 to 3)
     - 11 runs pass with each seed since 0874a06; before it, seeds 1 and 2
       failed every run in reset
   * - ``scripts/check_clock_spacing.sh``
     - pass, 274 ``clk_h`` edges a gate (closest 12.0 ns), 137 ``clk_q`` edges
       (closest 24.0 ns), longest ``clk_q`` periods 24, 30, 36 and 42 ns
   * - ``BENCH_DIVIDERS=4 scripts/check_clock_spacing.sh``
     - pass
   * - ``scripts/check_reset_x.sh``
     - pass, 600 cycles, 6 frames with clusters, no unknown value

Each check was also run once on a bad input, and each failed:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``scripts/check_clock_spacing.sh -DEXTRA_GATE_ENABLE``, which forces the
       gate enables of ``u_part2`` high for two cycles
     - ``u_part2 clk_h gate 0 rises at 2013.000 ns, 6.000 ns after the previous
       edge``, 39 errors, exit 1
   * - clock spacing testbench with ``+min_h_ns=18``
     - ``CLOCK SPACING FAIL``
   * - ``scripts/check_reset_x.sh -DLEAVE_PWDATA_X``, which writes X to
       ``CH_ENABLE``
     - ``prdata is xxxxxxxx`` while the read of ``CH_ENABLE`` is answered,
       exit 1
   * - model with the younger of two events due in one cycle sent
     - generator refuses ``pileup``, and its vectors give 13 frame mismatches
   * - ``rtl/bittern_pkg.sv`` with a release latency of 56 for four dividers
     - the model refuses to load
   * - ``rtl/bittern_pkg.sv`` and the model with a release latency of 52 for
       four dividers, ``release4`` regenerated
     - one frame mismatch, at slot phase 4, where both odd seeds show the
       event a cycle late (``MISMATCH cycle 7821 line 645 trig_frame
       expected 00000000000000ca000e14a00195 got
       00000000000000cc000e14b1e195``)
   * - ``scripts/ir_sum.py --part tests/cases/ir_sum/part.json --top
       tests/cases/ir_sum/top_fail.json``, a top that drops 2.05%
     - ``IR SUM FAIL: 3.260 %``
   * - the same with ``--top tests/cases/ir_sum/top_not_run.json``
     - ``IR SUM ERROR``: the run left out the ir check

``scripts/ir_sum.py`` stopped with a Python error on the first real reports
(T8 whole run 4), whose check figures are objects with a value, where its own
cases had bare numbers. It now reads both; ``top_pass_objects.json`` is the
case in the reports' own form. On P10 whole run 2 and T8 whole run 4 it reads
0.140% and 0.159%, 0.300% together (``IR SUM PASS``).

Partition bench
---------------

``tb/bittern_part_tb.sv`` drives ``bittern_part`` alone and checks its own
pins, where some faults show that no port of ``bittern_top`` can see. It
builds its expected results from :doc:`specification` inside the bench, with
no vector files. Its five runs are ``drained``, ``enable``, ``clear``,
``clear_any`` and ``tables`` (the last with an ``rst_n`` in mid-run), and the
sign-off command runs them as an extra bench of the partition. The checks
are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails when
   * - Results
     - ``res_valid``, ``res_time`` or ``res_energy`` of a channel differs
       from the expected event, from four cycles after reset
   * - Stable results
     - a result register changes other than at the ``clk_h`` edge that ends a
       crossing
   * - Drops
     - of two events of one channel due in one cycle, the younger one is not
       dropped, or a dropped event gives no ``res_drop`` pulse, or more than
       one, from 0 to 3 cycles after its release; any other pulse fails too
   * - ``cfg_drained``
     - it is high from 8 cycles after a trigger until the release, or low
       later than 6 cycles after the release or 4 cycles after ``cfg_clear``
       rises (judged from 64 cycles after the power-up ``rst_n``, and from 4
       cycles after every later one)
   * - Baseline trials
     - the plan of ``drained`` fails to put D of a trial sample within the
       band that straddles the threshold
   * - Table acknowledge
     - a request gets no ``cfg_tbl_ack`` within 200 cycles, a second pulse
       while it is held, or a pulse comes with no request
   * - Table read data
     - ``cfg_tbl_rdata`` differs from the last write to the entry, also
       across an ``rst_n``

The limits of 8, 6 and 4 cycles on ``cfg_drained`` and the two-cycle enable
lag are the bench's own reading of the port timing. The specification leaves
them open, and the RTL meets them with no cycle to spare, so a retimed RTL
could fail them with no functional fault.

On the RTL of 26eefef all five runs pass, also with seeds 1 to 8, with random
initial values (``+verilator+rand+reset+1`` and ``2``) and with
``DIVIDERS`` = 4. A copy of the RTL with bit 0 of channel 6's energy inverted
fails all five runs. Four mutants that survived the top bench were applied
to copies of the RTL and each made a run fail:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - First failure
   * - ``rtl/part_table_access.sv:54``, wait state left early
     - ``tables``: a second ``cfg_tbl_ack`` for one access
   * - ``rtl/part_search.sv:253``, ``in_flight`` term stuck at 0 on channel 4
     - every run: ``cfg_drained`` high with an event in flight
   * - ``rtl/part_divider.sv:66`` and ``:72``, ``clear`` ignored in divider 0
     - ``clear_any`` (line 66, 7 of 192 clears one cycle late) and ``clear``
       (line 72): ``cfg_drained`` low with no event in flight
   * - ``rtl/part_search.sv:55``, ``armed`` stuck at 1 on channel 0 or 7
     - ``enable``: a result from the pedestal step at reset

The divider clear mutant is caught only by the 4-cycle limit, the table
mutant only by ``tables`` and the ``armed`` mutant only by ``enable``. The
partition bench holds ``sample_gain`` at 0, so the low-gain path and
``cfg_ped_lo`` are not exercised. The threshold stays at 0x200, ``cfg_cfd``
takes only 0x9 and 0x6, and no run piles pulses up, accesses a table on an
enabled or undrained pair, or uses scan. Results near a clear or
a reset are accepted with any value.

In the partition's whole sign-off run on P10 (sign-off 1.6d, with the
partition bench as an extra bench) the check caught 27 of 30 mutants of the
``all`` draw (90%, bar 85%) and 15 of 20 of the ``control`` draw (75%, bar
70%), with two more in each draw proved equivalent. The ``all`` survivors are
``rtl/part_lookup.sv:176``, ``rtl/part_align_queue.sv:171`` and
``rtl/part_search.sv:134``, explained under Mutant survivors.

Each ``control`` survivor was then applied to a copy of the RTL, on its own
instance only, and the five runs of the bench were run on it. All five
passed the bench of 9b78aa4. Four show on the partition pins, and the bench
now catches them. The fifth cannot show:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Result
   * - ``rtl/part_align_queue.sv:38``, bit 1 of ``pointer + 3'd1`` stuck at
       0 in ``head_next`` of queue 2
     - The head then takes only entries 0 and 1, so of two events due in one
       cycle across the wrap the younger one is sent. ``enable`` fails
       (``channel 2 trigger 4374 time/energy expected 0af/007d0 got
       027/01388``).
   * - ``rtl/part_align_queue.sv:93``, ``head[1]`` stuck at 1 as the select
       of ``due[head]`` in queue 3
     - The head misses its own entry leaving. With the queue full it stays
       on that entry's slot, where the next event is stored, and of the last
       two events of a train due in one cycle the younger one is sent.
       ``enable`` fails (``channel 3 trigger 5463 time/energy expected
       07a/00258 got 001/01388``), and so does the same change on each of
       the other seven queues. The select reaches past the sixth entry,
       where the netlist gives X. Read as 1, the mutant also fails the pairs
       of ``enable``.
   * - ``rtl/part_align_queue.sv:135``, ``entry_valid[tail] & ~due[tail]``
       stuck at 0 in ``full_next`` of queue 7
     - Equivalent. The term keeps the flag up between allocations, and it
       matters only if an event arrives while six are queued. An event is
       allocated 13 cycles after its trigger and released at most 56
       cycles after it, so it stays at most 43 cycles. The next allocation
       comes at least 48 cycles after that of the oldest entry. The RTL and
       the mutant were compared directly on random traffic with triggers
       down to eight samples apart and residuals at the extremes. Over
       39.1 million cycles, 471,552 channel cycles with a full queue and
       clears and resets in between, every pin was the same and no event
       met a full queue.
   * - ``rtl/part_channel.sv:89``, ``buffer_valid`` of channel 5 never
       reset
     - An event in the buffer at ``rst_n`` survives the reset and keeps
       pair 2 busy for about 21 cycles after the release. ``drained`` fails
       (``cycle 5724: cfg_drained[2] low with no event in flight``).
   * - ``rtl/part_baseline.sv:134``, ``update`` stuck at 0 in ``over_now``
       of channel 3
     - While the baseline tracks, the trigger then compares D with the
       baseline of the sample before. ``drained`` fails on the first
       baseline trial of channel 3 (``cycle 4842: cfg_drained[1] low with
       no event in flight``).

For these, the reference now tracks the baseline as the specification
gives it, and drops the younger of two events of a channel due in one
cycle. A dropped event must pulse ``res_drop`` once, from 0 to 3 cycles after
its release (the RTL pulses after 1; the window is the bench's own reading).
``drained`` adds baseline trials, in which a step of 400 counts moves the
baseline by 50 and a sample brings D within 50 counts of the threshold at
that step. It also adds three resets with an event in every channel's
buffer. ``enable`` adds 12 pairs due in one cycle on each channel, reaching
every queue entry, and 12 trains of eight events, eight samples apart, that
fill the queue. It skips both with ``DIVIDERS`` = 4, where the second event
can be dropped in its buffer. All five runs pass on the unmodified RTL, also
with seeds 1 to 8, with random initial values and with ``DIVIDERS`` = 4. Two
more bad inputs were seen to fail the new checks: a copy of the RTL that
leaves out channel 4's drop pulse fails ``enable`` (``channel 4 trigger 3957
dropped with no res_drop pulse``), and a plan with its rise trials 10 counts
too high fails ``drained`` (``plan: baseline trial on channel 0 at sample
5129 has D 522, not 463 to 512``).

The partition's whole sign-off run 3 on P10, with this bench, passed
(``SIGNOFF PASS bittern_part: 28 passed``). Its mutant check caught 27 of 30
in the ``all`` draw and 19 of 20 in the ``control`` draw; the one ``control``
survivor is queue 7's full flag above. Sign-off notes that by the design's
own bench alone, which is what counts at a release, the ``all`` draw reads
83.3%, under its bar of 85%, and the ``control`` draw 75%.

The top bench then took the run ``table_timing`` (see Runs), written for the
two ``all`` mutants that only the partition bench caught:
``rtl/part_search.sv:253`` (``in_flight`` of channel 4 left out) and
``rtl/part_table_access.sv:54`` (the wait state left early). Patched copies
of the RTL, each with one of them in every partition, failed only
``table_timing``, the first in trials 0 to 3::

   MISMATCH cycle 345 access 10  read 0044 pslverr expected 1 got 0

and the second in trials 4 and 5, where the repeated write lands on the next
entry after the stretched crossing::

   MISMATCH cycle 2656 access 112 read 0044 prdata expected 00005a09 got 0000c304

All twelve top runs pass on the RTL, ``table_timing`` also with random
initial values (seeds 1 to 3), and the vectors of the other runs came out
byte for byte the same from the changed model. The partition's whole sign-off
run on P11 caught 27 of 30 in the ``all`` draw by the design's own bench alone
(90%, over the release bar of 85%) and 15 of 20 in the ``control`` draw (75%,
bar 70%), 19 of 20 with the partition bench. The three ``all`` survivors stay
out of reach of the pins. ``rtl/part_lookup.sv:176`` keeps the read flag high
after the data has loaded, but the request falls one ``clk_s`` cycle later and
the next comes about 9 cycles after that, while ``clk_h`` edges are at most 5
cycles apart, so the flag is always cleared first (a probe bound into the RTL
counted no such ``clk_h`` edge over all twelve runs, against 165 table reads).
``rtl/part_align_queue.sv:171`` needs entry 0 due while the head moves to
entry 1 with an older entry due in the same cycle, which the release spacing
rules out (no such cycle in the same probe). ``rtl/part_search.sv:134`` is
bit 18 of a slope that is at most 258,033 over every ``PED_LO`` and
``FRACTION`` with 14-bit samples (largest seen 111,161 in 14,013 candidate
pairs).

Not covered
-----------

The bench does not cover:

* Buffer drops with ``DIVIDERS`` = 4 (R7). The model does not follow the
  divider slots, so the variant is run only with pulses far enough apart that
  nothing is dropped. The
  ``DIVIDERS`` = 4 build runs only ``pairs4``. ``workload``, ``gain`` and
  ``edges`` are not generated for it.
* The ``clk_s`` to ``clk_h`` skew (R2). The ``clk_h`` edge spacing (S4) is
  checked by the clock spacing check, in zero-delay simulation only. The ADC
  port timing (R1) and the top size (R3) belong to the timing and synthesis
  reports.
* X after reset with ``test_mode``, ``scan_en`` or ``presetn`` held apart from
  ``rst_n``. The reset X check releases both resets together in functional
  mode.
* The trigger hold after ``rst_n`` with the channels already enabled. Because
  ``rst_n`` clears ``CH_ENABLE`` and an APB write takes longer than the
  24 samples of arming, the bench cannot enable a channel before it arms.
  ``reset_rst`` checks the baseline that arming loads instead.
* A table access that starts or ends within 8 cycles of a trigger or a release
  of its pair (``table_timing`` covers an event in flight over the whole
  access), a drop in the same cycle as a write to its ``DROP`` counter, a
  write to ``PHASE_ADJUST`` in the cycle a reset clears it, and an ``rst_n``
  asserted after the ``pclk`` edge at which ``pready`` rises. Their cycle
  cannot be placed from the APB side.
* Commands shorter than three crossings that the decoder may or may not take,
  other than the one-crossing case, and ``fcmd`` during ``rst_n``.
* Scan (``scan_en`` and ``test_mode`` are held at 0).
* A fast-command reset that clears the quiet or the stale counts. The
  ``fast_reset`` run holds the noise to a pattern that leaves the baseline
  unchanged, so such a design gives the same frames.
* Around ``presetn``, ``apb_presetn`` makes only ``TBL_DATA`` accesses to
  disabled pairs, at one ``pclk`` phase of the setup phase (the first edge
  after ``presetn`` rises) and with one access held through it. Register
  accesses there, a setup phase at the second edge, and a ``presetn`` that
  rises or falls during an access's setup phase are not run.
* ``prdata`` of a read that ends with PSLVERR. The vectors mask it.

Mutant survivors
----------------

The sign-off mutant check draws one-bit mutants from the RTL as Yosys reads
it and reruns every bench run on each. The survivors below change nothing
that a port of ``bittern_top`` can show, and are accepted for the reasons
given. Two of them show on the partition's own pins, which the bench may not
probe. They come from
the CI run on edb237f. Since 6244326 the APB handshake synchronizers have no
reset, so that run's survivor in ``rtl/sync_bit.sv`` no longer exists.

The CI trial of 717d395 passed the mutant check with five survivors: the
divider clear and ``armed`` cases in the table below, and three new ones. The
``table_issued`` and queue ``pop`` survivors of the table were not among them
in that draw. Two of the new ones remain:

* ``rtl/table_ram.sv:18``, ``~write`` stuck at 1 in the SRAM's read enable.
  The SRAM then also reads during a write. The lookup takes read data only in
  the cycle after a read, so no port can show it.
* ``rtl/top_fcmd.sv:62``, ``fast_reset_next`` stuck at 0 in clear copy 2 of
  ``u_fcmd``, the one of cluster unit 2. That unit's clear then starts a
  ``clk_q`` cycle later. It still survives, and no port can show it. What
  the unit loads in the first crossing after the acting edge is still in its
  12-cycle pipeline when the late clear begins, and what leaves the unit in
  that crossing is dropped by the ranking's clear. The RTL and the mutant
  were compared directly, with pulses on every channel running through 352
  commands, and gave the same frame at all 16,598 ``clk_q`` edges. The same
  change on all seven copies differed at 352 of them.

The third, ``rtl/top_config.sv:289``, is now caught (see below). With the
current vectors the check caught 29 of 30 mutants in the ``all`` draw and
16 of 20 in the ``control`` draw. Its five survivors were the two above and
the divider clear, ``armed`` and ``table_issued`` cases of the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``rtl/part_divider.sv:66``, ``clear`` ignored while divider 0 of
       ``u_part0`` is working
     - The clear lasts two crossings, which always contain a load edge of the
       divider, and that edge drops both the running and the finished
       result. The mutant only keeps the divider busy for up to three
       ``clk_h`` cycles longer. That reaches the ports only through
       ``cfg_drained`` of pair 0, as a ``TBL_DATA`` access refused within
       those cycles, and an APB access cannot be placed to a ``clk_s`` cycle.
   * - ``rtl/part_search.sv:55``, ``armed`` stuck at 1 on channel 15
     - ``rst_n`` clears ``CH_ENABLE``. The first access after the release
       that can succeed waits for the alive flag to cross the two-stage
       ``pclk`` synchronizer, and its request then crosses back to ``clk_s``.
       The enable so arrives close to or after the 24th sample, and the bench
       cannot place a pulse between the two (see Not covered).
   * - ``rtl/part_lookup.sv:160``, ``table_issued`` stuck at 0 in lookup 1 of
       ``u_part0``
     - Without the flag a table access is repeated in every free slot until
       the handshake ends. A table access is served only while both channels
       of the pair are disabled and drained, so every slot is free and the
       repeat writes the same data to the same address or reads the same
       entry again.
   * - ``rtl/part_align_queue.sv:75``, ``!pop`` stuck at 0 for the third
       entry from the head in queue 5 of ``u_part0``
     - The mutant keeps the entry two places behind the head from leaving
       while neither entry ahead of it is due. A channel triggers at most
       every eight samples and a correction moves a release by at most two
       samples, so that entry is at least 16 samples younger than the head
       and can never be due first. The head skips one released entry a
       cycle, which is too fast for a later entry to be due behind two
       released ones. ``pileup`` runs both release cases on channel 5, which
       exercise the first and second place from the head.
   * - ``rtl/part_lookup.sv:176``, ``table_reading`` kept high after a
       table read in lookup 0
     - The lookup then reloads its read data from the SRAM at every
       ``clk_h`` edge until the request falls. The handshake takes the data
       one ``clk_s`` cycle after the first load, before the next ``clk_h``
       edge, so the later loads are never used. The partition pins show
       nothing either.
   * - ``rtl/part_table_access.sv:54``, the table handshake leaves its wait
       state without waiting for the request to fall
     - If the pair's done flag has fallen while the registered request is
       still high, the access is made a second time. The new ``TBL_ADDR``
       reaches the partition only after the repeat, so it has the same
       address, data and direction. A repeated write stores the same entry
       and a repeated read is not used. The only trace is a second
       ``cfg_tbl_ack`` pulse, which the top ignores because it takes the
       acknowledge only while an access waits for it. A copy of the RTL with
       a probe on the partition pins saw that pulse in each of the five runs
       it was tried on.
   * - ``rtl/part_search.sv:253``, ``trigger_q | region_start | active``
       stuck at 0 in ``in_flight`` of channel 4
     - The channel then reports nothing in flight from the end of its
       trigger hold until the event enters the divider buffer, so
       ``cfg_drained`` of the pair rises for two or three cycles about 13
       cycles after a trigger while the other channel is idle (a probed copy
       of the RTL showed it in ``edges`` and ``random``). The top uses
       ``cfg_drained`` only to admit a ``TBL_DATA`` access on a disabled
       pair. The channel must trigger
       before its disable arrives, so the gap is over about a dozen cycles
       after the write to ``CH_ENABLE``. At 6 ns no access was decoded
       within 50 cycles of the one before it in any of the five runs
       measured (``tables``, ``workload``, ``random_tables``, ``reset_apb``
       and ``edges``). With the 100 ns ``clk_s`` of ``reset_apb`` two
       accesses were decoded 10 cycles apart, which is close enough, but an
       access on a disabled pair that is not drained is outside the
       conditions for exact comparison, and the model does not predict it.
   * - ``rtl/part_align_queue.sv:171``, bit 0 of the constant inverted in
       ``after_head[0]`` of queue 0
     - Entry 0 then also counts as after the head while the head stays at
       entry 1. That changes the choice only if entry 0 comes due in the
       same cycle as an older entry. With the head at entry 1, entry 0 is
       five allocations younger than entry 1, so its trigger is at least 40
       samples later. A release lies 3 samples before to 8 samples after
       its trigger, plus the release latency, so entries 1 to 4 have left,
       and the head has passed them, at least four cycles before entry 0
       can be due.
   * - ``rtl/part_search.sv:134``, ``slope_q[18]`` stuck at 0 on channel 0
     - The slope register is used only for a candidate pair, where it holds
       B - A. With any ``PED_LO`` the values y of a channel span at most
       147,447 counts, so B - A is at most about 1.75 times that span,
       258,033 with ``FRACTION`` 3, under the 262,144 of bit 18. Bit 18 is
       set only in the negative slopes of pairs that are not candidates.

``rtl/top_apb.sv:77``, ``!request`` stuck at 1 in the start of an access, is
caught by ``reset_apb``. The term matters only when an acknowledge comes
later than the next access would start (review case V3), which a 6 ns
``clk_s`` cannot produce. The bench therefore runs ``clk_s`` at 100 ns from
the first access that ``presetn`` cuts to the end of its access group, while
``pclk`` keeps 50 ns. The read of ``THRESHOLD`` right after the cut write
must wait for that write's acknowledge and return the register (APB during
``presetn``). With the mutant it starts at once and takes the write's
response::

   MISMATCH cycle 1239 access 19 read 000c prdata expected 000003e8 got 00000000

``fast_reset`` now also has a pulse released in every cycle from three
crossings before each acting edge to the end of the second crossing after
it, one partition a cycle on two channels of each. The generator refuses
the run unless each of these 120 events is lost and would be sent without
the command. They catch a cluster unit or partition clear that never
rises, which no run caught before, but not the ``rtl/top_fcmd.sv:62``
survivor.

``rtl/top_config.sv:289``, ``write_strobe`` stuck at 1 in the load of one
cluster unit's ``SEED_THR`` copy, is caught by ``edges`` and ``reset_apb``.
With the mutant that copy also loads on a read of ``SEED_THR``, from the
``pwdata`` of the read. The slave ignores ``pwdata`` on a read, so the
generator drives the complement of the expected read data there on every
read that does not set its own value. ``edges`` ends with a segment that
reads ``SEED_THR`` with 900 on ``pwdata`` and ``WINDOW`` with 0x03FF0000 in
mid-traffic, while 2,500 and 300 to 600 are programmed. Both reads have a
deadline, and 40 cycles after the later one 36 clusters on seeds 3, 11, 19
and 27 begin, with seed energies of 1,385 to 1,963 counts. The generator refuses
the run unless the model, with either read made a write, keeps an extra
cluster in the frames of every cluster unit. The mutant on the copy of unit 2
alone gives 6 frame mismatches in ``edges``::

   MISMATCH cycle 2761 line 2361 trig_frame expected 0000000000000000000000000000 got 0000000000000000000009bb42f1

On all four copies the read itself also fails, with ``access 13 read 0020
prdata expected 000009c4 got 00000384``. In the check's draw ``reset_apb``
failed first, because its read of ``SEED_THR`` in mid-traffic now loads
130,921 into the copy. The same segment catches a ``WINDOW`` copy that
loads on a read (line 291, unit 1 alone, 34 mismatches).

The partition check (``signoff run signoff/bittern_part.toml --only
lock,design,bench,mutants``) mutates ``bittern_part`` in all four instances
and runs the same eleven runs through the top. Before this change its
``all`` draw caught 24 of 30. One of the six survivors is now caught, and
the other five are in the table above. Two of those show at the partition
pins (``cfg_tbl_ack`` and ``cfg_drained``), but the sign-off rules do not let
the bench probe inside ``dut``, and no port of ``bittern_top`` shows them.

``rtl/part_baseline.sv:40``, ``threshold_inv[4]`` stuck at 1 in the carry of
the pair margin of local channel 1, is caught by ``edges``. With bit 4 of
``THRESHOLD`` set, the mutant adds a false carry into bit 5 of the margin for
some sample values, so D can look up to 32 counts higher than it is. No run
had such a threshold together with a pulse that peaked just under it.
``edges`` now ends with a segment at ``THRESHOLD`` 0x3F0, ``SEED_THR`` 100 and
the full window. Channels 1, 9, 17 and 25 each get 16 pulses whose D peaks
1 to 31 counts under the threshold. Their first two samples step by 8
through every combination of bits 3 and 4, because whether the false carry
appears depends on those bits and on the channel's baseline. A bump of 40
counts four samples after each peak gives the region a zero crossing, so a
false trigger sends a cluster. The generator refuses the run if a pulse
peaks outside that range or triggers. A copy of the RTL with the mutant on
local channel 1 alone gives 14 frame mismatches in ``edges``, the first::

   MISMATCH cycle 3285 line 2741 trig_frame expected 0000000000000000000000000000 got 0000000000000000000000a62025

The check then gave these results. The bar of the ``all`` draw is 26, so it
is still open with the five survivors above.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - ``all``
     - 24 of 30 (80%), 2 proved equivalent
     - 25 of 30 (83.3%), 2 proved equivalent
   * - ``control``
     - 15 of 20, 2 proved equivalent
     - 15 of 20, 2 proved equivalent

The ``control`` draw passes its bar of 14. Its five survivors are the same
before and after, and are taken up in the partition bench above. They are
``rtl/part_align_queue.sv:38`` (head pointer bit 1 of queue 2),
``rtl/part_align_queue.sv:93`` (head select of queue 3),
``rtl/part_align_queue.sv:135`` (full flag of queue 7),
``rtl/part_channel.sv:89`` (``buffer_valid`` of channel 5 not reset) and
``rtl/part_baseline.sv:134`` (the load margin of channel 3 never selected).

Model readings
--------------

Where the specification leaves a choice, the model takes the reading below.

* The model predicts one build at a time. It starts with eight dividers, and
  ``set_dividers(4)`` selects the release latency of 53. On import it checks
  the latencies of both builds in ``rtl/bittern_pkg.sv`` against its own.
* Two events of one channel due in the same cycle are ordered by trigger
  sample, so the older one is sent and the younger one counted in ``DROP``.
  Of two events of one channel released in different cycles of one crossing,
  the one released first is sent, whichever is older.
* A channel's first sample is the one captured at the edge at which the
  logic leaves reset.
