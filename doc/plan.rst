Physical and clocking plan
==========================

Bittern-CFD is laid out along the ADC row. The four partitions stand side by
side in channel order, ``u_part0`` at the west, with a 40 um channel between
neighbours. The top owns two regions of its own: a thin strip along the south
edge that holds the ADC interface of all 32 channels, and a band along the
north edge that holds everything else. Every figure in this document that is
marked as an estimate comes from hand calculation or from the first sizing of
the design, and is replaced by the measured figure from the first synthesis,
placement or clock-tree run.

The behaviour is defined in :doc:`specification` and the ports in
:doc:`interface`.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

A partition is sized from its cell area and its four SRAMs at 52% utilization,
counting cells and macros together over the core. The first plan took 17,000
cells (360,000 um2 with scan) and gave a core of 850 x 1,540 um. The RTL came
out at about twice that (see "Size and the divider count" below), so the
outline is now derived from the synthesized netlist by the flow's outline
script.

The outline script counts the synthesized cells with every flip-flop at the
size of its scan twin and without the synthesis buffers, because the floorplan
swaps the first and removes the second, and adds the four SRAMs
(4 x 416.64 x 191.34 = 318,880 um2). For RTL 23f6d21 that is 1,151,637 um2.

The core width follows from the outline of the whole block, which must be about
2:1 with the long side on the ADC row. The block is four partitions, three
40 um channels and the top's margins wide, and one partition plus the top's
south strip and north band tall. The strip and the band get thinner as the
block gets wider, because their area is spread over its width. Setting the die
width to twice its height with the measured areas gives a core width of about
1,115 um. It is set to 1,120 um, so each of the eight channel slices is 140 um
wide. The script then sets the height from the area at 52% and rounds it to
whole rows, which gave a core of 1,120.32 x 2,041.20 um (run P5). The placed
design, with the flow's buffers and repair, fills 54.1% of it (run P5).

For 40 um channels on the TopMetal1 strap pitch the core width became
1,149.6 um (run T4c), and the script then gives a core of
1,149.60 x 1,999.62 um in a die of 1,169.76 x 2,022.30 um. Routed, the cells
and SRAMs fill 61.1% of that core (1,085,008 um2 of cells and 318,880 um2 of
SRAMs, run P8), because the clock tree, the hold buffers and the repairs add
to the area that the outline was sized from.

With 850 um partitions (runs P1 to T1) the top came out 3,622 x 3,066 um, 1.18:1,
which the floorplan check now rejects.

Block outline
~~~~~~~~~~~~~

The top's outline script places the four partitions in a row with 40 um
channels and sizes the strip and the band from the top's own cell areas. The
middle of the south edge falls in the channel between ``u_part1`` and
``u_part2``, which is where ``clk_s`` enters.

The outline at RTL freeze follows from the partitions at 52% utilization:

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``bittern_part`` die
     - 1,169.76
     - 2,022.30
     - 2,365,606
   * - ``bittern_top`` die (block)
     - 4,818.72
     - 2,472.12
     - 11,912,454

The block is 1.95:1 with its long side on the ADC row (runs T4c and T5).

The channels carry only what links the strip to the band: the gain settings,
the reset, the scan paths of the strip and the clock feed of the band, about
50 signals in all (estimate), and the repair buffers that the placer puts
there. A 40 um channel offers about 80 tracks on each of Metal2 and Metal4.

South strip
~~~~~~~~~~~

The strip holds, for each channel, the 14 port registers of ``adc_data``, the
gain state register that drives ``adc_gain``, its 8-bit hold count, the two
registers that delay the gain to the sample it applies to, and the gain switch
logic. The port registers have no logic ahead of them and drive
``sample_data`` straight up into the partition above.

.. list-table::
   :header-rows: 1

   * - Contents (estimate)
     - Cells
     - Area (um2)
   * - Scan flops, 25 a channel, ``sg13g2_sdfrbpq_1`` at 63.5 um2
     - 800
     - 50,800
   * - Comparators, hold counters and next-state logic
     - 2,200
     - 14,600
   * - One delay cell on each ``adc_data`` input, if hold needs it
     - 448
     - 7,300
   * - Clock and reset buffers
     - 100
     - 3,000
   * - Total
     - 3,550
     - 76,000

