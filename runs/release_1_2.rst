Release 1.2 at d6d74aa
======================

Release 1.2 adds speed grade 8800, release 1.1's function with ``clk`` at
1.1 GHz, implemented again from synthesis in release 1.1's slice outline, top
die, placements and pins (run record Speed grade 8800: layout runs). The
1.0 GHz RTL, constraints and layout settings are release 1.1.1's.

Commit d6d74aa was cloned into an empty folder, with the lock's folder beside
it for the lock check and ``build`` a link to an empty folder under
``/var/cache``, and the release run was, in one shell, one command after the
other::

   make signoff NUM_CORES=8 PNR_CPUS=0-14 SYNTH_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release
   make views NUM_CORES=8 PNR_CPUS=0-14 SYNTH_THREADS=8
   make layout_digest

``make signoff`` rebuilt both 1.0 GHz levels and the ECO from the RTL, then
both levels of the grade (``make GRADE=8800 grade_layouts``), ran ``signoff
run --release`` on all five configurations, the own checks of both 1.0 GHz
tops and those of the grade (``make GRADE=8800 grade_own_checks``), and
printed every verdict. It exited 0 after 4,111 s (68.5 minutes); ``make
views`` took 837 s, and the whole run 82.7 minutes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, release bars
     - Setup at SS (ns)
     - Hold, worst corner (ns)
     - Cell area (um2)
   * - ``hpt_slice``
     - SIGNOFF PASS, 29 passed
     - +0.0986
     - +0.0098 (FF)
     - 1,837.2
   * - ``hpt_top``
     - SIGNOFF PASS, 30 passed
     - +0.1538
     - +0.0060 (FF)
     - 3,469.5
   * - ``hpt_top_eco``
     - SIGNOFF PASS, 31 passed
     - +0.0634
     - +0.0059 (FF)
     - 3,490.1
   * - ``hpt_slice_8800``
     - SIGNOFF PASS, 30 passed
     - +0.0359
     - +0.0020 (SS)
     - 1,837.3
   * - ``hpt_top_8800``
     - SIGNOFF PASS, 31 passed
     - +0.1130
     - +0.0095 (FF)
     - 3,506.9

From the log::

   SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hpt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS hpt_slice_8800: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top_8800: 31 passed; not applicable: antenna, rebuilt, faults
   hpt_slice: SIGNOFF PASS (release bars)
   hpt_top: SIGNOFF PASS (release bars)
   hpt_top_eco: SIGNOFF PASS (release bars)
   hpt_slice_8800: SIGNOFF PASS (release bars)
   hpt_top_8800: SIGNOFF PASS (release bars)

The grade's top run, each check with the time it had finished by, from the
log::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  frozen       4 of 4 items passed, 43 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  crossings    9 of 9 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  slack        66 of 66 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 124 s
   PASS  corners      14 of 14 items passed, 127 s
   PASS  lvs          7 of 7 items passed, 193 s
   PASS  routing      6 of 6 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  rtl          6 of 6 items passed, 271 s
   PASS  constrained  26 of 26 items passed, 287 s
   PASS  clocks       24 of 24 items passed, 287 s
   PASS  exceptions   3 of 3 items passed, 287 s
   PASS  sdc          30 of 30 items passed, 287 s
   PASS  macros       11 of 11 items passed, 324 s
   PASS  bench        16 of 16 items passed, 327 s
   PASS  coverage     3 of 3 items passed, 335 s
   PASS  power        4 of 4 items passed, 385 s
   PASS  ir           2 of 2 items passed, 480 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  mutants      2 of 2 items passed, 743 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS hpt_top_8800: 31 passed; not applicable: antenna, rebuilt, faults

``signoff/pending`` is empty, so the grade's runs took the release bars too.
The lock check passed at all five, and the record check compared every figure
with ``runs/signoff.csv`` and passed at each (24 items a run): the 1.0 GHz
figures equal release 1.1.1's, and the grade's equal those that its layout
runs recorded (at 9e6d4ff and 6d6b7ef), since the grade's layouts came out
byte for byte the same. No ``--record`` was given, so no figure moved. The
grade's mutant checks read 29 of 30 and 19 of 20 at the slice and 28 of 30
and 19 of 20 at the top; its power at TT is 53.79 mW a slice and 251.06 mW
for the top with its four slices, and its IR drop 0.558% and 1.925%.

Layouts
-------

