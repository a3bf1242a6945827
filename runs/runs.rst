Layout runs
===========

Each row is one run of the layout flow or of the whole sign-off. Flow figures
come from the flow's own timing (estimated wires before routing, extraction at
the final stage, slow and fast corners together); sign-off figures come from
the sign-off report. WNS and TNS are setup at SS, hold is the worst hold slack
at any corner, overflow is what global routing left, DRC counts router markers
for flow rows and judged deck markers for sign-off rows, and area is the
flow's design area (cells and macros) or sign-off's cell area. A dash marks a
figure that the run did not give. Both levels use typical-only RAM models, so
every timing and power figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - slice route 1 (:doc:`slice_route_1`)
     - detailed route, not closing
     - +34.2 at global route
     - 0
     - +11.7
     - 0
     - 563
     - 
   * - slice route 2
     - GDS
     - +19.2
     - 0
     - +10.0
     - 0
     - 0
     - 2,993
   * - slice sign-off 1 (:doc:`slice_signoff_1`)
     - FAIL: clocks, electrical
     - +33
     - 0
     - +9
     - 
     - 0
     - 1,845
   * - slice route 4, own RAM clock buffers
     - GDS
     - +95.4
     - 0
     - +9.2
     - 2
     - 0
     - 2,970
   * - slice sign-off 2 (:doc:`slice_signoff_2`)
     - FAIL: netlist unreadable
     - +102
     - 0
     - +8.8
     - 
     - 0
     - 1,821
   * - slice sign-off 3 (:doc:`slice_signoff_3`)
     - OPEN: mutants
     - +104
     - 0
     - +8.8
     - 
     - 0
     - 1,821
   * - slice route 6, flow of the top's fixes
     - GDS
     - +86.5
     - 0
     - +10.2
     - 1
     - 0
     - 2,986
   * - slice sign-off 4 (:doc:`slice_signoff_4`)
     - PASS
     - +99
     - 0
     - +9.8
     - 
     - 0
     - 1,837
   * - top route 1 (:doc:`top_route_1`)
     - GDS, one marker
     - +46.9
     - 0
     - +9.1
     - 18
     - 1
     - 
   * - top route 2
     - GDS
     - +53.1
     - 0
     - +8.5
     - 7
     - 0
     - 
   * - top route 3
     - GDS
     - +81.2
     - 0
     - +11.5
     - 14
     - 0
     - 29,612
   * - top sign-off 1 (:doc:`top_signoff_1`)
     - FAIL: ir, drc, slack in shift, ports
     - +83
     - 0
     - -74 (shift)
     - 
     - 26,373
     - 3,501
   * - top route 4, mesh of 2.0 um straps
     - detailed route, markers
     - 
     - 
     - 
     - 90
     - 138
     - 
   * - top route 5, mesh of 1.6 um straps
     - GDS
     - +94.7
     - 0
     - +8.7
     - 52
     - 0
     - 29,640
   * - top route 6, supply via stacks
     - GDS
     - +58.3
     - 0
     - +8.1
     - 4
     - 0
     - 29,554
   * - top route 7, netlist with the new reset bypass
     - GDS
     - +95.5
     - 0
     - +5.3
     - 19
     - 0
     - 29,707
   * - top sign-off 2 (:doc:`top_signoff_2`)
     - FAIL: structure (lockup latch), ir VSS 2.27%
     - +101
     - 0
     - +0.9 (shift)
     - 
     - 0
     - 3,597
   * - top sign-off 3 (:doc:`top_signoff_3`)
     - PASS
     - +101
     - 0
     - +0.9 (shift)
     - 
     - 0
     - 3,597
   * - clean rebuild at 52d2fab, slice (:doc:`signoff_52d2fab`)
     - FAIL: goals (locked outline goal)
     - +99
     - 0
     - +9.8
     - 
     - 0
     - 1,837
   * - clean rebuild at 52d2fab, top (:doc:`signoff_52d2fab`)
     - FAIL: levels, record; flat setup -15.2 ps
     - +38
     - 0
     - +7.5
     - 
     - 0
     - 3,553
   * - top shift hold trial at a121b0f (:doc:`top_shift_hold`)
     - GDS, from the tree of top sign-off 3
     - +95.7
     - 0
     - +7.7 (shift)
     - 20
     - 0
     - 29,616
   * - clean run at 75f28f7, slice (:doc:`signoff_75f28f7`)
     - OPEN: goals, pending
     - +99
     - 0
     - +9.8
     - 
     - 0
     - 1,837
   * - clean run at 75f28f7, top (:doc:`signoff_75f28f7`)
     - OPEN: levels, pending
     - +154
     - 0
     - +6.0
     - 
     - 0
     - 3,470
   * - closure run at 4d28057, slice (:doc:`signoff_4d28057`)
     - OPEN: goals, pending
     - +99
     - 0
     - +9.8
     - 
     - 0
     - 1,837
   * - closure run at 4d28057, top (:doc:`signoff_4d28057`)
     - OPEN: levels, pending
     - +154
     - 0
     - +6.0
     - 
     - 0
     - 3,470
   * - release 1.0 at 4d28057, slice (:doc:`release_1_0`)
     - FAIL: goals (locked outline goal)
     - +99
     - 0
     - +9.8
     - 
     - 0
     - 1,837
   * - release 1.0 at 4d28057, top (:doc:`release_1_0`)
     - FAIL: levels
     - +154
     - 0
     - +6.0
     - 
     - 0
     - 3,470
   * - release 1.0.1 at c8782f2, slice (:doc:`release_1_0_1`)
     - PASS, release bars
     - +99
     - 0
     - +9.8
     - 
     - 0
     - 1,837
   * - release 1.0.1 at c8782f2, top (:doc:`release_1_0_1`)
     - PASS, release bars
     - +154
     - 0
     - +6.0
     - 
     - 0
     - 3,470
   * - release 1.1 at 2ae0ffb, slice (:doc:`release_1_1`)
     - PASS, release bars
     - +99
     - 0
     - +9.8
     - 
     - 0
     - 1,837
   * - release 1.1 at 2ae0ffb, top of 1.0.1 (:doc:`release_1_1`)
     - PASS, release bars
     - +154
     - 0
     - +6.0
     - 
     - 0
     - 3,470
   * - release 1.1 at 2ae0ffb, ECO top (:doc:`release_1_1`)
     - PASS, release bars
     - +63
     - 0
     - +5.9
     - 
     - 0
     - 3,490
   * - testbench at 0.8, 0.909 and 1.0 ns, both tops, at 86db449 (:doc:`bench_periods`)
     - PASS: design and bench at each period, no layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - hand-off views of release 1.1.1 on the release 1.1 build, at 913eba9 (:doc:`handoff_1_1_1`)
     - views only: one SPEF per layout, the ECO's constraints written and checked
     - 
     - 
     - 
     - 
     - 
     - 
   * - release 1.1.1 at 1e8ac3b, slice (:doc:`release_1_1_1`)
     - PASS, release bars
     - +99
     - 0
     - +9.8
     - 
     - 0
     - 1,837
   * - release 1.1.1 at 1e8ac3b, top of 1.0.1 (:doc:`release_1_1_1`)
     - PASS, release bars
     - +154
     - 0
     - +6.0
     - 
     - 0
     - 3,470
   * - release 1.1.1 at 1e8ac3b, ECO top (:doc:`release_1_1_1`)
     - PASS, release bars
     - +63
     - 0
     - +5.9
     - 
     - 0
     - 3,490
   * - grade 8800 run 1 at 4e89b18, slice (:doc:`grade_8800`)
     - PASS but record, ordinary bars
     - +56.9
     - 0
     - +8.1
     - 
     - 0
     - 
   * - grade 8800 run 2 at 91e4902, slice (:doc:`grade_8800`)
     - FAIL: slack (hold at SS)
     - +39.3
     - 0
     - -0.9
     - 
     - 0
     - 1,840
   * - grade 8800 run 3 at 9e6d4ff, slice (:doc:`grade_8800`)
     - PASS, ordinary bars, recorded
     - +35.9
     - 0
     - +2.0
     - 
     - 0
     - 1,837
   * - grade 8800 run 3 at 9e6d4ff, top (:doc:`grade_8800`)
     - FAIL: frozen (pins)
     - +118.8 (slack check alone)
     - 0
     - +5.3
     - 
     - 
     - 
   * - grade 8800 run 4 at 6d6b7ef, top (:doc:`grade_8800`)
     - PASS, ordinary bars, recorded
     - +113.0
     - 0
     - +9.5
     - 
     - 0
     - 3,507
   * - release 1.2 at d6d74aa, slice (:doc:`release_1_2`)
     - PASS, release bars
     - +99
     - 0
     - +9.8
     - 
     - 0
     - 1,837
   * - release 1.2 at d6d74aa, top of 1.0.1 (:doc:`release_1_2`)
     - PASS, release bars
     - +154
     - 0
     - +6.0
     - 
     - 0
     - 3,470
   * - release 1.2 at d6d74aa, ECO top (:doc:`release_1_2`)
     - PASS, release bars
     - +63
     - 0
     - +5.9
     - 
     - 0
     - 3,490
   * - release 1.2 at d6d74aa, grade 8800 slice (:doc:`release_1_2`)
     - PASS, release bars
     - +35.9
     - 0
     - +2.0
     - 
     - 0
     - 1,837
   * - release 1.2 at d6d74aa, grade 8800 top (:doc:`release_1_2`)
     - PASS, release bars
     - +113.0
     - 0
     - +9.5
     - 
     - 0
     - 3,507

   * - 1.2.1 development, 1.0 GHz slice with the new budgets (:doc:`release_1_2_1`)
     - FAIL: record only
     - +27.3
     - 0
     - +9.9
     - 
     - 0
     - 
   * - 1.2.1 development, 1.0 GHz top over it (:doc:`release_1_2_1`)
     - FAIL: levels and record only
     - +111.2
     - 0
     - +10.5
     - 
     - 0
     - 
   * - 1.2.1 development, grade slice with input hold stages (:doc:`release_1_2_1`)
     - PASS, ordinary bars
     - +35.9
     - 0
     - +7.4
     - 
     - 0
     - 
   * - 1.2.1 record runs at 478487e, slice (:doc:`release_1_2_1`)
     - PASS, ordinary bars, recorded
     - +27.8
     - 0
     - +9.9
     - 
     - 0
     - 1,824
   * - 1.2.1 record runs at 478487e, top (:doc:`release_1_2_1`)
     - PASS, ordinary bars, recorded
     - +114.0
     - 0
     - +9.8
     - 
     - 0
     - 3,454
   * - 1.2.1 record runs at 478487e, ECO top (:doc:`release_1_2_1`)
     - FAIL: goals (nets rerouted), recorded
     - +113.8
     - 0
     - +9.8
     - 
     - 0
     - 3,475
   * - 1.2.1 record runs at 478487e, grade 8800 slice (:doc:`release_1_2_1`)
     - PASS, ordinary bars, recorded
     - +40.7
     - 0
     - +10.0
     - 
     - 0
     - 1,848
   * - 1.2.1 record runs at 478487e, grade 8800 top (:doc:`release_1_2_1`)
     - PASS, ordinary bars, recorded
     - +96.9
     - 0
     - +10.0
     - 
     - 0
     - 3,522
   * - 1.2.1 first clean run at 46ed3fa, all five (:doc:`release_1_2_1`)
     - SIGNOFF PASS, release bars; own check of the slice budgets failed
     - as at 478487e
     - 0
     - as at 478487e
     - 
     - 0
     - 
   * - 1.2.1 second record build, 1.0 GHz slice at 680 ps (:doc:`release_1_2_1`)
     - PASS, ordinary bars, recorded
     - +54.6
     - 0
     - +2.5
     - 
     - 0
     - 1,845
   * - 1.2.1 second record build, 1.0 GHz top (:doc:`release_1_2_1`)
     - PASS, ordinary bars; flat hold -8.97 ps at FF
     - +131.9
     - 0
     - +1.9
     - 
     - 0
     - 3,458
   * - 1.2.1 third record build, 1.0 GHz top with input hold stages (:doc:`release_1_2_1`)
     - PASS, ordinary bars, recorded
     - +113.6
     - 0
     - +9.9
     - 
     - 0
     - 3,474
   * - 1.2.1 third record build, ECO top (:doc:`release_1_2_1`)
     - PASS, ordinary bars, recorded
     - +109.8
     - 0
     - +9.9
     - 
     - 0
     - 3,495
   * - 1.2.1 third record build, grade 8800 top with input hold stages (:doc:`release_1_2_1`)
     - PASS, ordinary bars, recorded
     - +73.7
     - 0
     - +9.0
     - 
     - 0
     - 3,495
   * - S256 floorplan 1 (:doc:`s256`)
     - placement, RAM column against the east slices
     - +139.5
     - 0
     - 
     - 
     - 
     - 
   * - S256 run 1, pins stretched over the spine (:doc:`s256`)
     - global route
     - +126.9
     - 0
     - +10.3
     - 77
     - 
     - 
   * - S256 run 2, pins on the logic columns (:doc:`s256`)
     - GDS
     - +121.0
     - 0
     - +10.7
     - 1
     - 0
     - 32,198
   * - S256 sign-off 1 at b655e67, no testbench checks (:doc:`s256`)
     - FAIL: goals (no bench figures)
     - +129.3
     - 0
     - +10.4
     - 
     - 0
     - 3,588
   * - S256 record run in the working build of b494c9c (:doc:`s256`)
     - FAIL: faults (goals named), recorded
     - +129.3
     - 0
     - +10.4
     - 
     - 0
     - 3,588