The first estimate gave eight rows (30.24 um) at about 69%. The ADC interface
synthesized to 133,161 um2, so the flow's outline script sizes the strip from
that area at 40%, which gave 113.40 um in run T1. The placer keeps 99.5% of the
interface's cells inside it.

North band
~~~~~~~~~~

The band holds the capture registers for each partition's results right above
that partition, the seed positions, the four cluster time units, ranking, the
frame, the APB slave at its west end, the configuration registers, the drop
counters, the phase counter, the ``clk_q`` gate and the reset synchronizer.
It is sized to be at most 60% utilized after the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - Step (estimate)
     - Area (um2)
   * - Top, about 16,000 cells at the partition's 21 um2 a cell
     - 336,000
   * - Less the strip
     - 260,000
   * - Plus 10% for the clock tree and repair
     - 286,000
   * - Area needed at 60%
     - 477,000

Over 3,640 um this needs a band of 131 um. The top's synthesis came out at
about twice the estimate (28,438 cells), so the flow's outline script sizes the
band from the measured area instead. In run T1 the band was 294.84 um tall and
47.3% utilized after the placement repair, and the strip 113.40 um tall, with
99.5% of the ADC interface's cells in it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - South
     - ``adc_data`` (448), ``adc_gain`` (32), ``clk_s``
     - 481
   * - North
     - ``trig_frame`` (112), ``trig_phase``, ``fcmd`` (4), ``scan_in`` and
       ``scan_out`` 0 to 27 (56), ``scan_en``, ``test_mode``
     - 175
   * - West
     - ``pclk``, ``presetn``, APB (85), ``rst_n``, ``scan_in[30]``,
       ``scan_out[30]``
     - 90
   * - East
     - none
     - 0

On the south edge the 14 ``adc_data`` bits and the ``adc_gain`` bit of a
channel form one group of 15 pins, about 7 um apart, under that channel's
slice. The groups run in channel order from the west, and ``clk_s`` sits in
the middle channel. The scan ports of chains 6p to 6p+5 lie on the north edge
straight above partition p, so a partition chain crosses only the band on its
way to the port.

Inside a partition
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - Channel slices
     - 8 slices 140 wide, about 1,000 tall, along the south edge
     - input registers, front end, CFD, zero crossing, result buffer and
       divider of one channel, with the divider's ``clk_h`` gate
   * - SRAM column
     - about 425 wide and 955 tall (four SRAMs of 191.34, each with a 40 um
       band and a one-row keep-out above and below), east edge of the upper
       part
     - four SRAMs in R0 with their pins facing down, the top one flush with
       the north edge, each over a band that holds its interface and
       ``clk_h`` gate
   * - Logic corridor
     - about 695 wide, 955 tall, west of the column
     - alignment queues, result registers, configuration, table access, pin
       registers of the north pins

The SRAMs block Metal1 to Metal4, and only Metal5, which is horizontal, crosses
them. Nothing can cross the column from south to north, so every vertical route
between the slices and the north edge uses the corridor.

The SRAM read on ``clk_h`` leaves 12.0 - 0.36 - 6.45 = 5.19 ns (period,
setup uncertainty and the slow-corner clock-to-output) for the route to the
capture register and its setup. The interface sits in the band right at the
SRAM pins to keep that route short.

.. list-table::
   :header-rows: 1

   * - Partition edge
     - Ports
     - Pins
   * - South
     - ``sample_data`` (112), ``sample_gain`` (8), ``clk_s``
     - 121
   * - North, over the corridor
     - ``rst_n``, ``xing_phase``, ``cfg_*`` (110), ``res_valid``,
       ``res_time``, ``res_energy``, ``res_drop`` (232), ``scan_in``,
       ``scan_out``, ``scan_en``, ``test_mode`` (14)
     - 359

