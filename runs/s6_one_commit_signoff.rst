S6 make signoff at one commit
=============================

Run S6 is ``make signoff`` from step 01 in a fresh clone of cc830ae with an
empty ``build`` folder, at 8 flow threads and ``signoff run -j 8`` (the
defaults, as in S3 and S4), started at 09:21 on 2026-12-23. The
specification's folder is linked beside the clone, so that the command's
``lock`` check compares in the whole runs. It is the first run whose stamps
hold the content of each step's inputs, the first with antenna diodes at macro
pins (``flow/common/edge_diodes.tcl``: an ``sg13g2_antennanp`` beside every
SRAM signal input in the partition, 620 on S4's tree-stage database, and
beside every partition signal input and every top gate on a partition output
at the top, 880 and 1,187), and the first with the strict antenna check as
step 28.

A first start at 4648e87 (08:49), with diodes at the top only, was stopped in
step 01 at 09:20, when the strict check of S4's top GDS
(``runs/antenna_s4_excerpt.txt``) found, besides three partition inputs, two
SRAM inputs inside every partition over 220 (253.8 to 256.6 and 219.0 to
221.5), which only a change to the partition's flow could mend.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 partition flow          10:54   ``Edge diodes: 620 at macro inputs``; routed
                                   with ``Number of violations = 0``; 1 h 33 min
02 partition parasitics    10:57   stamp written
03 partition ECO           11:23   ``worst slack max -0.25``, ``worst slack min
                                   0.24`` on sign-off's extraction before the
                                   repair (S3: +0.01, +0.23); ``182 cells
                                   changed, 260 nets to route again``; ``worst
                                   slack max 0.12`` after it
04 partition ECO           11:25   stamp written
parasitics
05 partition views         11:27   stamp written
17 partition second ECO    11:42   five balance buffers out after four
                                   ``clk_h`` gates, as in S3 and S4
06 top flow                running
18 partition whole run     running
=========================  ======  ================================================

The partition's GDS of step 17 passes the strict antenna deck on its own
(``ANTENNA PASS``, 0 items over 220, one gate at a ratio of 200.0 listed;
``runs/antenna_s6_part_excerpt.txt``), where S4's partition had two SRAM
inputs at 221.5 and 256.6. That check ran beside the run, outside
``make signoff``; step 28 checks the top's GDS with the partitions merged.