Release history
---------------

Every release was run from a clean checkout of its commit and has a run
record of its own, named after that commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit and tag
     - Verdict
   * - 1.0
     - 4d28057, v1.0
     - not signed off
   * - 1.0.1
     - c8782f2 on the branch ``release-1.0.1``, v1.0.1
     - SIGNOFF PASS, release bars
   * - 1.1
     - 2ae0ffb, v1.1
     - SIGNOFF PASS, release bars
   * - 1.1.1
     - 1e8ac3b, v1.1.1
     - SIGNOFF PASS, release bars
   * - 1.2
     - d6d74aa, v1.2
     - SIGNOFF PASS, release bars
   * - 1.2.1
     - 5ef164a, v1.2.1
     - SIGNOFF PASS, release bars
   * - 1.3
     - 804e14c, v1.3
     - SIGNOFF PASS, release bars
   * - 1.3.1
     - 28c0e69 run, tag v1.3.1 at bfdb130
     - SIGNOFF PASS, release bars
   * - 1.3.2
     - 5953bb0, v1.3.2
     - SIGNOFF PASS, release bars
   * - 1.3.3
     - 49b9876, v1.3.3
     - SIGNOFF PASS, release bars

Release 1.0 is the commit of the closure run. Its locked outline goal named
figures that no run measures, so both levels ended OPEN in that run and failed
with the release bars (run record Release 1.0 at 4d28057). The top's picture
``doc/images/hpt_top.png`` is this run's routed top, drawn by
``make layout_images`` before the ECO.

