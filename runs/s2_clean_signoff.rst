S2 make signoff from a clean checkout, again
============================================

Run S1 (``s1_clean_signoff.rst``) reached step 11 of 27 before a session's
end stopped it, and the machine that held its clone and stamps was then
replaced, so none of its steps could be kept. Run S2 is ``make signoff`` from
step 01 in a fresh clone of 50fd055 with an empty ``build`` folder, at 8 flow
threads and ``signoff run -j 8``, started at 14:13 on 2026-12-22.

The whole run takes about nine hours (S1's steps: partition flow 1 h 41 min,
the partition's ECO 20 min, the top's flow 1 h 50 min, each top ECO round
with its parasitics about 35 min, the partition's whole run 1 h 43 min beside
the top's rounds, the top's whole run about 50 min). It therefore spans more
than one working session and goes on from its stamps, which holds only while
the machine and its cache folder are kept.

=========================  ======  ================================================
Step                       Ended   Result
=========================  ======  ================================================
01 partition flow          --      running at landing
=========================  ======  ================================================

Steps are recorded here as they end.