The south pins of local channel i lie under slice i, so each sample travels
only across the strip. The 359 north pins fit over about 695 um of corridor on
Metal2 and Metal4, an average of 1.9 um a pin against a 0.48 um track pitch.

Routing and power
~~~~~~~~~~~~~~~~~

Signals use Metal1 to Metal5 at both levels. The grid is the same at both
levels:

* Metal1 rails along the rows.
* Metal5 straps, horizontal, over the SRAMs, where they connect to the upright
  Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
* TopMetal1 straps, vertical, which are the block's supply pins.

The rails connect to the TopMetal1 straps where they cross them, and the
Metal5 straps connect to TopMetal1 and to the SRAM pins. TopMetal2 is left to
the chip. A partition's TopMetal1 straps lie on the top's
strap pitch, so the top's straps in the strip and band meet them end to end at
the partition edge, and the chip's TopMetal2 crosses both.

The static IR drop is at most 3% of the supply from the block's TopMetal1 pins
to any cell. A partition's cells see the drop of the top's grid as well as
their own, so the limit is split evenly, 1.5% for each level.

Clocking
--------

Clocks and gates
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Made by
     - Registers
   * - ``clk_s``
     - 6.0
     - port, middle of the south edge
     - strip, front ends, alignment, cluster units, configuration
   * - ``clk_h``
     - 12.0
     - ``sg13g2_slgcp_1`` gates in each partition
     - dividers, SRAM interfaces, result registers
   * - ``clk_q``
     - 24.0
     - one ``sg13g2_slgcp_1`` gate in the top
     - ``fcmd`` stages, result capture, frame
   * - ``pclk``
     - 50.0
     - port on the west edge
     - APB slave

A 2-bit phase counter on ``clk_s`` in the top names the phase of every cycle.
The top's ``clk_q`` gate is enabled in phase 3. Each partition receives the
phase on ``xing_phase``, two cycles ahead, registers it at its pin and decodes
the enables into a register beside each gate. Its ``clk_h`` gates are leaves of
its own ``clk_s`` tree, one for each register group: each divider, each SRAM
interface and the result registers (13 gates with ``DIVIDERS`` = 8). Both
divided clocks are trains of whole ``clk_s`` pulses, so every divided edge is
also a ``clk_s`` edge.

The constraints define the divided clocks as generated clocks on every gate
output, ``clk_h`` with ``-edges {1 2 5}`` and ``clk_q`` with
``-edges {1 2 9}`` of ``clk_s``. No path among ``clk_s``, ``clk_h`` and
``clk_q`` is cut.

The phase counter is held, never advanced, and only in phase 0. A fast-command
reset with a non-zero ``PHASE_ADJUST`` therefore only lengthens a crossing, and
neither divided clock gets an edge closer to its previous one than its period.

In the ``shift`` mode ``test_mode`` drives the gates' SCE pins, so every gate
passes ``clk_s``, and ``clk_s`` and ``pclk`` run at 40 ns.

Latency windows
~~~~~~~~~~~~~~~

The ADC row's budgets count from the block's ``clk_s`` pin, because the ADCs
take their clock from the same pad, so the insertion delay at the strip's port
registers falls inside the 2.1 ns that the block keeps of each budget. The
other port budgets count from the mean clock arrival at the registers of their
level (``at_mean_arrival`` in the constraints). ``adc_gain`` then leaves
6.0 - 3.9 - 0.18 = 1.92 ns at the slow corner for the gain register's clock,
its clock-to-output and the output buffer, so its clock would have to arrive
within about 1.1 ns of the pin. The partition's own tree alone takes about
2.1 ns behind its pin, and the 0.6 ns skew limit within ``clk_s`` holds every
``clk_s`` register within 0.6 ns of the partitions', so the budget and the skew
limit cannot both be met. The block keeps the skew limit, and ``adc_gain``
stands as a miss (``signoff/pending``). ``adc_data`` meets its budget with
hold delay in front of its sample registers. What binds the trees are three flat
limits, counted across the levels from the block's ``clk_s`` port at both
corners: 0.6 ns of skew within each clock, 5.1 ns of insertion delay, and
0.5 ns between ``clk_s`` and a divided clock at registers that exchange data.

