Release 1.3.1
=============

Release 1.3.1 mends two faults of the spine in the three tops that carry
them: the 1.0 GHz top with the stray-response ECO (``hpt_top_eco``), speed
grade 8800 (``hpt_top_8800``) and S256 (``hpt_top_s256``). The slices of
both grades and release 1.0's top, which the ECO starts from, keep their
layouts (design review, rows W1 and W2).

W after a host stall
--------------------

A packer write took its RAM and the writer's read of that RAM waited a
cycle, and no read could start ahead of W, because a beat that reached a
collar register still holding the one before it was dropped and replayed.
Every read that met a write cost a W cycle. When the packer's writes follow
W's pace (staging full after a stall) or a steady rate below a beat a cycle,
the reads meet the writes in a fixed phase and W runs at the packer's rate.

The mend (``eco/w_beats.rtl.patch``) keeps the read order and the replay but
lets both RAMs start a read in the same cycle and a read start one beat ahead
of W, where the beat before it in its RAM is sure to leave its collar
register in time if W stays ready (plan, section Staging buffer). A RAM takes
at most one write in two cycles, so a read that waited catches up before its
beat is due. No flop is added: the spine counts 4,198 at the ECO and the
grade and 4,217 at S256.

A unit harness of packer and staging (records in slice order, AW two cycles
after a line completes) found the lock after 69 of 301 stall lengths from 100
to 400 cycles at four records a cycle, and after every one at two and three
records a cycle; with the mend none locked, and random ready and record
patterns sent every record in order. A variant that parked a beat in the
RAM's output instead of replaying it, and gated the early read with the last
cycle's accept, removed the re-read after a stall but locked at 0.800 beats a
cycle after a 132-cycle stall in the bench, and was dropped. The mend leaves
one empty ready cycle, two cycles after a stall ends, while the beat that
waited in its collar register is read behind again; the bench allows that
one cycle in the first three after a stall and none later.

Harvest before an enable of 0
-----------------------------

When ``HPT_CTRL`` = 0x3 and 0x0 reach the clk side in one transfer, the
copies took enable 0 at the update but the harvest pulsed a cycle later and
met tracking already off. The mend (``eco/transfer_harvest.rtl.patch``)
fires every command that a transfer carries in the cycle of the update, while
``track`` still follows the copies from before the transfer. The first form
fired only the harvest, which would have broken the rule that a transfer's
commands reach control in one cycle with error_clear first. It was changed
after the ECO's first layout and before any sign-off.

The new paths from the held ring bundle into ``u_regs.cmd_*`` failed hold in
shift at SS, TT and FF by up to 72.7 ps in a first sign-off probe of the ECO.
In shift every flop takes its scan input, so the shift constraints now drop
that hold check as they do for ``u_regs.cfg_*`` and ``u_regs.count_*``.
Release 1.0's top, rebuilt from the changed constraint, gave the DEF of
release 1.2.1 again (SHA-256 b1603d4af7ce).

Tests
-----

The ECO's bench patch (``eco/w_rate_harvest.bench.patch``), which speed
grade 8800 and S256 take too, adds two tests that ride in existing runs, so
that every configuration keeps twelve runs:

* ``+test=stall +w_after_stall``: after the stall test and a reset of both
  domains, stalls of 134, 132, 130 and 100 cycles (518, 516, 514 and 484 in
  S256) at four records a cycle, then a 140-cycle stall (524) followed by two
  records a cycle, and one followed by three with a second stall. Each must
  carry a beat in every ready cycle while a line waits (one re-read allowed),
  drop no write and drain within the plan's B / (4 - R) and 16 cycles.
* ``+test=harvest_hot +harvest_then_disable``: 92 pairs of ``HPT_CTRL`` =
  0x3 then 0x0, at gaps of 1 to 12 ring cycles with and without requests for
  other stops between, each at four phases; every harvest must start, and
  tracking must then stop.

The stall run also gains the harvests whose last marker waits behind a full
staging buffer, which S256's bench patch carried until now: with the mended
staging the stall run's timing no longer caught mutant 12 (the packer's
marker test without ``harvest_busy``) at the ECO and the grade, and sign-off's
mutant check at the ECO went to 28 of 30. With these harvests it is caught
again (29 of 30, 19 of 20). S256's patched bench is unchanged byte for byte.

Sign-off's faults at the ECO and the grade leave one RTL patch out of the
sources: ``w_beats_unmended`` must fail the stall run and
``transfer_harvest_unmended`` the harvest_hot run. The grade's first faults
check failed because the faults' copies found the patched sources up to date
(the content of every file still listed was unchanged); the patch list is now
a dependency of the copy, and both faults were then caught.

.. list-table::
   :header-rows: 1

   * - Case (1.0 GHz ECO, S256 in brackets)
     - Release 1.3
     - Release 1.3.1
   * - 132-cycle stall (516) at four records a cycle
     - 0.667 beats a cycle, 960 writes dropped (the same)
     - 0.999, one re-read, none dropped (the same)
   * - 140-cycle stall (524), then two records a cycle
     - 0.509 beats a cycle, backlog never drains (0.503)
     - drained in 255 cycles, plan 283 (1,023)
   * - the same at three records a cycle, second stall
     - 0.749, never drains, 387 dropped (0.750, 1,539 dropped)
     - drained in 481 cycles, plan 567, none dropped (2,017)
   * - ``HPT_CTRL`` pairs refused
     - 20 of 92 (20)
     - 0 of 92 (0)

