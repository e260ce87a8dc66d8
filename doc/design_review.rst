Design review
=============

The plan was checked in separate review passes, each given only the
requirements and the plan. They worked concrete cases through it (areas and pin
counts against the floorplan, timing budgets across levels and corners, the
clock and power plans, the design's own hazards) and reported only faults they
could show with a failing case. The plan was fixed for each finding (R1 to
R11), and the fixed plan was reviewed again in the same way (S1 to S5). The
changes made during implementation (the larger partition, the south clock pin,
the release rule, the alignment stamps and the early result capture) were
reviewed once more in the same way (V1 to V6).

The last column names the run that covers each case. Its results are kept in
``runs/`` and in :doc:`verification`, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the ADC port registers inside the partitions, the partition's own
       clock latency (1.6 to 2.1 ns from a north pin) falls inside the ADC
       budget. ``adc_gain`` misses setup by 0.5 to 1.0 ns at the top while
       each level passes alone.
     - High
     - The ADC interface moved to a south strip of the top on the top's own
       tree.
     - Top-level sign-off timing of ``adc_data`` and ``adc_gain`` in ``func``
       at every corner, counted from the ``clk_s`` pin, with ``adc_gain`` the
       miss of row S1 (the mended design's top sign-off is still to run;
       release 1.0's run S4 timed them from the mean clock arrival), and the
       ADC risk report (``make risks``)
   * - R2
     - With the divided-clock gates in the top, ``clk_s`` and ``clk_h`` shared
       nothing below them. The 5% derates on 1.7 to 3.5 ns of unshared path
       add 0.17 to 0.35 ns of skew to the 0.5 ns of planned mismatch.
     - Medium
     - Each partition makes ``clk_h`` with leaf gates on its own ``clk_s``
       tree, enabled from ``xing_phase``. The budget is 0.12 ns derate,
       0.3 ns mismatch and 0.08 ns reserve.
     - Inter-clock skew report at the exchanging registers, flat, both
       corners (``scripts/flat_timing.sh``; run S4, step 21: 0.441 ns slow,
       0.233 ns fast, ``clk_h`` to ``clk_s`` 0.427 ns slow)
   * - R3
     - Sixteen parallel cluster time units need 53,000 to 64,000 cells against
       14,000 for the whole top.
     - High
     - Four time units on ``clk_s`` compute four clusters each a crossing,
       with 8-bit weights. The band is sized from the top's synthesis at 60%
       at most.
     - First-synthesis cell counts of each top unit, and the top's placed
       utilization
   * - R4
     - One alignment register a channel is held 9 to 20 cycles by an event
       waiting for its SRAM slot, while the channel's next event can come
       8 cycles later, so one of them is lost.
     - High
     - An in-order queue, ``QUEUE_DEPTH`` = 6 entries, each with its own add,
       wrap and tap update.
     - Workload run, a pulse every 8 samples on every channel
   * - R5
     - Before alignment an ``fcmd`` capture on ``clk_q`` can land while the
       command changes, and a reset that restarts the phase a fixed time
       after its capture leaves the phase as unknown as before.
     - High
     - Two capture stages that must agree, and a reset that lengthens one
       crossing by ``PHASE_ADJUST`` cycles, set from ``trig_phase``.
     - ``fast_reset`` run
   * - R6
     - A reset that cleared the sample windows made the window difference
       jump by the pedestal (500 against a threshold of 300), so all 32
       channels fired and formed false clusters.
     - Medium
     - The fast-command reset keeps windows and baselines. After ``rst_n`` a
       channel triggers only once its windows are full and its baseline is
       loaded.
     - ``reset_rst`` run (non-zero pedestal, no false clusters) and
       ``fast_reset`` run
   * - R7
     - With ``DIVIDERS`` = 4 and round-robin sharing, a pulse on one channel of
       a pair was dropped whenever its partner fired first, which is the usual
       case for neighbouring hits.
     - Medium
     - A one-entry result buffer a channel and fixed alternating divider
       slots. A pulse is dropped only while the channel's own previous result
       waits.
     - ``pairs4`` run of the ``+define+BITTERN_DIVIDERS_4`` build
       (``BENCH_DIVIDERS=4 tb/run_bench.sh``), simultaneous pulses on both
       channels of every pair. The ``release4`` run of the same build shows
       that the shared slots need a release latency of 53 cycles, the least
       at which the odd channel's event is released in n_rel at every phase
       of the slot counter.
   * - R8
     - With the crossing taken as A < 0 <= B, A = -300 and B = 0 give a
       fraction of 256, which wraps to 0 in 8 bits (a 6 ns error).
     - Medium
     - A is the last CFD sample at most 0 and B the first above 0, so the
       fraction is always 0 to 255.
     - Edge-case run (A = 0 and B = 1) and the random run
   * - R9
     - A seed at time 1,020 and a neighbour at 1,030 fall into two crossings.
       The cluster loses the neighbour's energy and a false second seed
       appears.
     - Medium
     - No change to the cluster logic. ``PHASE_ADJUST`` and the residual
       offsets centre the arrival in the crossing, and the specification
       states the outcome at the boundary.
     - Edge-case run (neighbours across a crossing boundary)
   * - R10
     - A 13-bit energy saturated at 8,191 sends the same energy for 10,000 and
       190,000 counts, hiding the low-gain range.
     - Medium
     - A 3-bit exponent and a 10-bit mantissa in the record. Ranking uses the
       full sums.
     - Edge-case run (energy code and order)
   * - R11
     - Rescaling low-gain samples before subtracting the pedestal multiplied
       the pedestal by 8. A low-gain sample of 2,750 on a 1,000-count
       pedestal gave 21,000 instead of 14,000.
     - Medium
     - The pedestal of the sample's own gain is subtracted before the rescale.
     - Gain run
   * - S1
     - ``adc_gain`` leaves 6.0 - 3.9 - 0.18 = 1.92 ns for latency, flop and
       output buffer, so the strip is at most about 1.3 ns and the flat
       0.6 ns skew caps every ``clk_s`` flop at 1.9 ns. From a north pin a
       partition's clock climbs about 1.6 mm, runs 0.4 to 1.4 mm sideways
       and comes back 1.5 mm, which does not fit.
     - High
     - The partition's ``clk_s`` pin is on its south edge, and latency windows
       are derived for each level (:doc:`plan`). With the budgets counted from
       the ``clk_s`` pin, the skew limit keeps the gain registers about 4 ns
       after the pin at the slow corner, so ``adc_gain`` misses its budget,
       which stands in ``signoff/pending``.
     - The top's whole sign-off run of the mended design (run S16, step 20):
       ``adc_gain`` -2.73 ns at the slow corner, the listed miss; ``adc_data``
       met. ``make risks`` on S16's build breaks both down (+0.838 ns setup
       and +0.526 ns hold at the slow corner for ``adc_data``,
       ``runs/risk_adc_s16.txt``). The partition placement shows the pin
       side.
   * - S2
     - Cluster sums reach about 393,000 counts in 19 bits, but a 3-bit
       exponent with a 10-bit mantissa stops at 130,944. A seed of 100,000
       with neighbours of 90,000 (280,000) cannot be coded.
     - High
     - The energy is coded in units of four counts. The largest, 98,303,
       needs exponent 7.
     - Edge-case run with a cluster of about 280,000 counts
   * - S3
     - A fast-command reset could move the phase several times or not at
       all, because captures land while ``fcmd`` changes and
       ``PHASE_ADJUST`` stays set for a later reset.
     - High
     - The decoder acts once a command and re-arms only after both stages
       capture idle. ``PHASE_ADJUST`` is cleared when applied. A command lasts
       at least three crossings.
     - ``fast_reset`` run
   * - S4
     - Holding the phase counter in a phase that enables ``clk_h`` would give
       ``clk_h`` edges closer than 12 ns.
     - High
     - The counter is held only in phase 0, which enables neither divided
       clock.
     - Bench check that ``clk_q`` edges (seen on ``trig_phase``) are never
       closer than 24 ns, and ``scripts/check_clock_spacing.sh``, which probes
       all 52 ``clk_h`` gates and the ``clk_q`` gate through fast-command
       resets with ``PHASE_ADJUST`` 0 to 3
   * - S5
     - ``presetn`` during an APB write could write a mix of old and cleared
       bits into a register.
     - Medium
     - Address, data, direction and the request are held in ``pclk``
       registers that ``presetn`` does not clear, and no new access starts
       until the request and the acknowledge are both low. The interrupted
       write always completes whole (see V3).
     - ``reset_apb`` run
   * - V1
     - The latency windows were derived for the 850 x 1,540 um partition.
       On the 1,120 x 2,041 um partition the north-west corner of the logic
       corridor is about 4.4 mm of clock route from the port (about 1.8 ns),
       and the band ends about 4.6 mm (1.9 ns). The flat 0.6 ns skew then puts
       every ``clk_s`` register at 1.27 ns or more, while ``adc_gain`` caps the
       strip at 1.3 ns.
     - High
     - Derived again (9dfaf73, :doc:`plan`). Port budgets count from the
       mean register arrival, so the strip's absolute latency no longer
       binds. The windows now count from the partitions' measured arrivals
       (2.41 to 2.64 ns from their pin, run P6): the top's own registers
       must lie 2.0 to 3.0 ns after the partition pins. The top's tree is
       built to them (runs C3, T5), with the ``clk_q`` gate on the band's
       tree (T5). The tree stage balanced the top's branches on placement
       estimates, and the south strip's registers came out 0.4 ns after
       the rest at the slow corner (skew within ``clk_s`` 0.680 ns flat on
       T8 ``eco4``); the fifth ECO round took one chain buffer out, and the
       skew is 0.563 ns (``runs/t8_eco_rounds.rst``). Flat on T8 ``eco5``
       and P10 the skew between ``clk_s`` and ``clk_h`` inside ``u_part1``
       was 0.529 ns slow against 0.5 ns, set by the late branches of four of
       the partition's ``clk_h`` gates. The partition's second ECO took five
       balance buffers out in front of them (run P11,
       ``runs/p11_part_skew_eco.rst``), and the worst skew between ``clk_s``
       and a divided clock was 0.442 ns slow and 0.295 ns fast. In run S3
       the ``clk_q`` tree's root lay 1.0 mm from its gate and the partitions'
       branch came out 0.1 ns later, and the skew read 0.767 ns; the top's
       fifth ECO round now puts two buffers after the ``clk_q`` gate and
       takes one chain buffer out of the partitions' branch, and it is
       0.441 ns slow and 0.233 ns fast (run S4,
       ``runs/s4_resume_signoff.rst``).
     - ``scripts/flat_timing.sh`` (inter-clock skew report) on T8 ``eco5``
       with P11 and in ``make signoff`` (run S4, step 21), ``FLAT TIMING
       PASS``
   * - V2
     - The plan's area table and its rule for the height did not match the
       core the flow built, so the utilization target had no single value.
     - Medium
     - The plan now states the outline script's rule and the measured 54.1%
       of run P5.
     - ``scripts/check_floorplan.py`` (52% within 3 points)
   * - V3
     - After ``presetn`` the slave waits until the old acknowledge has been
       low for eight ``pclk`` cycles. An access whose acknowledge comes later
       than that could be taken for a new one. A short ``rst_n`` pulse under a
       raised request can also complete the access in the ``clk_s`` domain
       while ``pclk`` ends it with PSLVERR.
     - Medium
     - Fixed in the APB slave alone. The request is cleared by ``rst_n``
       instead of ``presetn``, so a raised request always runs to its
       acknowledge and a reset withdraws it together with the ``clk_s``
       side. A new access starts only when the request and the acknowledge
       are both low, and the eight-cycle wait is gone.
     - ``reset_apb`` run: a one-cycle ``rst_n`` under a raised write at three
       ``pclk`` phases, and ``presetn`` during a ``TBL_DATA`` write followed
       by an access in the first ``pclk`` cycle. From 0874a06 the run also
       takes ``clk_s`` to 100 ns from the first access that ``presetn`` cuts,
       so that access is acknowledged after the next one would start, and it
       catches the mutant that drops the wait for the old request.
   * - V4
     - With ``DIVIDERS`` = 4 and a release latency of 53, a frame can leave
       483 ns after its sample reached the port, over the 480 ns of 20
       crossings once the port delays are counted.
     - Low
     - None. ``DIVIDERS`` stays 8, whose worst case is 19 crossings.
     - ``pairs4`` and ``release4`` runs (function only)
   * - V5
     - A two-period multicycle path on the early result capture needs its
       hold counterpart, or every result bit would need 6 ns of minimum
       delay.
     - Low
     - The SDC sets the hold counterpart (``-hold -end 1``) with the setup
       line, and the skew section names the ``clk_s`` capture registers.
     - ``scripts/check_clock_spacing.sh`` (results change only at the end of
       phase 3) and top-level hold timing
   * - V6
     - The cycle in which ``PHASE_ADJUST`` is taken and cleared was not
       stated, so a write near a reset had two allowed outcomes.
     - Low
     - The specification now states that the value held in the first cycle
       after the acting edge is applied and cleared at the end of that cycle.
     - ``fast_reset`` run (a write in that exact cycle is not tested)

Findings on the implementation
------------------------------

A reading of the repository at 18770d5, after runs S3 and S4, gave five
findings on how the block was closed (F1 to F5). Each is answered by a run or
a record.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Case
     - Finding
     - Severity
     - Answer
     - Covered by
   * - F1
     - The top's third ECO round stops its setup repair with ``RSZ-0074`` on
       ``u_config/_2078_`` and falls back to resizing, and the path from
       ``u_part3/cfg_tbl_ack`` reaches sign-off through an ``sg13g2_nor3_2``
       driving 0.168 pF at 1.64 ns of slew, closed only by a clock delay.
     - Medium
     - Cause found: in the routed ECO the resizer has no parasitics source
       for buffer trees in rounds 1 and 2 (``RSZ-0075`` on every rebuffer)
       and no global routes in round 3. Loaded guides, a new global route and
       Steiner trees were tried and none gave a usable repair, so the
       fallback and the clock delay stay.
     - Record E1 (``runs/e1_eco_buffer_trees.rst``); run S9, steps 12 and
       20 (the same fallback; the top passed)
   * - F2
     - Closure rests on hand fixes named by instance (clock delays, chain and
       balance buffers taken out, buffers after the ``clk_q`` gate), whose
       causes were not written down.
     - Medium
     - The cause of each, the report that showed it and the stage where it
       arises are in :doc:`plan`, "Hand fixes in the ECO rounds". Moving them
       into their stages is later work.
     - :doc:`plan`; run S9, steps 20 and 21, in which two of the fixes
       were changed and one added after its first pass missed
   * - F3
     - Each top round read +0.02 to +0.10 ns of setup on the flow's
       extraction after its repair, and sign-off's extraction of the same
       database read -0.05 to -0.58 ns, which is why there are five rounds.
     - Medium
     - At the fifth round of S4 the flow's extraction and sign-off's are the
       same extraction, except that sign-off scales capacitance by 1.12 at
       the slow corner (0.88 at the fast). That costs 0.02 ns on the
       ``adc_data`` paths and 0.20 to 0.29 ns on the long ``u_rank`` and
       ``u_config`` paths. The round's closing report, however, never reads
       its extraction: ``extract_parasitics`` leaves the timer on the SPEF
       read at the start of the session, the previous round's, on which the
       nets that the session made or changed read as free. Its +0.08 ns
       equals that SPEF's figure; sign-off read +0.1095 ns. Reading the
       flow's extraction back, scaled as sign-off scales it, would give each
       round a true closing figure; that change is later work.
     - ``scripts/eco_correlation.tcl``,
       ``runs/eco5_correlation_excerpt.txt`` (run S4's fifth round)
   * - F4
     - Two wordings: the review record spoke of reviewers, and a run record
       quoted a command that names a folder outside the repository.
     - Low
     - The review record says what was done; the run records describe such
       folders instead of naming them.
     - This page; ``runs/s2_clean_signoff.rst``
   * - F5
     - The time of ``make signoff`` on this machine, and that it resumes from
       its stamps, were not in the README.
     - Low
     - The README gives the run time (3 h 31 min from step 01 on S9's
       machine, 7 h 46 min on S3's) and the resume rule; the step times of
       the one-commit run S9 are in its record.
     - README, ``make signoff``; run S9 (``runs/s9_one_commit_signoff.rst``)
