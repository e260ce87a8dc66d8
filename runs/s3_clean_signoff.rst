S3 make signoff from a clean checkout, a third time
===================================================

Run S2 (``s2_clean_signoff.rst``) reached step 15 of 27 before a session's
end stopped it, and the machine that held its clone, build and stamps was then
replaced, so none of its steps could be kept. Run S3 is ``make signoff`` from
step 01 in a fresh clone of 2abd6b7 (which holds the ECO's fallback to
resizing only on ``RSZ-0074``) with an empty ``build`` folder, at 8 flow
threads and ``signoff run -j 8``, started at 18:04 on 2026-12-22. The
specification's folder is linked beside the clone, so that the command's
``lock`` check compares in the whole runs.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 partition flow          --      running
=========================  ======  ================================================

The later steps are recorded as they end.
