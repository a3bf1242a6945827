Own checks 1: flat timing and layout targets
============================================

Sign-off judges each level alone, and the top sees the slices only through
their timing views. Two checks of our own cover the rest of the layout work:

* ``make flat_timing`` links the top's and the slice's final netlists into one
  design, reads the top's parasitics and the slice's under each of
  ``u_slice0`` to ``u_slice3``, and times func, bist and shift at SS (max RC)
  and FF (min RC), one session each, with ``constraints/hpt_top.<mode>.sdc``.
  The way RAMs take the 10% derate of the slice constraints, since the top's
  constraints derate only the staging RAMs. It fails on a negative slack, a
  session that stops, a loaded net without parasitics, or parasitics older
  than the routed DEF.
* ``make targets`` reads the routed DEFs for the targets that sign-off does
  not measure. Outline, channels, bands and chains come from the floorplan
  check run on the routed layouts, and utilization, SLVT share, the chains'
  links through the top and routed M6 shapes inside the reserved bands are
  measured by the script itself.

Flat timing
-----------

The first run read the netlists and parasitics of the whole sign-off runs of
the slice and of the top on the earlier layouts (slice DEF of 08:35, top DEF
of 08:37). The layouts were then routed again, and the second run read
parasitics extracted in the build folder (``make flat_parasitics``) from the
slice DEF of 09:32 and the top DEF of 09:36, and the third the same slice with
the top DEF of 09:47. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, earlier
     - Hold, earlier
     - Setup, 09:36
     - Hold, 09:36
     - Setup, 09:47
     - Hold, 09:47
   * - func
     - SS
     - 64.25
     - 32.59
     - 47.82
     - 21.51
     - 17.38
     - -0.19
   * - func
     - FF
     - 248.38
     - 8.76
     - 258.48
     - 9.91
     - 246.20
     - -1.42
   * - bist
     - SS
     - 64.25
     - 32.59
     - 47.82
     - 21.51
     - 17.38
     - -0.19
   * - bist
     - FF
     - 248.38
     - 8.76
     - 258.48
     - 9.91
     - 246.20
     - -1.42
   * - shift
     - SS
     - 4805.32
     - -72.27
     - 4747.10
     - 21.51
     - 4760.92
     - -0.19
   * - shift
     - FF
     - 4892.33
     - -55.13
     - 4877.79
     - 8.56
     - 4887.43
     - -1.42

On the earlier layouts shift missed hold on the spine's own paths, not on
paths through the slices. The worst were the register ring's crossings, which
shift times as one clock, and the removal check of both reset synchronizers::

   Startpoint: u_regs.u_status_xfer.acknowledge$_SDFFE_PP0P_
   Endpoint: u_regs.u_status_xfer.u_ack_sync.first_stage$_DFF_P_
                                          -72.2723   slack (VIOLATED)
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset_sync.first_stage$_DFF_PN0_
                                          -64.7523   slack (VIOLATED)

The top's own sign-off run on the same layout read -74.2 ps (SS) and -55.1 ps
(FF) for shift hold, so flat timing found nothing there that the top alone
hides. The layouts of 09:32 and later repair hold in test mode, and shift then
holds by 8.56 ps at FF on the top of 09:36.

The top of 09:47 misses hold in every mode on one path that only flat timing
sees, from the top port ``scan_in[12]`` to the first flop of chain 12 in
``u_slice3``. The top's own run times that port against the slice's timing
view::

   Startpoint: scan_in[12] (input port clocked by clk)
   Endpoint: u_slice3/u_queue.g_entry[6].data[14]$_DFF_P_
                                          -1.4235   slack (VIOLATED)

It is listed in ``signoff/pending`` with its figures, six rows, one for each
mode and corner.

In func and bist the worst setup path crosses a slice port, from a BIST
register of ``u_slice0`` to the top's scan output, 47.8 ps at SS on the top of
09:36 and 17.4 ps (``test_address[0]`` to ``scan_out[2]``) on the top of 09:47. The worst hold is inside a slice's victim queue at FF (9.9 ps), as
in the slice's own run. Port budgets count from the mean clock arrival, which
flat covers the slices' registers too, so the reference register moves. On
the earlier layouts that took 18 ps from the worst input path (``axi_wready``
to a staging RAM's read register, 82.7 ps in the top's own run, 64.25 ps
flat).

The staging and way RAMs have typical views only, so every path into or out
of them is an estimate, with the 10% derate. The parasitics of 09:32 and later come from
our own extraction with the kit's rules and the technology LEF's via
resistance, not sign-off's, and are an estimate until a whole sign-off run of
both levels on that layout gives its parasitics.

Layout targets
--------------

