P1: first placement of the partition
====================================

Level ``bittern_part``, flow through detailed placement (``3_place.odb``) on the
working RTL before commit cf246fc, constraints and flow of commit 147d729, 8
threads. The clocks are ideal and no timing repair runs at this stage, so the
slack below is that of the placed netlist after ``repair_design`` alone.

Result
------

The outline came from the synthesized area, not from the plan's estimate. The
core is 850.08 x 2,608.20 um, and the placed design has 48,666 cells, 881,969
um2 of cell area and 318,880 um2 of SRAM, 54.2% of the core. Every partition
check passed in the func, shift and flow modes: no unconstrained endpoint, no
SDC query that matches nothing, macros fixed in R0 inside the core, no cell in
a keep-out, every supply pin connected. The floorplan check passed all 29 of its
items. The channels lie west to east in order above their pins.

Setup at the slow corner failed by more than half a period::

    clk_s  WNS -3.619 ns  TNS -3192.8 ns  2,530 endpoints
    clk_h  WNS -3.766 ns  TNS  -377.7 ns    226 endpoints
    reset recovery WNS -1.517 ns
    hold   worst +0.02 ns

Cause
-----

The worst paths are not logic depth. They start at registers with a fanout of
hundreds to thousands (the registered fast-command clear, the CFD and pedestal
settings, the sample phase, and the partition's one reset register with 8,360
loads), and the flow buffers them with trees of ``sg13g2_buf_1`` at up to
1.2 ns a level::

    phase[0]$_DFF_PN0_/Q         0.30
    fanout4770/X (buf_1)         1.45   fanout 4, 0.29 pF
    fanout4767/X (buf_1)         2.50
    ...
    res_drop[1]$_DFF_PN0_/D      8.93   slack -3.62

The results path also launches from the alignment queue on ``clk_s`` and is
captured by the ``clk_h`` result register 6 ns later through the queue's due
and select logic.

Fix
---

Give each channel its own registered copies of the clear, the settings, the
phase and the reset, register the queue's release one cycle ahead, and add a
timing repair at the placement stage. Run P2 measures the result.

Not checked: the top, clock tree, routing, and the ``--early`` sign-off run
(run afterwards on the same database: lock, sdc, constrained and exceptions
pass once the partition's port budgets are stated).