``make layout_digest`` on the run's build passed every digest of release
1.1's run::

   PASS layout_digest: eco_def sha256 28bb02f6e234f9103d14a680ba277619be89e694a3d5f4f2570a22f69c40609a
   PASS layout_digest: eco_gds sha256-undated 2ce1e1be06c0fd5099058ca945c85bdd03c5e81b53f2288a141fc2e603a1312c
   PASS layout_digest: slice_def sha256 75f2e3bcfc9961de8e1950bf99ecda5acbfafb9a895a1d0d1f45d96f8b097226
   PASS layout_digest: slice_gds sha256-undated af371fdaa5ac97810a29c745626454dcc8f6c97c3c1b7040cc1d0705143e2db9
   PASS layout_digest: top_def sha256 b7f1e843897afb7ac6fb6d910577798f3a4ad6c6ea9fe1f18bc4017d8ad5539a
   PASS layout_digest: top_gds sha256-undated d96334b566021ada9a27bf6316743d42d19ae3d2b47db411248d56b369926e49

Some inputs of the 1.0 GHz layouts changed in content for the grade, without
changing what they do at 1.0 GHz: the flow's shared settings script
(``flow/scripts/common.tcl`` reads a grade's settings file when one is
named), ``flow/flow.mk`` and ``tools/tools.mk`` (build folders, constraint
folder and source list as variables), and the Makefile. Make therefore redid
every 1.0 GHz stage, and the layouts came out equal to release 1.1's. The
grade's routed DEFs equal those of its layout runs by SHA-256 (slice
``8b510797abd8...``, top ``e030fd9c7e3c...``).

Own checks
----------

Every own check passed, and every bad case failed as it must (the log shows
their FAIL lines, each followed by the test that expects it):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz top, ECO top
     - Speed grade 8800
   * - Flat timing, func, bist and shift at SS and FF: worst setup, worst hold
     - +81.90 ps, +9.76 ps; ECO +63.35 ps, +9.76 ps
     - +35.88 ps (the way RAM loop), +9.62 ps (FF)
   * - Flat timing through the slice ports: setup, hold
     - +81.90 ps, +12.74 ps; ECO +82.23 ps, +12.51 ps
     - +108.78 ps, +20.96 ps (FF, into ``u_slice3``)
   * - Flat timing bad case
     - fails at -318.10 ps setup
     - fails at -373.12 ps setup and -132.38 ps hold, with 500 ps read as
       the period and hold into all four slices failing
   * - Layout targets: utilization, outline, channels, SLVT, scan chains, M6
       bands
     - pass (bad case fails 9 targets)
     - pass: slice 53.59%, spine 52.23%, channels 4.824 um, SLVT 2.1% and
       15.4%, 20 chains of at most 1,049 flops, M6 bands 33.4% with no routed
       shape (bad cases fail, the spine's too)
   * - Scan shift on the routed netlists
     - 20 chains, 0 failed; ECO 20 chains, 0 failed
     - slice 4 chains, top 20 chains, 0 failed (open chain and tied
       enable caught)
   * - BIST log on the routed netlists
     - pass (faulty RAMs caught)
     - pass at 0.909 ns on RTL and netlist (faulty RAMs caught, a log at
       1.000 ns refused)
   * - Four-state check after reset
     - 600 cycles, 0 unknown (bad case: 600 unknown)
     - 600 cycles, 0 unknown (bad case: 600 unknown)
   * - Held-data assertion of the clock-crossing handshake, bad case
     - fires as it must
     - 
   * - The ECO's slices unchanged
     - pass (the damaged slice fails all five items)
     - 

Hand-off views
--------------

``make views`` wrote ``build/views`` (1.0 GHz, manifest of 67 lines) and
``build/views/grade_8800`` (manifest of 48 lines, commit d6d74aa, checkout
clean). In the grade's constraint check every port of every level, mode and
corner agreed with the checkout's constraints to 0.00 ps, and the bad cases
failed. The grade's slice budgets and port map in the views equal
``doc/generated/slice_budgets_8800.rst`` and ``port_map_8800.rst``.

The slice's hold at SS reads -1.15 ps at ``snoop_addr[30]`` in that check,
against +2.0 ps in its sign-off run. The hold reports of the two sessions
show the cause: each resolves the budgets' reference register on its own, and
sign-off's takes ``u_update.ahead1_entry[133]`` (155.7 ps at SS) where the
plain session takes ``u_queue.g_entry[21].data[37]`` (152.6 ps), so the
input counts from a clock edge 3.1 ps earlier (integration notes, section
Speed grade 8800).

``make slice_budgets``, run afterwards on the same build, rewrote one
sentence of the 1.0 GHz table (``doc/generated/slice_budgets.rst``): it says
since d340d36 that setup and hold read the run's one extraction, where the
committed file still spoke of maximum and minimum RC. Its figures did not
move.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of f9167bd without the lock's folder beside it,
with ``HOME`` unset and four CPUs, passed 13 steps in 886 s, among them the
grade's design and bench checks on both configurations and its synthesis.
The integration run of the submission that landed d6d74aa passed in 455 s.

``.ci/run`` on a fresh clone of 819d0b9, the commit that added this record,
with ``HOME`` unset and eight CPUs, passed 13 steps in 256 s.

Not run or left open
--------------------

* The grade's slice closes with thin margins: setup +35.9 ps at SS (the way
  RAM loop) and hold +2.0 ps at SS at its inputs, where a plain timing
  session reads -1.15 ps (above).