The partition is hardened with its own tree, so its register arrivals are
fixed once it is routed. Measured from its pin (run P6, after the tree, slow
corner):

.. list-table::
   :header-rows: 1

   * - Clock
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ``clk_s``
     - 2.41
     - 2.55
     - 2.60
   * - ``clk_h``
     - 2.50
     - 2.57
     - 2.64

At the fast corner the same registers lie between 1.05 and 1.29 ns (run P6,
global route). The top delivers ``clk_s`` to the four partition pins at one
latency L, within 0.1 ns of each other. Every flat ``clk_s`` register then
lies in a 0.6 ns window that must hold the partitions' 0.19 ns spread, which
leaves the top's own registers the window below. The ``clk_q`` registers,
whose gate stands at the root of the top's band tree, fall in the same window.

.. list-table::
   :header-rows: 1

   * - Level
     - Window at the slow corner (ns from the ``clk_s`` port)
     - Set by
   * - Partition pins
     - L, all four within 0.1
     - the partitions' own spread
   * - Partition registers
     - L + 2.41 to L + 2.64
     - the routed partition
   * - South strip, north band
     - L + 2.0 to L + 3.0
     - the 0.6 ns skew limit around the partitions' registers

As built (run C3), L is 1.31 ns at the slow corner, because the top's own
branches are deeper than the partitions' tree and the partition branch is
delayed to match, and the top's registers sit 3.6 to 4.0 ns from the port,
under the 5.1 ns insertion limit. The top's
tree therefore delays its own branches, not the partitions': the partition
branch is the fastest path of the tree, and the strip and band branches get
about 2.5 ns more, as the partition's gated branches are balanced against its
``clk_s`` registers. The windows are judged at both corners by
``scripts/flat_timing.sh``, because the partition's delay scales with the
corner as a whole while the top's balance buffers and wires scale apart.

Skew between clocks
~~~~~~~~~~~~~~~~~~~

At registers that exchange data between ``clk_s`` and a divided clock the skew
must stay within 0.5 ns at both corners, including the 5% early and late
derates on the unshared clock path.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - Derate on about 1.2 ns of unshared path each side
     - 0.12
   * - Tree mismatch
     - 0.30
   * - Reserve
     - 0.08
   * - Limit
     - 0.50

As built (run C3) the partitions and the top share almost no clock path, and
``clk_q`` shares only the 1.2 ns trunk to the north band with ``clk_s``, so the
derate on the unshared paths is about 0.35 ns and the flat skew between
``clk_s`` and ``clk_q`` reads 0.957 ns at the slow corner on estimated
parasitics. The table above assumed the pair below; the tree must be built
again with the ``clk_q`` gate hung from a late net of the band's tree.

Built so (runs T5 and T8), the pair read 0.442 ns on T8. In run S3 the tree
stage put the root of the ``clk_q`` tree 1.0 mm from the gate, which then
drove that wire alone (1.15 ns through the gate at the slow corner), and the
pair read 0.767 ns; the partitions' ``clk_s`` also came out 0.1 ns later than
in T8, and ``clk_h`` in the partitions to ``clk_s`` in ``u_cluster`` read
0.523 ns. The top's fifth ECO round therefore puts two buffers after the
``clk_q`` gate and takes one chain buffer out of the partitions' branch
(``runs/s4_resume_signoff.rst``).

The worst pair was expected to be a partition's ``clk_h`` result registers against the top's
``clk_s`` capture registers. They share only the root and the start of the
strip's trunk, about 0.3 ns, which leaves about 1.2 ns unshared on each side.
Inside a partition the ``clk_h`` gates hang from the local ``clk_s`` tree, so
the unshared path there is much shorter. Because the windows alone would allow
0.6 ns between two registers, the trees are also held to 0.3 ns of mismatch at
every exchanging pair.

