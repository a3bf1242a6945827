Release 1.1.1 at 1e8ac3b
========================

Release 1.1.1 keeps the RTL, constraints and layout scripts of release 1.1
and changes the testbench, the RAM models' fault windows and the hand-off
views. The bench is now right at any core period from 0.5 ns to 2.0 ns (run
record Testbench at other core clock periods), its reset clearing holds in
Verilator, the ECO's top hands over constraint files of its own, and every
layout hands over one SPEF, because sign-off extracts once with the kit's one
set of RC rules (run record Hand-off views of release 1.1.1, integration notes
section Extraction corners).

We cloned commit 1e8ac3b into an empty folder, with ``build`` a link to an
empty folder under ``/var/cache``, and ran::

   make signoff NUM_CORES=8 PNR_CPUS=7-14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release
   make views NUM_CORES=8 PNR_CPUS=7-14
   make worst_paths NUM_CORES=8 PNR_CPUS=7-14
   make eco_paths NUM_CORES=8 PNR_CPUS=7-14

``make signoff`` rebuilt both levels and the ECO from the RTL, ran
``signoff run --release`` on ``hpt_slice``, ``hpt_top`` and ``hpt_top_eco``,
then the own checks of both tops. It took 106 minutes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Signs off
     - Verdict
     - Setup at SS (ns)
     - Hold (ns)
     - Cell area (um2)
   * - ``hpt_slice``
     - releases 1.0.1, 1.1 and 1.1.1
     - SIGNOFF PASS, 29 passed
     - +0.0986
     - +0.0098
     - 1,837.2
   * - ``hpt_top``
     - release 1.0.1's top
     - SIGNOFF PASS, 30 passed
     - +0.1538
     - +0.0060
     - 3,469.5
   * - ``hpt_top_eco``
     - the top of releases 1.1 and 1.1.1
     - SIGNOFF PASS, 31 passed
     - +0.0634
     - +0.0059
     - 3,490.1

From the log::

   SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hpt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``signoff/pending`` is empty, the lock check passed at all three, and the
record check compared every figure with ``runs/signoff.csv`` and passed
(24 of 24 items at each). No bench figure moved at the design's 1.0 ns
(``bench_cycles`` 6,360, ``bench_bist_cycles`` 7,699,
``bench_harvest_random_cycles`` 1,708, ``bench_tail_to_aw_ns`` 32.1), so no
run wrote the file with ``--record``.

Layouts
-------

Every routed layout is release 1.1's. ``make layout_digest`` (added at commit
78fba7f, after the run, and run on its build) compares each DEF by its
SHA-256 and each GDS by a SHA-256 that takes the dates of the library and
structure headers as zero, against the digests of release 1.1's run
(``runs/layout_digests_1_1.txt``)::

   PASS layout_digest: slice_def sha256 75f2e3bcfc9961de8e1950bf99ecda5acbfafb9a895a1d0d1f45d96f8b097226
   PASS layout_digest: slice_gds sha256-undated af371fdaa5ac97810a29c745626454dcc8f6c97c3c1b7040cc1d0705143e2db9
   PASS layout_digest: top_def sha256 b7f1e843897afb7ac6fb6d910577798f3a4ad6c6ea9fe1f18bc4017d8ad5539a
   PASS layout_digest: top_gds sha256-undated d96334b566021ada9a27bf6316743d42d19ae3d2b47db411248d56b369926e49
   PASS layout_digest: eco_def sha256 28bb02f6e234f9103d14a680ba277619be89e694a3d5f4f2570a22f69c40609a
   PASS layout_digest: eco_gds sha256-undated 2ce1e1be06c0fd5099058ca945c85bdd03c5e81b53f2288a141fc2e603a1312c

The three DEF files are equal byte for byte. The GDS files are not: the
stream-out writes the time of the run into every library and structure
header, and those bytes alone differ (1,384 bytes in the slice's GDS, all in
the day, hour, minute and second words of those headers). The digest's bad case
fails on one point moved by one database unit and on a cut file, and passes
on a copy with new dates alone (``make layout_digest_bad``).

Testbench and mutants
---------------------

Sign-off's bench check ran the twelve runs in Verilator at 1.0 ns at all
three configurations, and gatesim ran them on the synthesized and routed
netlists. The mutant check of the release run gave the sign-off draws, and
``signoff run CONFIG --only mutants --seed 2`` at the same commit the second
draws:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off draw
     - Second draw
     - Survivors
   * - ``hpt_slice``
     - 29 of 30, 19 of 20
     - 29 of 30, 17 of 20
     - 24, 93; second 8, 99, 104, 105
   * - ``hpt_top``
     - 29 of 30, 19 of 20
     - 27 of 30, 17 of 20
     - 19, 93; second 15, 16, 18, 90, 98, 108
   * - ``hpt_top_eco``
     - 29 of 30, 19 of 20
     - 27 of 30, 17 of 20
     - 19, 93; second 15, 16, 18, 90, 98, 108

