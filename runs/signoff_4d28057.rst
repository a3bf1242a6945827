Closure run at 4d28057
======================

We cloned commit 4d28057 afresh, linked ``build`` to an empty folder under
``/var/cache`` and ran ``make signoff`` with eight layout threads on cores 0
to 7 (``NUM_CORES=8 PNR_CPUS=0-7``) and eight sign-off threads
(``SIGNOFF_CORES=8``). Make synthesized both levels, built the slice and the
top to GDS with the slice's views between them, ran ``signoff run`` on each
level and then the own checks. It took 57 minutes: 2 for synthesis and both layouts, 11 and 30 for the
sign-off runs of the slice and the top, and 14 for the own checks, which
shared the machine with the release runs. It ended with exit status 0.
Every figure of this run equals that of the clean run at 75f28f7, which
recorded them, and sign-off's record check passed at both levels.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Open
   * - ``hpt_slice``
     - SIGNOFF OPEN
     - 28 passed
     - goals: ``outline_height_per_width``
   * - ``hpt_top``
     - SIGNOFF OPEN
     - 29 passed
     - levels: the slice's run is OPEN

From the reports::

   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN hpt_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN hpt_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Both open items stand in ``signoff/pending``. The slice's locked goal
``outline_height_per_width`` divides ``height_um`` by ``width_um``, which no
run measures, so it errors on any layout (run record Clean rebuild at
52d2fab). The die goals that the run can judge pass: the slice's die is
5,736.1 um2 (5,730 to 5,742) and the top's 36,757 um2 (at most 36,760). The
outline is 63.99 x 89.64 um, 1:1.4008, which the own target
``target_slice_outline`` holds to 1:1.4 within 1%. The top's levels check
needs the slice's run to pass, and is open for that reason alone. The design
is therefore not signed off, although every other check of both levels and
every own check passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hpt_slice``
     - ``hpt_top``
   * - setup slack at SS, func and bist (ns)
     - +0.0986
     - +0.1538
   * - setup slack at SS, shift (ns)
     - +5.753
     - +4.741
   * - hold slack at FF, every mode (ns)
     - +0.0098
     - +0.0060
   * - mean ``clk`` arrival at the port registers, SS, TT, FF (ns)
     - 0.173, 0.125, 0.098
     - 0.255, 0.190, 0.154
   * - port register skew (ns)
     - 0.0026
     - 0.0057
   * - static IR drop (estimate)
     - 0.51% VDD, 0.42% VSS
     - 1.63% VDD, 1.75% VSS
   * - power in the workload (mW, estimate)
     - 49.0
     - 228.3
   * - cell area (um2)
     - 1,837.2
     - 3,469.5
   * - die area (um2)
     - 5,736.1
     - 36,757
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - line and branch coverage
     - 99.3%, 99.3%
     - 99.1%, 97.9%

Own checks::

   mode   corner  setup (ps)  hold (ps)  slice ports, setup     hold
   func   SS           81.90      26.86               81.90    30.70
   func   FF          271.87       9.76              271.87    12.74
   bist   SS           81.90      26.86               81.90    30.70
   bist   FF          271.87       9.76              271.87    12.74
   shift  SS         4740.87      26.86             8768.12    30.70
   shift  FF         4880.28       9.76             9118.09    12.74
   flat_timing: 0 failed
   PASS target_slice_utilization: 53.59% of the routed core (cells, RAMs and taps, fill and decap left out), 53 +- 1% wanted
   PASS target_slice_outline: 63.990 x 89.640 um, 1:1.4008, 1:1.4 within 1% wanted
   PASS target_channels: plain channels between the slices 4.824, 4.824 um (west, east), at most 10.0 um wanted; widest 4.824
   PASS target_hpt_slice_slvt: 157 SLVT of 9825 cells (1.6%) in the routed hpt_slice, at most 35%
   PASS target_hpt_top_slvt: 1028 SLVT of 25381 cells (4.1%) in the routed hpt_top, at most 35%
   PASS target_scan_chains: 20 chains (4 in each of 4 linked slices, 4 in the spine), longest 1048 flops
   PASS target_m6_bands: 468 of 1401 M6 tracks reserved (33.4%) in 4 bands up to 7.488 um, blocked at the top over 16 of 16
   SCAN hpt_slice: 4 chains, 1604 cycles at 10.0 ns, 0 failed
   SCAN hpt_top: 20 chains, 2160 cycles at 10.0 ns, 0 failed

