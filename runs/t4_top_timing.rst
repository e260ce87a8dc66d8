T4: top timing on the 1,149.6 um partition
==========================================

Level ``bittern_top``, working tree after 8f30ea3 with the RTL changes below,
flow through placement and the placement repair with 4 threads (T4b with 2).
Slow corner, ideal clocks, flow SDC. The partition views come from the
1,149.6 um partition run with ``test_mode`` held at 0. T4a and T4b use its
placed database (``3_6_place_repaired``, no clock tree), and T4c uses its clock
tree (``4_cts``), whose latency the views carry.

Reset crossings
---------------

``reset_sync`` is now one chain of two flip-flops whose first stage feeds only
the second, and every ``clk_s`` load of the top and the four partitions hangs
on that one output. The copies of T3 are gone, and the placement repair builds
the reset's buffer tree. The release cycle is unchanged, because the chain has
the same two stages as before.

The APB slave has two synchronizers of its own on ``pclk``, each with the
``test_mode`` bypass. ``u_reset_bus`` releases ``presetn`` to the bus state
machine, and ``u_reset_side`` releases ``rst_n`` to the request register. Both
assert at once, so ``rst_n`` still withdraws the request as soon as it falls.
The two handshake synchronizers (``u_sync_acknowledge`` and ``u_sync_alive``)
now have no reset. A reset of theirs would come through ``u_reset_side``,
which holds them two ``pclk`` cycles longer than the raw ``rst_n`` did, and the
first access after reset then ended with PSLVERR in all 11 bench runs. An
access that is under way when ``rst_n`` falls still ends with PSLVERR, because
the slave now also ends a busy access whose request has fallen without an
acknowledge, which only ``rst_n`` can cause. This also covers a reset pulse
too short for ``u_sync_alive`` to see.

The bench passes all 11 runs, and ``scripts/check_reset_x.sh`` passes::

  run_bench: 11 runs, 0 failed
  reset_x: 600 cycles checked, 6 frames with clusters, 0 unknown values
  RESET X PASS

The crossings check of sign-off, run on the synthesized netlist with the placed
database of T4b and again with that of T4c, passes every entry::

  reset/rst_n        pass  4 crossings
  reset/presetn      pass  2 crossings
  synchroniser/u_apb*request, u_config*acknowledge  pass
  qualified/u_apb*hold_address, u_config*response_data  pass
  unlisted/func      pass  0 crossings with no [[crossing]] entry

Its only failure is that the open row for ``bittern_top:crossings`` in
``signoff/pending`` no longer has anything to cover.

Outline
-------

The partition view is 1,169.76 x 2,022.30 um. The partitions stand 1,209.60 um
apart, the smallest multiple of the 75.6 um strap pitch that holds a partition,
which leaves channels of 39.84 um. ``flow/top/outline.tcl`` and
``flow/top/macros.tcl`` stop the run if that channel is wider than
``TOP_CHANNEL`` (40 um). With ``TOP_CHANNEL`` at 30 the outline stops::

  partitions 1169.76 um wide leave 39.84 um channels on the 75.6 um strap pitch, over 30 um

The die is 4,818.72 x 2,472.12 um (1.95:1), with an ADC strip of 90.72 um and a
north band of 336.42 um. ``scripts/check_floorplan.py --level top`` passes on
T4c::

  ok   channels 39.84, 39.84, 39.84 um, at most 40 um
  ok   a top TopMetal1 strap of the same net lies over every partition strap, edge to edge
  ok   north band at 44.3% (40999 cells, 714612 of 1614332 um2), at most 60%

On the placed T3d database, with its 69.12 um channels, it fails::

  FAIL channels 69.12, 69.12, 69.12 um, at most 40 um

RTL changes for timing
----------------------

Every change keeps the cycle behaviour, and the bench is bit-exact with all of
them.

* The seed threshold and the cluster window have one copy for each cluster
  unit in ``top_config``. All copies are written by the same access, so a write
  takes effect in the same cycle as before. Read-back shows copy 0.
* ``table_allowed`` selects from 16 registered pair flags instead of forming
  the test from the channel enables and the partitions' drain flags in the
  decode. The flags are loaded from ``cfg_drained`` directly, one cycle ahead,
  and the channel enables cannot change in the cycle before a decode.
* The cluster divider finds its two quotient bits a stage from three
  subtractions side by side (one, two and three divisors) instead of two
  restoring steps in a row. Three times the divisor is formed in the stage
  before. The remainder stays below the divisor for every valid cluster,
  because the seed weight is at least 1, so the quotient is the same.
* The ranking compares the sums of the four candidates a cycle ahead, from the
  values the units load next, and the sort stage only combines these
  registered results with the valid bits. Candidate i always comes from unit
  i, so equal sums go to the lower unit without a channel comparison.

Runs
----