Timing between levels
~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and the top drives or
captures it from a register of its own. A signal between the levels gets half
of its clock period at each level.

.. list-table::
   :header-rows: 1

   * - Signals
     - Clocks
     - Period timed (ns)
     - Top (ns)
     - Partition (ns)
   * - ``sample_*``, ``xing_phase``, ``rst_n``, ``cfg_*`` inputs
     - ``clk_s`` to ``clk_s``
     - 6.0
     - 3.0
     - 3.0
   * - ``cfg_tbl_ack``, ``cfg_tbl_rdata``, ``cfg_drained``, ``res_drop``
     - ``clk_s`` to ``clk_s``
     - 6.0
     - 3.0
     - 3.0
   * - ``res_valid``, ``res_time``, ``res_energy``
     - ``clk_h`` to ``clk_s``, two ``clk_s`` periods
     - 12.0
     - 6.0
     - 6.0

The result registers change only at the ``clk_h`` edges that end a crossing.
The top captures them with ``clk_s`` registers at the edge that ends phase 1
of the next crossing, two ``clk_s`` periods later, which leaves the cluster
pipeline two more cycles than a capture on ``clk_q``. The top's SDC states
this as a multicycle path of two ``clk_s`` periods through the partitions'
result pins. Its proof is in ``tests/clock_spacing_tb.sv``, which fails if any
result changes at another edge.

The table read data is the tightest of these at the top. ``u_config`` lies at
the west end of the band, about 3.5 mm of wire from ``u_part3``, and each
partition output is sized for the 10 fF load of its own port budget. The
top's ECO therefore puts an ``sg13g2_buf_8`` beside every partition output
whose net reaches more than 200 um. In run T8 the path still missed setup by
0.201 ns after that ECO (``runs/p10_t8_rebuild.rst``), and three more rounds
on sign-off's parasitics closed it by resizing, at +0.083 ns for the whole
top in whole run 5 and +0.071 ns after the fifth round
(``runs/t8_eco_rounds.rst``).

Latency in crossings
~~~~~~~~~~~~~~~~~~~~

The specification limits the delay from the ADC port to the trigger port to
20 crossings. It is counted from the start of crossing Qz, the crossing in
which the zero-crossing sample nA is captured.

.. list-table::
   :header-rows: 1

   * - Step
     - Crossing
   * - nA captured, at most in the last cycle of the crossing
     - Qz
   * - Release, at most 48 + 2 cycles after nA (F + R is below 3 samples)
     - Qz+13
   * - Captured by the top
     - end of Qz+14
   * - Frame driven
     - from the end of Qz+18
   * - Total from the start of Qz
     - 19

One crossing (24 ns) of the limit is left as reserve.

Hand fixes in the ECO rounds
----------------------------

Closure of the block depends on six fixes that name instances or clock
branches by hand. They are set in the ``Makefile`` (``TOP_ECO4_ARGS``,
``TOP_ECO5_ARGS`` and ``PART_ECO2_ARGS``) and made by
``flow/common/eco.tcl``, ``flow/common/gate_drive.tcl`` and
``flow/common/eco_hold.tcl``. Each one corrects the result of an earlier
stage. The table gives the cause of each as far as the run records trace it.
Slack and skew are at the slow corner unless a fast corner is named. The
top's fixes were set for run S15's layout (2a5d5e5); those of earlier layouts
(a clock buffer in front of ``u_config/response_data[30]`` and of five
``u_fcmd`` registers, an ``sg13g2_buf_1`` and an ``sg13g2_buf_2`` after the
``clk_q`` gate, one chain buffer out of the south strip) ran at a27fef5.