The release 1.3 column comes from the bench with the two tests on the
sources without the two RTL patches (S256 with its RTL patch of release 1.3),
in the simulator.

Layouts
-------

* ECO: the ECO on release 1.2.1's routed ``hpt_top`` with the three RTL
  patches copies 634 cells into 119 endpoints and adds 261 slew, 49 setup and
  one hold buffer: 945 cells added, 524 removed, none moved or resized, and
  2,111 nets with new wires by sign-off's count (the ECO takes out those of
  1,511). Sign-off: setup +64.9 ps at SS (the stray-response ECO's
  outstanding count, whose cone the ECO copies again; it was +109.8 ps),
  hold +10.0 ps at FF.
* Grade: laid out again from synthesis at 0.909 ns with the 1.0 GHz pins and
  outline: setup +74.1 ps (was +73.7 ps), hold +9.7 ps (+9.0 ps).
* S256: laid out again. At 33% density beside the RAMs the mended logic grew
  the spine by 0.432 um to 81.216 um, and that route left 576 cut markers on
  V7 under the supply straps; at 33.2% the floorplan is release 1.3's (die
  212.004 x 185.22 um) and the route has none. Setup +122.0 ps (was
  +129.3 ps), hold +11.4 ps (+10.4 ps).

These figures come from sign-off runs with ``--record`` in the working build
(figures in ``runs/signoff.csv``), as sign-off refuses ``--release`` with
``--record``.

Release run
-----------

From a clean clone of 28c0e69 with the lock's folder beside it, ``build`` an
empty link under ``/var/cache``, threads pinned::

  make signoff NUM_CORES=8 PNR_CPUS=0-14 SYNTH_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release
  make views NUM_CORES=8 PNR_CPUS=0-14 SYNTH_THREADS=8
  make layout_digest

``make signoff`` exited 2 after 7,377 s. SIGNOFF PASS with the release bars
for all six configurations, ``signoff/pending`` empty, the record check
passing against the recorded figures and the faults check catching every
fault:

::

  hpt_slice: SIGNOFF PASS (release bars)        29 passed
  hpt_top: SIGNOFF PASS (release bars)          30 passed
  hpt_top_eco: SIGNOFF PASS (release bars)      32 passed
  hpt_slice_8800: SIGNOFF PASS (release bars)   30 passed
  hpt_top_8800: SIGNOFF PASS (release bars)     32 passed
  hpt_top_s256: SIGNOFF PASS (release bars)     31 passed

The exit came from the grade's own checks: the flat timing bad case asks
every slice input for a least input delay of 60 ps, and on the new grade top
``u_slice0/scan_in[0]`` changes 67.52 ps after the mean at FF, so that slice
passed and the check that every slice fails stopped the grade's own checks
there. Commit bfdb130 raises the bad case to 120 ps, above the largest least
input of any slice (78.58 ps, ``bist_mode`` into ``u_slice0``). In the same
build, at bfdb130, ``make GRADE=8800 grade_own_checks`` then exited 0: flat
timing, its bad case (91 failures), targets, scan shift, BIST log and the
four-state check with their bad cases. Every other own check of the run, at
1.0 GHz, at the ECO and at S256, passed and every bad case failed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off setup, hold (ps)
     - Flat timing setup, hold (ps)
     - Least budget spare (ps)
     - Mutants
   * - ``hpt_top_eco``
     - +64.9, +10.0
     - +64.89, +9.28
     - 21.93
     - 29 of 30, 19 of 20
   * - ``hpt_top_8800``
     - +74.1, +9.7
     - +44.58, +9.71 (+2.80 in shift)
     - 22.57
     - 29 of 30, 19 of 20
   * - ``hpt_top_s256``
     - +122.0, +11.4
     - +77.31, +9.27
     - 1.39 (``u_slice0/link_credit`` at FF)
     - 29 of 30, 19 of 20

Coverage is 99.65% of lines and 99.23% of branches at all three. The grade's
way RAM loop holds +53.55 ps and its ring crossing +157.03 ps. SLVT shares
of the tops: ECO 11.6%, grade 15.9%, S256 11.2%; longest chains 1,050, 1,049
and 1,054.

``make views`` exited 0 after 3,475 s. The view check compared 20,680
figures at 1.0 GHz (largest difference 3.13 ps), 13,573 for the grade
(2.50 ps) and 13,573 for S256 (3.94 ps), against the tolerance of 4.0 ps, and
every bad case failed.

``make layout_digest`` exited 0: the DEFs and GDS of both slices and of
release 1.0's top equal release 1.2.1's, the ECO's and the grade's tops are
listed as changed with their reason, and S256's top as new. The release
run's DEFs of the three changed tops equal the working build's, from which
the figures were recorded (SHA-256 974dafb3a3ef, dbb84c13765e and
20afc0503e7f).

CI ran on a fresh clone of 28c0e69 with HOME unset on three CPUs beside the
release run: 16 steps passed in 870 s.

What failed or went unchecked
-----------------------------

* A release run started at d2bd4c3 was stopped after its layouts when the
  surviving mutant 12 was found; the run above is the second.
* The pad that closes a harvest writes both beats in one cycle and can cost
  one ready cycle; no test measures it.
* Under an irregular ``axi_wready`` the replay still costs ready cycles, as
  the plan says.
* tail_to_aw_ns reads 20.1 ns at the ECO and 24.1 ns at S256 in sign-off's
  simulator (32.1 and 28.1 ns recorded in release 1.3); not traced.