``make targets`` on the slice DEF of 09:32 and the top DEF of 09:47:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Limit
   * - slice utilization (cells, RAMs and taps over the core)
     - 53.59%
     - 53% within 1 point
   * - slice outline (width to height)
     - 63.99 x 89.64 um, 1:1.4008
     - 1:1.4 within 1%
   * - plain channels between the slices
     - 4.824 um, west and east
     - at most 10 um
   * - SLVT share, ``hpt_slice``
     - 157 of 9,825 cells (1.6%)
     - at most 35%
   * - SLVT share, ``hpt_top``
     - 710 of 24,491 cells (2.9%)
     - at most 35%
   * - scan chains
     - 20, four in each slice copy and four in the spine, longest 1,048
     - 20, none over 1,100
   * - reserved M6 bands over each slice
     - 468 of 1,401 tracks (33.4%) in four bands of 7.488 um, 16 of 16
       blocked at the top, no routed M6 shape inside
     - one third, bands of at most 10 um, blocked at the top

Two targets are not measured here, because sign-off judges them: the BIST
cycle count is the top's goal on the bench figure ``bench_bist_cycles``
(7,699 in the slice run, at most 50,000), and skew at the registers on port
paths is part of sign-off's check ``clocks``.

Bad inputs
----------

Each check was seen to fail. ``make flat_timing_bad`` times func at SS with a
copy of the functional constraints whose clock is cut to 600 ps::

   func   SS         -335.75      32.59             -333.70    56.10
   FAIL flat_timing_func_SS_setup: worst setup slack -335.75 ps in func at SS (slow, max RC)

``make targets_bad`` reads a small slice and top layout in
``tests/cases/checks_bad`` that miss every target the script measures::

   FAIL target_slice_utilization: 16.20% of the routed core (cells, RAMs and taps, fill and decap left out), 53 +- 1% wanted
   FAIL target_slice_outline: 60.000 x 60.000 um, 1:1.0000, 1:1.4 within 1% wanted
   FAIL target_channels: plain channels between the slices 19.460, 19.460 um (west, east), at most 10.0 um wanted; widest 19.460
   FAIL target_hpt_slice_slvt: 2 SLVT of 3 cells (66.7%) in the routed hpt_slice, at most 35%
   FAIL target_scan_chains: 0 chains (1 in each of 0 linked slices, 0 in the spine), longest 1 flops; ...
   FAIL target_m6_bands: 234 of 937 M6 tracks reserved (25.0%) in 1 bands up to 15.000 um, blocked at the top over 0 of 4; routed M6 shapes in them: 1 of the slice, 1 of the top; ...

When the slice was routed again during the first flat run, the check refused
the older sign-off parasitics::

   FAIL flat_timing inputs: build/signoff/hpt_slice.full/parasitics/SS.spef predates build/flow/hpt_slice/6_final.def: run sign-off on the new layout first

Not run
-------

* ``make signoff`` as a whole. A whole sign-off run of the top on the earlier
  layout was still going, and no whole run of either level exists on the
  layouts of 09:32 and later, so flat timing on sign-off's own parasitics of
  these layouts is still to come.
* The netlist simulations of ``make own_checks`` (scan shift and BIST log),
  which have run records of their own, and the four-state simulation after
  reset, which has no make target yet.

Run 2 on the signed-off layouts
-------------------------------

After top sign-off 3 (SIGNOFF PASS) we ran every own check again on the
layouts that the two whole sign-offs judged: the slice of slice sign-off 4 and
the top of top sign-off 3, with the parasitics of those runs
(``make flat_timing FLAT_SLICE_RUN=build/signoff/hpt_slice.full``, then
``make targets scan_shift bist_log xcheck``). All pass, so the six flat-timing
rows left the pending list. Worst slack in ps::

   mode   corner  setup (ps)  hold (ps)  slice ports, setup     hold
   func   SS           36.59      26.86               36.59    43.20
   func   FF          253.65       9.52              253.65    14.62
   bist   SS           36.59      26.86               36.59    43.20
   bist   FF          253.65       9.52              253.65    14.62
   shift  SS         4712.91      26.86             8823.25    43.20
   shift  FF         4866.43       0.86             9144.36    14.62

The 1.4 ps hold miss of the first run came from the top of 09:47; route 7
repaired hold under the shift constraints in a stage of its own, which also
covered the scan input of chain 12. Hold in shift at FF keeps under 1 ps, the
same figure that the top's own sign-off gives. The layout targets read 53.59%
slice utilization, 1:1.4008, channels of 4.824 um, SLVT 1.6% in the slice and
4.0% in the top, 20 chains of at most 1,048 flops, and 33.4% of the M6 tracks
reserved with no routed M6 inside the bands. All 20 chains shift clean, all
18 macros pass BIST on the RTL and the routed netlists, and no control output
is unknown after reset. A ``make signoff`` from a clean checkout has not been
run.
