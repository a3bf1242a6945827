S256 layout runs
================

S256's top was built by ``make VARIANT=s256`` around the released slice, from
S256's synthesized netlist (17,534 cells, 4,217 flops in the spine). The
floorplan step sized the spine by the cells' density beside the RAM column
(plan, section S256): 3,059 um2 of cells with scan flops and growth give a
spine of 80.784 um and a die of 212.004 x 185.22 um (39,267 um2).

Floorplan 1
-----------

The first placement put the RAM column against the east slices, as in the
1.0 GHz top, although the settings asked for the middle of the spine. The
floorplan script reused the name of the column setting as a loop variable over
the slices, so the setting was lost before the RAMs were placed. The variable
was renamed, and the RAMs now stand at x 89.424 um, centred in the spine, with
21.8 um of logic column on each side.

Run 1: pins stretched over the spine
------------------------------------

Each pin kept the 1.0 GHz top's edge, layer and shape, and its place was
stretched from the 1.0 GHz spine (66.96 um) to S256's (80.784 um). Placement
and the clock tree were clean, but global routing ended with overflow, nearly
all of it horizontal in the 6.6 um strip under the RAM column and over the
RAMs:

::

  [INFO GRT-9038] Overflow: 77 tracks on 71 gcell edges, 0 edges short of tracks.
  violation type: Horizontal congestion
  comment: capacity:21 usage:23 congestion:2
  bbox = (114.0000, 3.4200) - (114.5700, 3.9900) on Layer -

The RAMs block M1 to M4 over the whole column, so a pin below them reaches the
logic only through that strip or on M6 over the RAMs. About a third of the
south pins stood below the column.

Run 2: pins on the logic columns
--------------------------------

The pins keep their order along each edge and layer, but the 1.0 GHz spine is
mapped onto the two logic columns only, and pins of one edge and layer keep
the 1.0 GHz top's spacing of two tracks (0.096 um on M5, 0.128 um on M7). The
532 south pins then need 29.9 um of M5 and 28.3 um of M7 in 43.5 um of edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - global route overflow (tracks, edges)
     - 77, 71
     - 1, 1
   * - setup slack after global route repair, flow (ps)
     - +126.9
     - +106.0
   * - hold slack after global route repair, flow (ps)
     - +10.3
     - +10.2
   * - detailed route markers
     - not run
     - 0

The input hold stages on the routed top (the 1.0 GHz top's settings, S256's
shift constraints) then added 5, 100 and 5 buffers, and the final stage read
+121.0 ps setup and +10.7 ps hold.

Sign-off 1
----------

``signoff run signoff/hpt_top_s256.toml --only logic,layout,decks,timing,levels,goals``
on run 2's layout, before S256's bench patch existed, passed every check that
it ran but the goals, which had no bench figures:

::

  PASS  slack        66 of 66 items passed, 184 s
  PASS  ir           2 of 2 items passed, 449 s
  PASS  drc          3 of 3 items passed, 902 s
  ERROR goals        1 of 4 items passed, 0 s
  figures: synth_cells=17484 die_area_um2=39267 core_area_um2=14518 cell_area_um2=3588.2
    power_mw=251.3 period_ns=1 setup_slack_ns=0.12926 hold_slack_ns=0.010363