T4a has the RTL and outline above with the flow's settings of T3d. T4b adds
timing-driven global placement (``GPL_TIMING_DRIVEN = 1``), and T4c is T4b on
the views from the partition's clock tree. T4a and T4b ran side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - T3d
     - T4a
     - T4b
     - T4c
   * - clk_s WNS before repair (ns)
     - -5.222
     - -5.833
     - +0.031
     - +0.086
   * - clk_s WNS after repair (ns)
     - -2.332
     - -0.139
     - +0.036
     - +0.086
   * - clk_s TNS after repair (ns), failing endpoints
     - -463, 736
     - -0.23, 5
     - 0, 0
     - 0, 0
   * - Reset recovery WNS after repair (ns)
     - -0.526
     - +0.034
     - +0.190
     - +0.863
   * - Cells after repair, flip-flops
     - 47,433, 7,696
     - 49,778, 8,049
     - 49,911, 8,049
     - 49,886, 8,049
   * - Global placement, placement repair (min)
     - 3, 16
     - 10, 5
     - 17, 2
     - 14, 1

Before repair T4a was led by the configuration, whose new copies were still
unbuffered, and by the paths of T3d::

  u_config/response_data                 32   -5.833
  u_config/seed_thr                      68   -5.521
  u_config/window_lo                     40   -4.355
  u_cluster/g_unit[2].u_unit/kept         1   -3.502
  u_cluster/frame_hold                  107   -2.864
  u_cluster/u_rank/list_key              99   -2.753

After repair only five T4a endpoints fail::

  u_cluster/g_unit[0].u_unit/mantissa     9   -0.139
  u_cluster/g_unit[1].u_unit/kept         1   -0.070
  u_cluster/g_unit[3].u_unit/kept         1   -0.009
  u_config/response_data                 12   -0.004
  u_cluster/frame_hold                   81   -0.003

In T4b the timing-driven placement meets ``clk_s`` before the repair, which then
has only the scan enable left, which the flow SDC leaves free. The endpoints
within 0.3 ns are the ranking's merge, the frame hold, the seed threshold's
copies and one read-back bit::

  u_cluster/u_rank/list_key              21    0.036
  u_cluster/frame_hold                    8    0.039
  u_config/seed_thr                      11    0.157
  u_config/response_data                  1    0.227

The partitions' ``rst_n`` is no longer a long path. The views give it a setup
time of 1.33 ns, and ``u_part0/rst_n`` had 0.28 ns to spare in T4a.

T4c, on the views with the partition's clock tree, meets ``clk_s`` with 0.086 ns
to spare before and after the repair. The worst path is the write enable of the
seed threshold's copy for unit 3. It decodes the command address, the access
error and the write strobe in ``top_config`` and then crosses to the unit on a
``buf_1``. Forming the copies' write enables in the decode state would shorten
it, and was not tried. The frame hold and the ranking's merge have 0.21 to
0.28 ns, and the partitions' ``rst_n`` has 2.49 ns::

  u_config/seed_thr                      10    0.086
  u_cluster/g_unit[3].u_unit/c_high_left  1    0.185
  u_adc_if/hi_local                       1    0.202
  u_cluster/frame_hold                    7    0.207
  u_config/response_data                  1    0.274
  u_cluster/u_rank/list_key               1    0.276

At the fast corner with the ``func`` SDC, T4c has hold misses of up to 0.22 ns
at ``u_config/drop``, which T4b does not have. The fast view from ``4_cts``
gives ``res_drop`` a clock-to-output of -0.271 ns against the partition's
``clk_s`` pin::

  0.000    0.000 ^ u_part0/clk_s (bittern_part)
 -0.271   -0.271 v u_part0/res_drop[1] (bittern_part)
 -0.217   slack (VIOLATED)

The top's clocks are still ideal here, and the hold repair after the top's
clock tree has not been run on it.

The flow's checks (``top-check``) pass in ``func``, ``shift`` and ``flow`` on
T4b and T4c, and ``check_floorplan.py --level top`` passes on both. The placed
picture of T4c is written by ``make top-image``.

Not run
-------

``REPAIR_TNS_PERCENT`` stays at 20, because T4b and T4c left the repair
nothing to do in ``clk_s``.

The ``shift`` check still lists the path from ``rst_n`` to the APB request and
``u_reset_side`` (-16.77 ns in T4b, -16.74 ns in T4c), as T3d did for the
request and the handshake synchronizers. ``rst_n`` is an input on ``clk_s``
there, with 20 ns of input delay, and the 6 ns bound of the ``clk_s`` to
``pclk`` crossing applies to it. The check does not count that group.

The clock tree, routing and the rest of sign-off were not run, and hold at the
fast corner was read only with ideal clocks, as above. The bench has no case
that reads a table while a pair is not drained, so the pair flags rest on the
argument above. A mutation of the divider's digit and one of the ranking's tie
rule each fail the bench.
