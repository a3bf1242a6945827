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
