Release 1.3.2
=============

Release 1.3.2 mends the empty W cycles after a host stall in the three tops
that carry them: the 1.0 GHz top with the stray-response ECO
(``hpt_top_eco``), speed grade 8800 (``hpt_top_8800``) and S256
(``hpt_top_s256``). The slices of both grades and release 1.0's top keep
their layouts (design review, row W1).

W after a host stall
--------------------

Release 1.3.1 let a read start one beat ahead of W, on the assumption that W
stays ready. In the first cycle of a stall a read issued earlier reached a
collar register that still held its unsent beat. The beat was dropped, and in
the next cycle the replay cancelled the reads in flight and restarted two
beats after the oldest unsent one. While W stayed stalled the restarted read
met the full collar register again, so staging looped through conflict and
replay every four cycles. When ``axi_wready`` returned, the read of the next
beat arrived 0 to 2 cycles late, depending on where the loop stood. At four
records a cycle every such cycle adds four records to a backlog that can't
drain at that rate.

The mend (``eco/w_stall.rtl.patch``, applied after release 1.3.1's patches)
keeps a beat in its RAM's output until its collar register takes it. A write
leaves a RAM's read data as it was, so the output holds the beat through the
packer's writes. A read starts only if the output that it overwrites at the
end of the next cycle is empty by then, or its collar register is free then,
whatever W does, which needs ``axi_wready`` in the grant of the same cycle.
No beat is read twice, the replay and the queue counters go, and the spine
counts 4,193 flops at the ECO and the grade (4,198 before) and 4,212 at S256
(4,217). The collar registers take the beat in the output in func mode
whenever they are free or their beat leaves (``hpt_staging_ram``), not only
in the cycle after a read.

Tests
-----

A new bench patch (``eco/w_stall.bench.patch``, written by a helper that did
not write the RTL) makes the stall run's check strict and adds a case:

* Every cycle with ``axi_wready`` 1 while an issued line waits must carry a
  beat, from the end of each stall, with no empty cycle allowed, and a window
  that examined no ready cycle fails.
* Case C of ``+w_after_stall``: every set of every slice holds four pages,
  all four snoop ports write a new page every cycle, and ``axi_wready`` is 0
  in cycles 1 and 2 of every 32, 53 times (181 in S256, two thirds of the
  plan's stall), then 300 cycles more with W ready. No empty ready cycle
  while a line waits, and ``LOST_COUNT0`` to ``LOST_COUNT3`` unchanged.

Sign-off's new fault ``w_stall_unmended`` at the ECO and the grade leaves the
RTL patch out, and the stall run must fail; ``w_beats_unmended`` now leaves
out both staging patches.

.. list-table::
   :header-rows: 1

   * - Case (1.0 GHz ECO, S256 in brackets)
     - Release 1.3.1
     - Release 1.3.2
   * - two-cycle stalls every 32 cycles at four records a cycle
     - 104 empty ready cycles, 252 writes dropped (360, 764)
     - 0 of 1,966 examined, none dropped, drained in 117 cycles (0 of 6,062,
       373)
   * - stalls of 132 and 100 cycles at four records a cycle
     - 799 beats in the 800 cycles after the stall
     - 800
   * - 140-cycle stall, then two and three records a cycle
     - one empty ready cycle after each stall
     - none, drained in 254 and 480 cycles (1,022 and 2,016)

The release 1.3.1 column comes from the new bench on the sources without the
new RTL patch, in the simulator.

Layouts
-------

The mend changes the load enable of all 512 collar flops. An ECO on release
1.2.1's routed top with the four RTL patches copied their cones: 2,966 cells
added, 1,545 removed, 4,761 nets rerouted, a global route overflow of 2,743
tracks and 10,676 route markers after the detailed route, so it was stopped.
Two faults of the edit scripts showed on the way (a removed register that
feeds another removed register, and a kept cone that still reads a removed
register); their mends were not kept, since the edit no longer runs.

* ECO: laid out again from synthesis by ``make ECO_TOP=1`` in release 1.0's
  die and with its pins, around the released slice, with release 1.0's
  settings and stages. Sign-off keeps ports, pins, pin order and outline
  against release 1.0's routed DEF; the ECO goals and the removed-cell list
  went. Setup +106.2 ps at SS, hold +10.5 ps at FF (+64.9 and +10.0 ps on the
  edit of release 1.3.1), 25,947 cells at the top.
* Grade: laid out again at 0.909 ns: setup +74.5 ps (was +74.1 ps), hold
  +9.5 ps (+9.7 ps).
* S256: laid out again. At release 1.3.1's 33.2% density the smaller logic
  gave an 80.352 um spine, so the density went back to 33%, which keeps the
  80.784 um spine and the die of 212.004 x 185.22 um. The first layout passed
  sign-off (setup +123.0 ps, hold +10.8 ps) but failed the view check of
  ``make views`` at ``snoop2_addr[5]`` and ``snoop3_addr[22]`` at SS and TT
  (up to 4.08 ps against 4.0 ps): their pins stand on the west logic column
  and their first buffer 57 um away, and the view lumps the pin's net. The
  buffer on each input pin is now placed at its pin after detailed placement
  (``flow/hpt_top/s256_detail_place.tcl``, 209 buffers), and the longest input
  pin net is 3.9 um. Setup +124.4 ps (release 1.3.1 +122.0 ps), hold +10.2 ps
  (+11.4 ps), global route overflow 6 tracks, no route marker.

These figures come from sign-off runs with ``--record`` in the working build
(figures in ``runs/signoff.csv``), as sign-off refuses ``--release`` with
``--record``.

Own checks and views in the working build
-----------------------------------------

``make eco_checks``, ``make GRADE=8800 grade_own_checks`` and ``make
VARIANT=s256 variant_own_checks`` exited 0 on these layouts, every bad case
failing, and ``make views`` at commit 36c7592 exited 0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Flat timing setup, hold (ps)
     - Least budget spare (ps)
     - View check, largest difference (ps)
   * - ``hpt_top_eco``
     - +77.31, +9.28
     - 22.77 (``u_slice0/snoop_addr[14]`` least input)
     - 3.25 (``snoop2_addr`` at TT), 20,680 figures with the 1.0 GHz top
   * - ``hpt_top_8800``
     - +44.58, +10.00 (+2.20 in shift, ``rst_n`` removal)
     - 21.42 (``u_slice1/bist_fail[0]`` least output)
     - 2.77, 13,573 figures
   * - ``hpt_top_s256``
     - +77.31, +9.27
     - 9.02 (``u_slice0/link_credit`` least input at FF)
     - 3.66 (``ring_out_data`` at TT), 13,573 figures

The handed-off constraints of all three agreed with the checkout's to
0.00 ps at every port. Spine flops: 4,193 at the ECO and the grade, 4,212 at
S256. SLVT shares of the tops: ECO 9.5%, grade 14.5%, S256 5.3%; longest
chains 1,048, 1,048 and 1,052. Mutants 29 of 30 and 19 of 20 and coverage
99.65% of lines and 99.22% of branches at all three. The scan and BIST port
maps of the three tops were generated again (``doc/generated``).


Release run
-----------

From a clean clone of 5953bb0 with the lock's folder beside it, ``build`` an
empty link under ``/var/cache``, threads pinned::

  make signoff NUM_CORES=8 PNR_CPUS=0-14 SYNTH_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release

``make signoff`` exited 0 after 7,699 s. SIGNOFF PASS with the release bars
for all six configurations, ``signoff/pending`` empty, the record check
passing against the recorded figures and the faults check catching every
fault. Every own check passed and every bad case failed::

  hpt_slice: SIGNOFF PASS (release bars)        29 passed
  hpt_top: SIGNOFF PASS (release bars)          30 passed
  hpt_top_eco: SIGNOFF PASS (release bars)      32 passed
  hpt_slice_8800: SIGNOFF PASS (release bars)   30 passed
  hpt_top_8800: SIGNOFF PASS (release bars)     32 passed
  hpt_top_s256: SIGNOFF PASS (release bars)     31 passed

The routed DEFs of the release run equal the working build's, from which the
figures above were recorded: ECO 79a328dd94c2, grade 009571a22e9f, S256
ee70e05f1c01, and release 1.0's top and the slice release 1.3.1's
(b1603d4af7ce, a6e6bf952fee). Later commits (36c7592 and after) change only
S256's port map and documents.

What failed or went unchecked
-----------------------------

* The release run's ``make views`` and ``make layout_digest`` were stopped
  unfinished when the session ended. The views, their checks and the layout
  digest come from the working build (``make views`` exited 0 at 36c7592,
  ``make layout_digest`` exited 0), whose layouts equal the release run's.
* The ECO on the routed top was stopped (section Layouts); the two faults of
  its edit scripts that it showed are not mended in ``eco/scripts``.
* No bench run measures W under an irregular ``axi_wready``, and a harvest's
  pad can still cost one ready cycle.
* tail_to_aw_ns reads 20.1 ns at the ECO, 12.3 ns at the grade and 24.1 ns at
  S256 in sign-off's simulator; not traced.
* CI ran on a fresh clone of 2734010 with HOME unset on four CPUs: 16 steps
  passed in 667 s.