Release 1.0.1 is release 1.0 with the corrected outline goal, and its
clean-checkout run rebuilt the closure run's DEF byte for byte (run record
Release 1.0.1 at c8782f2). ``signoff/hpt_slice.toml`` signs off its slice,
the same in all four places, and ``signoff/hpt_top.toml`` its routed top, for
the layouts of each release since.

Release 1.1 changes the spine's writer by an ECO on the routed top of release
1.0.1, so that a stray B response is dropped and recorded in
``HPT_STATUS[8]``. The changes are the patches in ``eco/`` with the scripts
that make runs on the routed top, and the ECO's bench adds stray responses to
the axi_error run. The documents state the behaviour of release 1.1. The ECO
adds 631 cells and removes 400 of the top's 25,381 placed cells, moves and
resizes none, and reroutes 1,495 nets. The slices are untouched: the slice
cell in the ECO's GDS equals the release's shape by shape, and its abstract
and Liberty are the same files. The ECO's setup slack at SS is +63.4 ps
against +153.8 ps before, because the writer's 24-bit outstanding count now
takes the accepted response and its ripple carry is the worst path. Hold is
+5.9 ps at FF. ``signoff/hpt_top_eco.toml`` signs the ECO off, and the frozen check holds
it to the top that it changes: release 1.0.1's up to release 1.2, release
1.2.1's top since (run record Release 1.1 at 2ae0ffb).