Flat timing (``make VARIANT=s256 flat_timing`` with this run's parasitics and
the released slice's sign-off run) closed in func, bist and shift at SS and FF:
setup +77.31 ps and hold +9.27 ps, both inside the slices and the same as on
the 1.0 GHz top, and every slice port budget held, the least by 13.48 ps
(``u_slice2/link_credit``, least input at FF, 50 ps). The layout targets
passed: scan chains longest 1,054 flops, top SLVT 14.3%, the slice bands
blocked and free of the top's M6.

Worst paths
-----------

The RAM column's long paths were read in the recorded run's own func session
at SS (its timing script with three more path reports, run once by hand):

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival (ps)
     - Slack (ps)
   * - the writer's line index to its AW address register, the worst of the top
     -
     - +129.3
   * - the W beat select to ``axi_wdata[33]`` on the south edge, through the
       beat mux of both RAMs' read registers
     - 622.0
     - +159.1
   * - RAM 1 (north) read data to its read register
     - 753.3
     - +472.0
   * - RAM 0 (south) read data to its read register
     - 576.2
     - +652.1

In the routed DEF, 298 wire segments cross the RAM column from side to side:
288 on M6 over the RAMs, 9 on M2 and M4 in the 4 um gap between the two RAMs
and one on M2 in the strip below them.

Both RAMs' read data are registered beside the RAM column, so the wire from
RAM 1 down to the south pins is on a register-to-pin path with the 500 ps
output budget, which holds 159 ps. The worst path of the top is the writer's
address arithmetic, as on the 1.0 GHz top.

Bench, fault and recorded sign-off
----------------------------------

S256's bench is the ECO's with S256's patch (plan, section S256). The locked
sizing failed on S256's sources at the 800-cycle stall under merged pairs, at
the BIST limit of 8,000 cycles and in the axi_error run, which dropped no
write before its core reset. With the patch all twelve runs pass in the
simulator and in sign-off's bench. The stall measurement in blatency reads 545
cycles on S256 and 161 on the base design's sources.

Sign-off's goals check can't take a fault (``fails = 'goals' is not a check
that can catch a fault``), so the bench checks its measurement against the 544
cycles that the staging depth gives, and the fault ``s256_base_depth`` names
that run. On the base design's sources:

::

  PASS  faults       1 of 1 items passed, 132 s
  caught by bench:run/test=blatency: BENCH FAIL t=10931.4ns blatency: stall measurement: the first
  write dropped after 161 cycles, under the 544 that staging, the link FIFOs and the victim queues hold

Mutant 12 (``hpt_packer.sv:118``, the marker of slice 3 stuck at 1) survived
S256's first mutant check. The ECO's stall run had caught it only by the timing
of its random stall. The stall run now makes a harvest's last marker wait at
its slice's link head behind full staging, once for each slice, and the line
that the pads close must hold that marker.

.. list-table::
   :header-rows: 1

   * - Mutant check on S256
     - Before
     - After
   * - all (30 drawn)
     - 28, survivors 12 and 19
     - 29, survivor 19
   * - control logic (20 drawn)
     - 19, survivor 93
     - 19, survivor 93

The whole sign-off run with ``--record`` in the working build, on run 2's
layout, failed only at the fault, whose first form named the goals check. The
fault then passed alone (``--only design,bench,faults``), with the bench
check added. The other 29 checks passed: coverage 99.65% of lines and 99.22%
of branches, IR drop 1.74% (VDD) and 1.71% (VSS) against 2.25%, power 251.3 mW,
DRC with no judged marker.

Own checks and views
--------------------

``make VARIANT=s256 variant_own_checks`` on the recorded run passed, and each
bad case failed: flat timing as above, the layout targets, the scan shift of
all 20 chains, the BIST log (15,379 cycles, all 18 RAMs pass on RTL and on the
routed netlists) and the four-state check. ``make VARIANT=s256 variant_views``
wrote S256's views. The hand-off constraints agree with the checkout's on all
666 ports to 0.00 ps, and the view check compared 13,573 figures within 3.94 ps
against its tolerance of 4.0 ps, the largest at ``ring_out_data`` at TT. Every
``ring_clk`` port reads 2.0 to 3.9 ps late in the views: the ``ring_clk`` pin
sits at x 86.8 um, at the inner end of the west logic column, and its net to
the first clock buffer holds 13.6 fF behind 1.29 kohm. That net was not
shortened for this release.

Not run: gatesim was run only by sign-off. No bench run reaches 256 bursts
outstanding, so the stray-response logic's ninth bit is covered by a
tabulation of every case of its sum, not by a test.
