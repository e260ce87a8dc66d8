Releases
========

After release 1.0
-----------------

Release 1.0 is superseded by five mends, and the mended design is not
signed off, so there is no release after it. The faults of release 1.0, each
with the bench run or check that fails on it:

* The APB slave raised its request while its bus logic was held in reset,
  during ``presetn`` and up to the second ``pclk`` edge after it. An access
  whose setup phase began at the first ``pclk`` edge after ``presetn`` rose
  was made twice (a ``TBL_DATA`` write to two entries, ``TBL_ADDR`` stepped
  by two), and a write held on the bus through ``presetn`` was made once
  for every handshake, without a response. No access starts now until the
  bus logic has left reset (specification, APB during ``presetn``). Run
  ``apb_presetn``.

* A channel whose baseline fell more than ``THRESHOLD``/4 behind its input
  level (a lasting step, the end of an undershoot, a level that moved during
  arming) never triggered again. The baseline now takes a forced load after
  64 samples in a row with D over ``THRESHOLD``, and a channel whose input
  settles at sample s can trigger again from s+83 (specification,
  Baseline). Runs ``baseline_step``, ``baseline_undershoot``,
  ``baseline_arming``, ``baseline_bound`` and the end of ``edges``.
* ``rst_n`` during a table write could change the SRAM's address, data or
  byte mask while its write was enabled and so write another entry. The
  table address, data and mask registers have no reset now, and no SRAM
  input mux has a reset-cleared select. Run ``table_reset`` with the SRAM
  watch.
* The ADC budgets counted from the mean clock arrival at the top's
  registers, which left the clock insertion delay outside the block's
  2.1 ns. They count from the ``clk_s`` pin now, as the specification's
  locked limits do (``against = "pin"``). ``adc_data`` meets its budget with
  hold delay in front of its sample registers. ``adc_gain`` misses by
  2.73 ns at the slow corner (``adc_gain[31]``; -1.01 ns typical, -0.08 ns
  fast; run S15), because the 0.6 ns skew limit within ``clk_s`` holds the
  gain registers near the partitions' clock arrival, 3.95 ns after the pin. That miss stands in
  ``signoff/pending`` and in the integration notes' known limitations, and
  it is neither met nor a budget for the chip to absorb.
* With ``DIVIDERS`` = 4 an odd channel's earliest event was released one
  cycle late at one phase of the slot counter. ``RELEASE_LATENCY`` is 53 in
  that build (run ``release4``); the delivered ``DIVIDERS`` = 8 build is
  unchanged by it.

The documents also state the APB slave's behaviour at the edges of ``rst_n``
and ``presetn`` and close twelve gaps of the specification.

Run S16 built every mend from step 01 in a fresh clone with an empty build
folder (``runs/s16_clean_signoff.rst``). ``make signoff TOP_SIGNOFF_BARS=``
ended with ``make signoff: every level and own check passed``: ``SIGNOFF
PASS bittern_part: 29 passed`` under the release bars, ``SIGNOFF OPEN
bittern_top: 29 passed; open: slack`` with the listed ``adc_gain`` miss as
the one open item, and the project's flat timing, IR sum, antenna, scan,
reset, fill, hand-off and known-risk checks passing. Its steps 01 to 20 ran
at 4fa95a6 and steps 21 to 30 at 60bc102, whose inputs of steps 01 to 20 are
the same, so its stamps hold 60bc102's inputs.
A release after 1.0
needs ``make signoff`` to pass every step at one commit, with the
``adc_gain`` miss as the only open item and the top judged with the plain
bars (``TOP_SIGNOFF_BARS=``), since the release bars allow nothing open.

Release 1.0
-----------

The notes below are those of release 1.0 and describe the block as S9 built
it, before the mends above.

Release 1.0 of Bittern-CFD is the block ``bittern_top`` with its four
``bittern_part`` partitions as built and judged by run S9, one ``make
signoff`` from step 01 in a fresh clone with an empty build folder
(``runs/s9_one_commit_signoff.rst``).

Version and commit
~~~~~~~~~~~~~~~~~~

* Version: 1.0, 2026-12-24.
* Signed-off inputs: commit 9c5f3c6. Run S9 ran in three passes in one
  clone; in the third, after the final figures were recorded in
  ``runs/signoff.csv`` (9c5f3c6) and the hand-off's view corner-order check
  was added (97020f2), steps 01 to 17 were kept by their hashes and steps 18
  to 29 ran again and passed. Every stamp of run S9 now holds the hashes of
  9c5f3c6's inputs, and the hand-off manifest names it with no tracked file
  changed.