Release 1.1.1 keeps the RTL, constraints and layout scripts of release 1.1
and changes the testbench, the RAM models' fault windows and the hand-off
views. Its release run rebuilt release 1.0.1 and made the ECO on its top, with
every layout equal to release 1.1's, and it is the source of the 1.0 GHz
grade's target figures (run record Release 1.1.1 at 1e8ac3b).

Release 1.2 is release 1.1.1 with speed grade 8800 beside the 1.0 GHz grade,
whose RTL, constraints and layout settings are release 1.1.1's. From a clean
checkout of d6d74aa, one ``make signoff`` with the release bars
(``SIGNOFF_ARGS=--release``) rebuilt the three 1.0 GHz configurations and both
levels of the grade from the RTL and gave SIGNOFF PASS for all five with
``signoff/pending`` empty. Every own check passed on both grades, ``make
views`` handed over both grades, and every 1.0 GHz DEF and GDS equals release
1.1's, the GDS with the stream-out's dates set aside (run record Release 1.2
at d6d74aa). ``signoff/hpt_slice_8800.toml`` signs off the grade's slice, in
the 1.0 GHz slice's outline and pins, and ``signoff/hpt_top_8800.toml`` the
grade's top over four of the grade's slices, in the 1.0 GHz top's die,
placements and pins.