.. list-table::
   :header-rows: 1
   :widths: 20 34 20 26

   * - Fix
     - Cause
     - Shown by
     - Stage where the cause arises
   * - ``sg13g2_dlygate4sd2_1`` in front of the clock pin of
       ``u_cluster/g_unit[2].u_unit/kept`` (top, fourth round,
       ``ECO_CLOCK_DELAY``)
     - After the third round ``u_divider/bits[4][1]`` to ``kept`` missed setup
       by 0.380 ns over 5.7 ns of logic, most of its cells at their largest
       size, launched from a leaf 0.33 ns later than kept's. With the delay
       and two rounds of resizing it reads +0.037 ns; kept launches with
       0.745 ns to spare. A larger delay would put kept more than 0.5 ns
       after ``u_fcmd/clear[2]``, which feeds it from ``clk_q``.
     - Timing sessions on S15's third and fourth rounds and S15's trials of
       the fifth (``runs/s15_layout.rst``)
     - Not traced. T8's setup at global route already named this register
       (``runs/p10_t8_rebuild.rst``), and every layout since has needed a
       delay here.
   * - Two chain buffers out of the south strip's clock branch (top, fifth
       round, ``ECO_UNDELAY``)
     - ``u_adc_if``'s registers sat at 3.94 ns (mean) against 3.33 ns for the
       earliest ``clk_s`` register, 0.61 ns with one buffer out (run S15).
       With two out the flat skew within ``clk_s`` reads 0.575 ns.
     - S15 pass 1, step 21, and trial ``eco5t2`` (``runs/s15_layout.rst``)
     - The top's tree stage, which balances the branches on placement
       estimates. Once routed, the strip's ``sg13g2_buf_2`` chain buffers
       keep their delay while the long trunks come out faster (run T8).
   * - Two chain buffers out of the partitions' clock branch (top, fifth
       round, ``ECO_UNDELAY``)
     - ``clk_h`` in ``u_part2/u_results`` launched 0.665 ns after the early
       ``clk_s`` arrival at ``u_cluster/g_unit[2].u_capture``, which shares
       no tree with it (run S15, fourth round). With two out, the worst pair
       from ``clk_h`` to ``clk_s`` lies inside a partition (0.471 ns).
     - S15's fourth round, flat timing, and trial ``eco5t2``
     - Not traced. The branch has come out 0.1 to 0.2 ns early or late
       between runs S3, S9 and S15.
   * - ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_1`` and ``sg13g2_buf_2`` after
       the ``clk_q`` gate ``u_phase/u_gate_q/u_gate`` (top, fifth round,
       ``ECO_CLOCK_GATE_BUFFER``)
     - The gate, an ``sg13g2_slgcp_1``, drives the 1.0 mm wire to its tree's
       root alone, a slow edge that the tree stage's gate tap allows for. The
       chain takes over the wire and keeps ``clk_q`` near that place: with
       two buffers alone ``clk_q`` came 0.25 ns early (0.567 ns from
       ``u_cluster/frame_hold`` to ``trig_frame``), with the delay gate and
       one buffer ``clear[2]`` sat 0.539 ns before kept; with this chain the
       ``clk_q`` pairs read at most 0.456 ns.
     - S15 pass 1, step 21, and trials ``eco5t2`` and ``eco5t4``
     - The top's tree stage, which places the root of the ``clk_q`` tree
       1.0 mm from the gate; its loads form two far-apart clusters, and the
       gate is held fixed through the tree so that the tree builder does not
       clone it (run T8, ``runs/p10_t8_rebuild.rst``).
   * - ``sg13g2_buf_2`` in front of the clock pin of ``u_fcmd/clear[2]``
       (top, fifth round, ``ECO_CLOCK_DELAY``)
     - ``clear[2]`` feeds kept, late by its delay, and other ``g_unit[2]``
       registers 0.3 ns earlier on the same tree, so it must sit between
       them: 0.394 and 0.453 ns in S15's whole run. An
       ``sg13g2_dlygate4sd1_1`` there put it 0.519 ns after
       ``g_unit[2].u_unit/e_valid[3]`` (trial ``eco5t1``).
     - S15's trials (``runs/s15_layout.rst``)
     - The fourth round's delay at kept.
   * - Five balance buffers out after the ``clk_h`` gates ``g_gate[11]``
       (two), ``g_gate[12]``, ``g_gate[10]`` and ``g_gate[3]`` (partition,
       second ECO, ``ECO_GATE_UNDELAY``); four from 1a75f57 on, with
       ``g_gate[12]``'s left in place, since in run S9 its branch launched
       the worst pair from ``clk_h`` to ``clk_s`` at the top (0.600 ns, from
       ``u_part1/u_results`` into ``u_cluster``)
     - The branch of ``g_gate[11]`` (``g_lookup[3]``) sat late, and the flat
       skew from ``clk_s`` to the divided clocks read 0.529 ns against 0.5,
       with the other three branches at 0.468 to 0.497 ns (T8 ``eco5`` with
       P10). The worst ``clk_s`` and ``clk_h`` pair read 0.402 ns in run P11.
     - Flat timing of T8 ``eco5`` with P10 (``runs/p11_part_skew_eco.rst``,
       "Cause")
     - The partition's tree stage, which balances each gated branch to the
       mean ``clk_s`` arrival on placement estimates
       (``flow/common/balance.tcl``). ``g_gate[11]`` was among the latest
       there (2.593 ns against 2.562 ns), and routed its latest register
       came 0.14 ns after the mean ``clk_h`` arrival of ``u_part1``.

