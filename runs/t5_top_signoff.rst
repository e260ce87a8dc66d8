T5: the top routed to GDS and its whole sign-off run
=====================================================

Level ``bittern_top``, flow files of 6096d5a on the tree of run T5 (record
``t5_top_cts.rst``), RTL of 6244326. Detailed routing with 6 threads in
``build/flow_top``, then ``make top-final PART_GDS_VARIANT=base`` with the
partition's layout of run P8 merged in, and ``signoff run
signoff/bittern_top.toml -D part_variant=base -j 4`` (sign-off 1.6d), with the
partition views written from P8's sign-off parasitics, one corner a session.

Route
-----

Detailed routing reached 0 violations, and five antenna rounds added 3, 2, 2
and 2 diodes, each followed by a route to 0 violations. Routing with the
antenna rounds took about 110 minutes, the final stage and GDS 5 minutes.

Sign-off
--------

Passing: lock, design, antenna, equivalence, crossings, grid, placement,
bench, parasitics, corners, routing, coverage, constrained, SDC. The rows of
``signoff/pending`` for those checks were taken out.

Failing, each with the tool's line:

* size::

    fail cells: 42741 cells (at most 42000), buffers and ties aside; 28000 planned

* structure, three unread APB inputs (``paddr[1:0]``, ``penable``), now
  listed under ``[[allow]]`` with their reasons.
* macros: the partition LEF of P8 differs from the P7 LEF that the top was
  placed and routed with. The bloated obstructions reach 1,164.6 um across
  the partition instead of 1,160.8 um.
* slack, func at the slow corner::

    fail recovery/func/slow_1p08V_125C: -0.47633 ns, u_reset_sync/stage2$_DFF_PN0_/Q to u_config/pair_allowed[10]$_DFF_PN0_/RESET_B; 77 of 7286 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.90891 ns, u_config/command_address[2]$_DFFE_PN0P_/Q to u_config/frac_bypass[8]$_DFFE_PN1P_/D; 127 of 16943 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.45126 ns, u_part2/scan_out[5] to scan_out[17]; 4 of 208 endpoints miss

  The recovery path runs through ``hold16271``, a ``sg13g2_dlygate4sd3_1``
  of 1.33 ns that the repair at global route put into the reset tree. The
  setup paths have ``sg13g2_nor2_1`` cells driving 125 fF of routed wire
  (1.63 ns) in ``u_config``.
* slack, shift::

    fail recovery/shift/slow_1p08V_125C: -19.886 ns, rst_n to u_apb/request$_DFFE_PN0P_/RESET_B; 3 of 7286 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.5032 ns, adc_data[243] to u_adc_if/g_channel[17].u_channel/sample[5]$_DFF_PN0_/D; 448 of 16937 endpoints miss

  The recovery miss came from the shift SDC's 6 ns bound on every path from
  ``clk_s`` to ``pclk``, which also caught ``rst_n``. The hold miss is at the
  ADC inputs, which have no minimum delay in shift (1.0 ns in func), so the
  flow, which repairs hold with the func budgets, left them short.
* electrical::

    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_config/gain_hold[5]$_DFFE_PN0P_/Q 654.6 fF (at most 600)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[28], scan_out[24], scan_out[25], scan_out[26], scan_out[27] and 1 more

* clocks, one register pin at the typical corner::

    fail slew/func/typ_1p20V_25C: 152.29 ps (at most 150), u_fcmd/capture1[2]$_DFF_PN0_/CLK; 1 of 8049 pins over

* exceptions: this run read ``sdc/bittern_top_shift.sdc`` after it had been
  edited in the middle of the run, and the edited crossing bounds matched no
  path. They were taken out (2894ff0).

Fixes that followed
-------------------

* The shift SDC has no crossing bounds. With every scan flop on its scan
  input the only paths between the clocks are the resets from their ports,
  and ``rst_n`` into ``u_apb/request`` then reads +18.4 ns setup and
  +0.219 ns hold on the T5 tree.
* The flow SDC repairs hold for the ADC inputs with no minimum delay.
* ``flow/common/reset_holds.tcl`` takes hold cells whose loads are all reset
  pins out after the repair at global route as well as after the tree.
* ``make top-eco`` on sign-off's parasitics with ``ECO_RESET_HOLDS=1``
  removed 31 such cells, buffered nine ports and repaired slew, capacitance
  and timing; 1,588 cells changed and 2,849 nets were routed again, with
  five antenna rounds. Sign-off of that variant (``--only
  parasitics,slack,electrical,clocks``, run ``t5eco_timing``) passes the
  electrical rules and clocks, and the ``u_config`` setup misses are gone.
  Recovery is at -0.171 ns on 8 endpoints. That run read the constraints
  for 31 scan chains, which T5 does not have, so its misses on
  ``scan_in[28]`` and ``scan_out[28]`` come from the constraints, and its
  shift hold misses from ``pclk`` into ``clk_s`` ``D`` pins led to the hold
  exception coming back in the shift SDC.
* The scan flush of this routed top (``scripts/check_scan.sh top --stage
  6_final --part-variant base``, 953 s) shifted every chain, but the four
  ``clk_s`` chains of the top hold 1,989 and 1,990 flops against 1,500::

    scan_chains: bittern_top chain 24 has 1989 flops, over 1500

  The top therefore has six ``clk_s`` chains from ca724f1.

Not run
-------

LVS, DRC, power, IR, gate-level simulation, the RTL check, levels and record
had not finished when this record was written. The strict antenna deck of
the closing notes was not run on the top's GDS, and sign-off could not check
antennas at the partition inputs, whose LEF has no gate area.
