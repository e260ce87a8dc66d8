Flat timing of T5 with the P8 partition
=======================================

The top of run T5 (``build/signoff/t5_whole``) is linked with the partition
of run P8 as signed off in ``build/signoff/p9_whole`` at ``u_part0`` to
``u_part3``, with the sign-off SPEF of both levels, in OpenSTA 3.1.0 with 2
threads, one session at a time in ``build/h_flat``::

  FLAT_TOP_NETLIST=build/signoff/t5_whole/layout/final.v \
  FLAT_PART_NETLIST=build/signoff/p9_whole/layout/final.v \
  FLAT_TOP_SPEF=build/signoff/t5_whole/parasitics/%s.spef \
  FLAT_PART_SPEF=build/signoff/p9_whole/parasitics/%s.spef \
  FLAT_THREADS=2 scripts/flat_timing.sh --out build/h_flat/t5_p9

Cause
-----

Every session stopped after the SPEF files were read::

  ERROR 2419 drivers have no parasitics after reading both SPEF files

The SPEF reading was correct. ``report_parasitic_annotation
-report_unannotated`` lists the 2,419 drivers by name, and none of them has
a load:

.. list-table::
   :header-rows: 1

   * - Drivers
     - Count
     - Why there is no network
   * - ``u_partN/clkload*/X`` and ``/Y``
     - 2,408 (602 a copy)
     - CTS dummy loads, output left open
   * - ``clkload0`` to ``clkload6``, output ``Y``
     - 7
     - CTS dummy loads of the top, output left open
   * - ``paddr[0]``, ``paddr[1]``, ``penable``
     - 3
     - input ports that no cell reads (``top_apb`` starts a transfer on
       ``psel`` alone)
   * - ``clkbuf_1_0__f_clk_s_north/X``
     - 1
     - the buffer's net ``clknet_1_0__leaf_clk_s_north`` has no load

A driver without a load has no routed wire, so no SPEF holds a network for
it. Sign-off passes on each level because its own check leaves out nets
with fewer than two pins. The old flat check took OpenSTA's raw count.

The reading order does matter. A ``read_spef`` without ``-path`` replaces
the network of every top net it names, while ``read_spef -path u_partN``
adds the partition side of a boundary net to the network the top net
already holds. Read with the top first, ``cfg_clear[0]`` carries the wire of
both levels (0.02951 pF). Read with the partitions first, the top SPEF
wipes the partition side of every boundary net, and OpenSTA finds 1,914
partially unannotated drivers.

Fix
---

``scripts/flat_timing.tcl`` keeps the top SPEF first and states why. It
reads the names from the annotation report, exempts a driver only when no
leaf pin or output port loads it, and prints the exempt drivers by name
class::

  unannotated drivers: 2419, partially unannotated drivers: 0
  Drivers without a load, exempt
     count  kind                     name class
         1  input port without load  penable  (penable)
         2  input port without load  paddr[*]  (paddr[0], paddr[1])
         1  net without load         clkbuf_*_*__f_clk_s_north/X  (clkbuf_1_0__f_clk_s_north/X)
         7  output not connected     clkload*/Y
       768  output not connected     u_part*/clkload*/X
      1640  output not connected     u_part*/clkload*/Y
  parasitics annotated on every driver with a load, 2419 drivers without a load exempt

Any other unannotated driver, any partially unannotated driver, or a report
that can't be read still stops the session. A partition SPEF with one
internal and one boundary ``*D_NET`` removed fails as it should::

  no parasitics: u_part0/g_channel[1].u_channel/u_search/_1825_/Y
  loads without parasitics: u_config/cfg_clear[0]$_DFF_PN0_/Q
  ERROR 4 drivers with loads have no parasitics, 4 drivers have loads without parasitics

So does a top SPEF without ``cfg_clear[0]``
(``ERROR 0 drivers with loads have no parasitics, 1 drivers have loads
without parasitics``).

Results
-------

All four sessions load cleanly and give a result. The flat timing fails:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ns)
     - Hold (ns)
     - Skew clk_s / clk_h / clk_q / pclk (ns)
     - Insertion clk_s / clk_h / clk_q (ns)
     - clk_s to divided clocks (ns)
   * - slow ``func``
     - -0.970
     - -0.119
     - 0.829 / 0.278 / 0.229 / 0.012
     - 4.166 / 3.717 / 3.957
     - 0.565
   * - fast ``func``
     - +1.242
     - -0.027
     - 0.319 / 0.104 / 0.113 / 0.009
     - 1.824 / 1.628 / 1.736
     - 0.244
   * - slow ``shift``
     - +9.302
     - -2.436
     - not reported
     - not reported
     - not reported
   * - fast ``shift``
     - +15.229
     - -1.150
     - not reported
     - not reported
     - not reported