The BIST log of the routed netlists passed (7,699 cycles, all 18 RAMs), the
four-state check found no unknown control output after reset, and each bad
case failed as it must (flat timing at 600 ps, the layout targets, a cut
chain, faulty way RAMs, no reset, and held data that moves before its
capture).

Critical paths
--------------

``make worst_paths`` timed each level from this run's netlists and
parasitics, one corner a session, and agrees with sign-off's worst slacks to
0.0 ps. Worst five, slack in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Check
     - Worst five
     - What they pass through
   * - slice, func and bist
     - setup SS
     - 98.6, 99.0, 99.6, 99.6, 99.8
     - S4 logic from ``u_update.s3_match_ahead1`` to the record register
       (three), and the S4 loop into ``wen_in`` of way RAMs 0 and 1 (two)
   * - slice, every mode
     - hold FF
     - 9.8, 9.8, 10.0, 10.1, 10.1
     - the scan stitch into SI pins in the victim queue
   * - slice, shift
     - setup SS
     - 5,752.9 and up
     - scan paths
   * - top, func and bist
     - setup SS
     - 153.8, 154.3, 154.4, 154.4, 154.5
     - ``scan_in[0]`` through five cells to the scan input of ``u_slice0`` (a
       slice port, classed as scan), then ``axi_wready`` into staging RAM 0
   * - top, every mode
     - hold FF
     - 6.0, 6.4, 6.9, 7.3, 7.7
     - snoop address inputs into ``u_snoop_reg``
   * - top, shift
     - setup SS
     - 4,740.9, 4,856.7, then 7,635.4 and up
     - chain 19 through its lockup latch, then ring ports

At the top the worst setup path ends at a slice port, timed against the
slice's Liberty view. Timed flat, the worst path through a slice port has
81.9 ps of setup at SS (a slice's scan output in func and bist) and 12.7 ps of
hold at FF.

The RAMs have typical-only views, so the constraints derate their delays and
checks by 10% in place of 5%. That derate takes 5.0 ps from the worst path
into a way RAM (99.0 ps, 104.0 without it) and 21.8 ps from the worst path out
of one (199.3 ps). At the top the worst path into a staging RAM has 221.1 ps
and the worst out of one 420.1 ps, with the same derate amounts. Two of the
slice's worst five setup paths end at a way RAM and none of the top's pass a
RAM, so at most 5 ps of the slice's worst setup slack rests on the derate.
Hold into a RAM (15.0 ps at the slice, 14.5 ps at the top) is not derated.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Plan, corrected
     - Synthesized
     - Placed, without fill and taps
     - Taps
     - Fill and decap
   * - ``hpt_slice``
     - 8,041
     - 8,037
     - 9,825
     - 858
     - 15,339
   * - ``hpt_top``
     - about 17,000
     - 17,335
     - 25,381
     - 1,861
     - 33,424
   * - 4 x slice + top
     - about 49,000
     - 49,483
     - 64,681
     - 5,293
     - 94,780

The placed count is 32% over the corrected plan, from scan, the clock trees,
repair and hold buffers. The requirements' estimate was 102,000 placed cells
(22,000 a slice, 14,000 in the spine); the slice at the largest allowed queue
depth needs about a third of its estimate (Fagersta-HPT plan, section RTL
freeze).

Not run or not judged
---------------------

* Sign-off times the top with the slice's Liberty views; flat timing is the
  project's own check.
* Capture mode is not one of the timed modes; ``scan_en`` and ``scan_mode``
  are held by case analysis in every mode.
* Every timing, power and drop figure that touches the 18 RAMs rests on their
  typical-only views and is an estimate. The RAMs have no layout in the GDS.
* The deck ran on a sample of windows, as sign-off does at this size: 36 of
  the slice's 63 and 76 of the top's 380.