* The slice's least input delay of 20 ps is the RVT launch at FF (51.65 ps)
  less the top's measured clock lead (31.5 ps), with 0.15 ps to spare; an
  SLVT launch cell with the same lead is not covered by the derivation, and
  only the flat hold into the slice inputs (+20.96 ps at FF) guards it.
* The chip's test pins get 0.4 ns in the grade (0.5 ns at 1.0 GHz).
* The flow and sign-off take different registers as the port budgets'
  reference, 12 ps apart at SS on the slice; the slice's input hold stage
  allows 5 ps for it.
* ``worst_paths`` and ``eco_paths`` were not run at this commit; their
  records are those of release 1.1.1 for 1.0 GHz and the grade's run record.
* Timing, power and IR-drop figures that touch the RAMs rest on their
  typical-only views and are estimates.

After the run: least input delay into the slices
------------------------------------------------

Risk (i) asks for hold into every slice input against the derived least input
delay. The own checks of the run judged flat hold into every slice input; at
23a9df6 the grade's flat timing also measures, at FF, how early each slice
input changes after that slice's mean clock arrival (the earliest arrival at
the pin's driver outside the slice, less the mean early arrival of ``clk`` at
the slice's register clock pins) and judges it against the least input delay
of the slice's constraints for the mode. ``make GRADE=8800
build/grade_8800/checks/flat_timing.pass
build/grade_8800/checks/flat_timing_bad.pass`` with that commit's check
files on the release run's build passed, and the bad case (60 ps on every
input) failed at all four slices (lines shortened where marked)::

   PASS flat_timing_func_FF_u_slice0_least_input: least input 47.48 ps after the mean clk arrival of u_slice0 (158.95 ps over 3083 register clock pins) at ctl_harvest from rebuffer1592/Y, against its least input delay of 20 ps: 27.48 ps to spare; 58 input pins measured
   PASS flat_timing_func_FF_u_slice1_least_input: least input 49.02 ps after ... at ctl_parity_inject ...: 29.02 ps to spare
   PASS flat_timing_func_FF_u_slice2_least_input: least input 62.83 ps after ... at snoop_addr[16] ...: 42.83 ps to spare
   PASS flat_timing_func_FF_u_slice3_least_input: least input 7.24 ps after the mean clk arrival of u_slice3 (159.41 ps over 3083 register clock pins) at scan_in[2] from input5207/Y, against its least input delay of -10 ps: 17.24 ps to spare; 58 input pins measured

bist and shift read the same. The other lines of the check did not move.

The same script was run once by hand on the 1.0 GHz layouts of this build
(``--probes --slice-sdc-dir constraints --modes func --corners FF``); it is
not one of the 1.0 GHz own checks, whose rules are unchanged. Two
``scan_in`` pins change earlier than the 50 ps least input delay that the
1.0 GHz slice is signed off with (lines shortened where marked)::

   PASS flat_timing_func_FF_u_slice0_least_input: least input 54.83 ps ... at snoop_addr[7] ...: 4.83 ps to spare
   FAIL flat_timing_func_FF_u_slice1_least_input: least input 49.75 ps after the mean clk arrival of u_slice1 (152.67 ps over 3083 register clock pins) at scan_in[3] from load_slew8385/Y, against its least input delay of 50 ps: -0.25 ps to spare; 58 input pins measured
   PASS flat_timing_func_FF_u_slice2_least_input: least input 66.06 ps ... at scan_in[2] ...: 16.06 ps to spare
   FAIL flat_timing_func_FF_u_slice3_least_input: least input 31.23 ps after the mean clk arrival of u_slice3 (153.04 ps over 3083 register clock pins) at scan_in[3] from hold11862/Y, against its least input delay of 50 ps: -18.77 ps to spare; 58 input pins measured

Flat hold into the slice inputs holds in the same session (+12.74 ps at
``u_slice3``, from ``scan_in[15]``), so the chip's timing is met; the 1.0 GHz
slice's own hold sign-off assumes 18.77 ps more than the top gives at
``u_slice3/scan_in[3]``. The 1.0 GHz layouts and constraints are left as
released, and the item is an open one of the README.