The limits are 0.6 ns for the skew within a clock, 5.1 ns for insertion and
0.5 ns between ``clk_s`` and the divided clocks. The worst pairs at the slow
corner are::

  clk_s   clk_h    26660   -0.468  hold      u_part2/g_channel[3].u_channel/buffer_valid$_DFF_PN0_/Q -> u_part2/g_private.g_divider[3].u_divider/work_amplitude_bin[0]$_DFFE_PN0P_/SCD
  clk_h   clk_s    61232   -0.526  hold      u_part0/u_results/res_energy[121]$_DFFE_PN0P_/Q -> u_cluster/g_unit[1].u_capture/energies[2]$_DFF_PN0_/D
  clk_s   clk_q      568   -0.565  removal   u_reset_sync/stage2$_DFF_PN0_/Q -> u_fcmd/clear[6]$_DFF_PN0_/RESET_B
  clk_q   clk_s     2181    0.536  setup     u_fcmd/capture1[3]$_DFF_PN0_/Q -> u_phase/hold_count[1]$_DFFE_PN0P_/D

The ``clk_s`` skew at the slow corner runs from
``u_part0/.../past_sample[47]`` (3.138 ns) to ``u_adc_if/hi_local[25]``
(3.967 ns). The worst ``func`` setup path in ``clk_s`` is
``u_config/command_address[2]`` to ``u_config/frac_bypass[8]`` (-0.909 ns,
127 endpoints failing).

With T5's own constraints
-------------------------

The sessions were run again from a worktree at 2894ff0, whose SDC has T5's
29 chains, with this script (``build/flat/t5_p8_sdc29``):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ns)
     - Hold (ns)
     - Skew within clk_s (ns)
     - clk_s to divided clocks (ns)
   * - slow ``func``
     - -0.909
     - -0.119
     - 0.829 FAIL
     - 0.565 FAIL
   * - fast ``func``
     - +1.292
     - -0.027
     - 0.319
     - 0.244
   * - slow ``shift``
     - +9.302
     - -2.436
     - not reported
     - not reported
   * - fast ``shift``
     - passes
     - -1.150
     - not reported
     - not reported

The ``func`` setup miss is the top's own ``u_config`` path that sign-off
also reports. The ``func`` hold misses are ``scan_in[24]`` into a scan data
pin, and the ``shift`` hold misses run from ``u_apb/hold_*`` (``pclk``) to
``D`` pins of ``u_config/command_*`` (``clk_s``). That worktree's shift SDC
has no hold exception between the two clocks, and sign-off of the top ECO
found the same paths, so the exception came back with its reason (see
``sdc/bittern_top_shift.sdc``). The skew within ``clk_s`` fails because the
partitions' registers arrive early: the top's branches were balanced to a
partition tree of 2.557 ns, while the routed partition's tree is about
2.1 ns. The top run after T5 balances to 2.10 ns.

Caveats
-------

The SDC in the working tree is written for 31 scan chains (chain 30 on
``pclk``), while T5 has 29. ``scan_in[29]``, ``scan_in[30]`` and their
outputs are not found, and T5's ``pclk`` chain 28 is timed on ``clk_s``.
That causes the worst ``func`` setup path (``scan_in[28]`` to
``u_apb/hold_address[6]`` SCD, -0.970 ns) and the ``shift`` hold path
``u_apb/prdata[22]`` to ``scan_out[28]``. The other worst ``shift`` hold
paths run from ``u_apb/hold_*`` to the ``D`` pins of ``u_config/command_*``,
which OpenSTA times although ``scan_en`` holds those flops on their scan
input. The sessions must be run again with a matching netlist and SDC.

Both corner SPEF files come from one extraction with only the capacitance
unit changed (1.12 pF slow, 0.88 pF fast), so wire resistance does not vary
with the corner. The typical corner was not run. One early slow ``func``
session stopped at ``set_propagated_clock [all_clocks]`` with ``wrong #
args``. The same inputs ran cleanly in two later slow ``func`` sessions, and
the cause was not found.