Every fix names instances of the present netlists and was sized on the
present routes. If you change RTL, placement, the clock tree or routing at
either level, check each fix again against the new sign-off parasitics.
Moving each fix into the stage where its cause arises is later work, and so
is tracing the causes that the table marks as not traced.

Scan
----

Every flop is on a chain, and chains are shifted at 25 MHz. A chain holds at
most 1,500 flops, no chain ends on a synchronizer's first stage, and the SRAMs
are not on chains. In ``test_mode`` the reset synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Shift clock
     - Ports
   * - 6p to 6p+5
     - partition p, all clocks
     - ``clk_s``
     - north edge, above the partition
   * - 24 to 29
     - top, ``clk_s`` and ``clk_q``
     - ``clk_s``
     - north edge
   * - 30
     - top, ``pclk``
     - ``pclk``
     - west edge

A partition's chains stay inside it and run straight to top ports. Six chains
hold up to 9,000 flops, more than half of the partition's estimated 17,000
cells. The top has 7,958 ``clk_s`` flops after placement (run T5), which
four chains left at 1,990 flops a chain, so it has six ``clk_s`` chains of
about 1,330.

Size and the divider count
--------------------------

The first synthesis of each level (Yosys with the typical library, flat, before
scan and before the flow's buffering) gave these counts.

.. list-table::
   :header-rows: 1

   * - Level
     - ``DIVIDERS`` = 8
     - ``DIVIDERS`` = 4
   * - ``bittern_part``, cells
     - 33,879
     - 32,393
   * - ``bittern_part``, flip-flops
     - 7,929
     - 7,797
   * - ``bittern_top``, cells
     - 28,438
     - 28,438
   * - Block, four partitions and the top
     - 163,954
     - 158,010

Neither value comes near the 82,000 cells of the first estimate. The estimate
assumed about 17,000 cells a partition and 14,000 at the top, but the
registers alone are 7,900 a partition and 6,000 at the top, and every loaded
register costs a multiplexer because the kit has no enable flip-flop. The
largest parts are the eight channel front ends (2,283 cells each, of which
1,238 are the 16-sample delay line, baseline and detection sums), the eight
alignment queues (1,005 each) and, at the top, the four cluster time units
(14,292 cells together).

``DIVIDERS`` stays at 8. The four-divider build saves 1,486 cells a partition,
3.6% of the block, which does not bring it near the estimate, and it costs the
two things the estimate was meant to buy time for: each channel's throughput
halves to one time every eight ``clk_h`` cycles, and the release latency grows
to 53 cycles, which uses the whole latency reserve. The release then comes at
most 55 cycles after nA, in crossing Qz+14, and the frame is driven from the
end of Qz+19 (20 crossings against the limit of 20). No function was added or
removed to move the count.

The partition outline is therefore derived from the measured area, not from
the estimate above (see "Partition outline").