Release 1.2.1 keeps release 1.2's function, RTL, locked bench and targets and
mends the slice boundary as it is handed over: the timing views agree with
flat timing and ``make views`` checks them, the slice's port budgets are
derived again so that the tops meet them at both grades (1.0 GHz data ports
680 ps outside, ``scan_in`` least input -10 ps, shift 4 ns, least output
-20 ps), and the grade's slice and both grades' tops repair hold at their
inputs on the routed database as sign-off times it. Every layout of both
grades changed, each for the reason that ``make layout_digest`` names. From a
clean checkout of 5ef164a, one ``make signoff`` with the release bars gave
SIGNOFF PASS for all five configurations with ``signoff/pending`` empty, and
every own check of both grades passed (run record Release 1.2.1).

Release 1.3 adds derivative S256, the 1.0 GHz top with a staging buffer of
256 lines in two ``fakeram7_256x256`` in a spine widened to 80.784 um, around
four copies of the released slice, signed off by ``signoff/hpt_top_s256.toml``
(S256 layout runs). The five released configurations keep their sources and
layouts. From a clean checkout of 804e14c, one ``make signoff`` with the
release bars gave SIGNOFF PASS for all six configurations with
``signoff/pending`` empty, and every own check passed (run record Release
1.3).

Release 1.3.1 mends the W rate after a host stall and the harvest written
just before an enable of 0 in the ECO's top, the grade's top and S256's top
(design review, rows W1 and W2). The ECO's top is the ECO on release 1.2.1's
routed top with both mends, the other two are laid out again, and the slices
and release 1.0's top keep release 1.2.1's layouts. From a clean checkout of
28c0e69, one ``make signoff`` with the release bars gave SIGNOFF PASS for all
six configurations with ``signoff/pending`` empty. The grade's flat timing
bad case no longer failed at one slice; bfdb130 mends it, and the grade's own
checks then passed in that build (run record Release 1.3.1).

Release 1.3.2 mends the empty W cycles after a host stall in the ECO's top,
the grade's top and S256's top (design review, row W1). The ECO's top is laid
out again from synthesis in release 1.0's die and pins, the other two are
laid out again, and the slices and release 1.0's top keep their layouts. From
a clean checkout of 5953bb0, one ``make signoff`` with the release bars gave
SIGNOFF PASS for all six configurations with ``signoff/pending`` empty, and
every own check passed (run record Release 1.3.2).

Release 1.3.3 mends a BIST start that waits while ``bist_mode`` falls in the
ECO's top, the grade's top and S256's top (design review, row W3). The three
tops are laid out again from synthesis, and the slices and release 1.0's top
keep their layouts. From a clean checkout of 49b9876, one ``make signoff``
with the release bars gave SIGNOFF PASS for all six configurations with
``signoff/pending`` empty, and every own check passed (run record Release
1.3.3).
