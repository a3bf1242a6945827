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