Every count equals release 1.1's, and every survivor has its row in the
review table's Mutants section.

At the same commit, sign-off's design and bench checks passed 12 of 12 runs
in Verilator at 0.8 ns and 0.909 ns for both tops, each from a copy of the
design file with the clock's ``period_ns`` changed and a copy of the
configuration that names it, in a scratch build. The bist run at 0.909 ns
failed with a wrong mask (``+bist_expect=34b48:4b4b4:00010``, in the
simulator of ``make bench``) and on mutant 103 of the top's sign-off draw,
the read enable of way RAM 1 in slice 2, run from this release run's mutant
bench with ``+period_ns=0.909``, and passed with neither::

   BENCH FAIL t=11071.4ns bist: BIST_STATUS 34b4b shows fail bits 34b4a, expected 34b48 or, from the run before, 00000
   BENCH FAIL t=20159.4ns bist: BIST_STATUS 4b0b5 shows fail bits 4b0b4, expected 4b4b4 or, from the run before, 34b4a

Own checks
----------

Every own check passed on both tops, each with its bad case:

* Flat timing with the four slices, release 1.0.1's top: worst setup
  +81.90 ps in func and bist at SS, worst hold +9.76 ps at FF in every mode,
  shift setup +4,740.87 ps. The ECO's top: +63.35 ps, +9.76 ps and
  +4,740.65 ps.
* Layout targets: slice utilization 53.59%, outline 63.99 x 89.64 um
  (1:1.4008), channels 4.824 um, SLVT 1.6% in the slice, 4.1% at the top and
  4.8% at the ECO's top, 20 chains with the longest 1,048 flops (ECO 1,050),
  the reserved M6 bands free.
* Scan shift through all 20 chains of both tops, the BIST log on all 18 RAMs
  of the RTL and the routed netlists (7,699 cycles), the four-state check on
  the RTL and the netlists, and the ECO's check that the slices are
  unchanged.

The flat timing report of this run still named the corners "slow, max RC"
and "fast, min RC". Both corners read the one extraction, so the report now
names them by their cells alone (commit 429530b, after the run).

Views
-----

``make views`` wrote the views of both releases in 19 minutes, with a
manifest of 57 files that names commit 1e8ac3b with a clean checkout. Each
layout hands over one SPEF (``hpt_slice/hpt_slice.spef``,
``hpt_top/hpt_top.spef`` and ``hpt_top_eco/hpt_top.spef``), which the
manifest lists for SS, TT and FF after checking that the run's three files
are one. The ECO's folder now holds its nine constraint files and their
check. Every constraint file of the slice, the top and the ECO agreed with
the checkout's constraints at every port within 0.00 ps, and every bad case
failed::

   PASS one_extraction: SS.spef, TT.spef, FF.spef of build/signoff/hpt_top_eco/parasitics are one file
   PASS handoff_sdc_hpt_top_eco_func_SS: worst and per-port slacks within 0.00 ps
   INFO handoff_sdc_across_hpt_top_eco_func_FF: the SS file read at FF moves the slack by 0.51 ps at axi_awaddr[32] hold
   FAIL handoff_sdc_hpt_top_eco_func_SS: slack differs by 5.00 ps at snoop0_valid setup, more than 0.01 ps
   FAIL one_extraction: build/handoff/one_extraction_bad/parasitics/TT.spef differs from SS.spef from line 36464 on

(The last two are the bad cases.)

Not run or not checked
----------------------

* Two earlier attempts at 1e8ac3b were stopped. The first had no locked
  limits beside the clone, so the lock check was not applicable, and we
  stopped it. The second gave SIGNOFF PASS for the slice, and then sign-off
  refused the top's folder, which held a report and three tracebacks that a
  sign-off process of the first attempt had kept writing to the same path.
  We repeated everything from a new empty build, which is the run above.
* Every timing, power and IR-drop figure that touches the 18 RAMs rests on
  their typical-only views with a 10% derate, and the deck samples windows.
* The benches were run in full at 0.5 and 2.0 ns only in the simulator of
  ``make bench`` (run record Testbench at other core clock periods), and
  sign-off's coverage, gatesim and mutant checks ran at 1.0 ns alone.
* ``make worst_paths`` and ``make eco_paths`` ran on this build and gave
  the paths of release 1.1 (ECO worst setup +63.4 ps through the outstanding
  count).
