S6 make signoff at one commit
=============================

Run S6 is ``make signoff`` from step 01 in a fresh clone of 4648e87 with an
empty ``build`` folder, at 8 flow threads and ``signoff run -j 8`` (the
defaults, as in S3 and S4), started at 08:49 on 2026-12-23. The
specification's folder is linked beside the clone, so that the command's
``lock`` check compares in the whole runs. It is the first run whose stamps
hold the content of each step's inputs, and the first with an
``sg13g2_antennanp`` beside each partition input and each top gate that a
partition drives (``flow/top/antenna_cells.tcl``, 884 and 1,187 diodes on
S4's tree-stage database) and with the strict antenna check as step 28.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 partition flow          running
=========================  ======  ================================================
