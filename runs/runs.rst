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