* The release commit, which carries these notes, changes no file that a step
  of ``make signoff`` reads (only ``README.md``, ``doc/`` and ``runs/``
  records other than ``runs/signoff.csv``). In run S9's clone, ``make
  signoff`` at the release commit kept all 29 steps by their hashes and
  printed ``make signoff: every level and own check passed``
  (``runs/release_stamps_check.txt``); a clean checkout of the release
  commit is expected to reproduce the figures below from step 01 at the same
  thread counts (8 flow threads, ``signoff run -j 8``).
* Release 1.0 was first tagged on the build of S9's second pass (signed-off
  inputs 1a75f57, whose recorded figures were partly S8's); the tag ``v1.0``
  now names the last commit of the release on S9's third pass, which, like
  the release commit 91bd4c2, changes no input of a ``make signoff`` step.

Sign-off
~~~~~~~~

Both whole runs were ``signoff run --release`` (the release bars: nothing
may stand open), with the specification's locked limits compared and the
die-area goals judged:

* ``SIGNOFF PASS bittern_part: 30 passed; not applicable: frozen, rebuilt,
  levels, faults`` (S9 step 18).
* ``SIGNOFF PASS bittern_top: 31 passed; not applicable: frozen, rebuilt,
  faults`` (S9 step 20).

The project's own checks passed in the same run: flat timing of both levels
on their final netlists and sign-off parasitics, the sum of the levels'
static drops, scan flush of both routed netlists, reset X, fill lead, the
hand-off views with their views-against-flat and corner-order checks, the strict antenna check
of the top's GDS with the partitions merged, and the known-risk reports.
``signoff/pending`` is empty.

Main figures
~~~~~~~~~~~~

All from run S9 (stamps matching 9c5f3c6; the figures of the second and third passes are equal); the README's table of targets gives each with
its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top (block)
   * - Setup slack, func, slow corner (ns)
     - +0.120
     - +0.092
   * - Hold slack, fast corner (ns)
     - +0.046 (shift)
     - +0.060
   * - Power on the workload, typical corner (mW)
     - 135.8
     - 669.7 (partitions included)
   * - Static drop, worst rail
     - 0.1405%
     - 0.158% (sum of the levels 0.299%)
   * - Placed cells
     - 57,797
     - 53,923 (285,111 in the block)
   * - Die area (um2)
     - 2,365,606
     - 11,930,669 (4,818.72 x 2,475.90 um)
   * - Flat skew within ``clk_s``, slow corner (ns)
     -
     - 0.577 (limit 0.6)
   * - Flat skew from ``clk_s`` to the divided clocks, slow (ns)
     -
     - 0.438 (limit 0.5)
   * - Strict antenna check
     -
     - 0 items over 220, 10 listed at 200.0
   * - Mutants caught, ``all`` and ``control`` draws
     - 27 of 30, 15 of 20
     - 29 of 30, 16 of 20

Contents
~~~~~~~~

* ``rtl/``: the SystemVerilog of the block, frozen at ca724f1.
* ``sdc/``: constraints of both levels in the ``func`` and ``shift`` modes.
* ``flow/``, ``Makefile``: the flow settings, hooks and ECO rounds that
  ``make signoff`` runs.
* ``signoff/``, ``designs/``: the sign-off configurations with the
  specification's locked limits.
* ``tb/``, ``tests/``, ``model/``: the self-checking bench, the own checks'
  benches and the reference model with its vectors.
* ``scripts/``: the own checks, the hand-off and the records' generators.
* ``doc/``: specification, interface, plan, integration notes, scan,
  verification plan, design-review record and these notes.

The hand-off views (GDS, abstract LEF with antenna areas, Liberty of both
corners, netlists and SPEF of both levels, SDC of both modes, the flat skew
report, the views check and the scan description) are not committed: ``make
signoff`` writes them to ``build/handoff`` with a ``MANIFEST`` of checksums
(``doc/integration.rst``; S9's manifest header in
``runs/s9_one_commit_signoff.rst``).

Open items and listed misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No item is open in ``signoff/pending``. Listed, each with its record:

* Six closure fixes name instances or clock branches by hand
  (``doc/plan.rst``); a change to RTL, placement, the clock tree or routing
  needs each checked again.
* The ``fcmd`` capture registers' clock slew at the typical corner is
  147.81 ps against 150, a margin of 2.2 ps.
* Ten antenna items stand at a ratio of 200.0, within the allowance of 220.
* The Liberty views model ``func`` only, and their output hold is 40 to 66
  ps optimistic (``doc/integration.rst``, Known limitations).
* DRC ran the kit's main rule deck without its extra rules and without
  density.
* Surviving mutants: one of 30 and four of 20 at the top, three of 30 and
  five of 20 at the partition, each explained in ``doc/verification.rst``.
* The block holds 285,111 placed cells against the first estimate of
  82,000 (``doc/plan.rst``).
* The SRAMs are on no scan chain and their self-test ports are tied off.
