Release 1.2.1
=============

Release 1.2.1 keeps release 1.2's function, RTL, locked bench and targets and
mends the slice boundary as it is handed over: timing views that agree with
flat timing, port budgets that the tops meet at both grades, and hold at the
grade slice's inputs that does not hang on which register a session takes as
the budgets' reference. Every layout of both grades changes with it.

Findings on release 1.2's layouts
---------------------------------

These runs read the layouts and sign-off runs of release 1.2's run at d6d74aa.

*Timing views.* The slice's views were written after ``extract_parasitics``
without reading its result, so the timer saw no wires. With the slice's SS
view in the top, and flat timing as reference, every slice pin differed:

.. list-table::
   :header-rows: 1

   * - Slice pins, func at SS
     - View's slack less flat slack (ps)
   * - inputs, setup
     - -55.0 to -20.3
   * - inputs, hold
     - +31.1 to +60.2
   * - outputs, setup
     - +58.0 to +126.0
   * - outputs, hold
     - -112.6 to -51.1

The view's clock latency was 93.2 to 146.8 ps against 138.2 to 182.8 ps with
the extraction read, and ``bist_mode`` had no arc at all, because the view
kept the functional case analysis on a pin that the top drives from a
register. Read from the flow's own extraction the differences fell to about
8 ps, and from sign-off's extraction to 0.6 ps at every register-launched
pin. The top's views, written over the slice's views, then stood up to 185 ps
off flat timing on the paths through the slices' scan pins, and up to 14.6 ps
on ``axi_wdata``, where the router's timer took two inputs of an
``AO32x2_ASAP7_75t_L`` on one net as switching together. Written flat and with
that timing setting off (tools/README.rst), the top's views stood within
2.95 ps and the slice's within 1.43 ps, every figure over 1 ps at a long net
at the pin.

*Port budgets.* Flat timing against the slices' own budgets, newly measured at
every slice pin, found the 1.0 GHz tops short where the chip's test pins drive
the slice: ``u_slice3/scan_in[3]`` changed 31.23 ps after the slice's mean at
FF against 50 ps, ``scan_in`` arrived up to 707 ps after the mean at SS
against 550 ps, the top needed ``scan_out`` 116 ps earlier than the 550 ps
budget gives it, and in shift ``rst_n`` came up to 1.2 ns late. The grade's
budgets all held on its layouts.

*Reference register.* At SS, 479 of the grade slice's registers lie within
0.5 ps of the mean clock arrival, with early arrivals from 152.4 to 156.9 ps.
Sign-off, reading its own database in the router's timer, took
``u_update.ahead1_entry[133]``; a session that reads the netlist took
``u_queue.g_entry[21].data[37]``, 3.1 ps earlier, and read the slice's input
hold as -1.15 ps where sign-off read +1.97 ps. Resolved on sign-off's
database, the handed-off constraints give sign-off's slacks exactly.

Development runs
----------------

Built from the release's scripts in a working build, one level at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS (ps)
     - Hold (ps)
   * - 1.0 GHz slice, new scan and shift budgets
     - FAIL: record only (figures moved)
     - +27.3 (``scan_in[0]``, 750 ps outside)
     - +9.9 at FF
   * - 1.0 GHz top over it, slice views with wires
     - FAIL: levels and record only
     - +111.2
     - +10.5 at FF
   * - grade slice with the input hold stages
     - SIGNOFF PASS
     - +35.9
     - +28.3 at SS (was +2.0), +7.4 at FF
   * - grade top over it
     - all checks passed up to drc
     - 
     - 

The input hold stages of the grade's slice found the earliest of the
candidate references at 152.4 ps (SS) and 88.0 ps (FF), asked 5.5 and 3.3 ps,
and added 36 and 7 buffers (2.62 and 0.51 um2). Flat timing with the new
budgets on the 1.0 GHz layouts passed every budget, but the top needed
``u_slice1/sts_lost[1]`` held 7.63 ps after the slice's mean against the
8 ps that a least output of zero promised, so both grades' slices now promise
-20 ps (plan, section Budgets that both sides meet).

First clean run at 46ed3fa
--------------------------

Commit 46ed3fa was cloned into an empty folder, with the lock's folder beside
it and ``build`` a link to an empty folder under ``/var/cache``, and run as
the release run below is run. ``make signoff`` rebuilt all five
configurations from the RTL and ran ``signoff run --release`` on each, 4,283 s
in all:

* SIGNOFF PASS with the release bars at ``hpt_slice`` (29 checks passed),
  ``hpt_top`` (30), ``hpt_top_eco`` (31), ``hpt_slice_8800`` (30) and
  ``hpt_top_8800`` (31), each with the figures of the record runs at 478487e.
* The 1.0 GHz own check of flat timing failed, and with it ``make signoff``:
  in func and bist at SS the top delivered ``u_slice2/ctl_parity_inject``
  609.62 ps after that slice's mean against its 550 ps input budget
  (-59.62 ps), and needed ``u_slice0/link_valid`` 577.88 ps before the next
  edge against 550 ps (-27.88 ps). Every other budget, every least input and
  every flat slack passed (worst setup +61.22 ps, worst hold +3.92 ps at FF in
  shift). The other 1.0 GHz own checks did not run, since make stops at the
  first failure. The grade's own checks all passed; its tops met their 600 ps
  with 70.78 ps to spare.
* ``make views`` stopped at the top's SS timing view: its rule passed the log
  name broken over a line, so the shell wrote to the log folder. ``make
  layout_digest`` stopped at its arguments, where a reason's apostrophe ended
  the single quotes.

The path reports show the cause of the two budget misses. The register of
``ctl_parity_inject`` in the spine's control block is clocked 314 ps after the
clock's root at SS, 64 ps after ``u_slice2``'s mean, and drives eight buffers
in a chain across the die; ``link_valid`` fans out through an ``AND4x1`` and
six buffers to the link receiver's enables. Each path had about 200 ps of
setup slack in the top's own timing, which times the slices through their
views, so nothing in the top's layout shortened it. Release 1.2's top had met
550 ps on these pins. The 1.0 GHz data ports now take 680 ps outside each way
(27da839; plan, section Budgets that both sides meet), which makes the 1.0 GHz
slice, its top, the ECO's top and the grade's top (which takes the 1.0 GHz
top's pins) new layouts again. The two make rules were mended (5b4501c).

``make views`` run again on that build with the mended rules handed over the
1.0 GHz views and stopped at the grade top's bad case of the hand-off
constraint check: the 5 ps move of ``snoop0_valid``'s input delay read
5.26 ps at that port where the rule asked for 5.00 ps. The bad case now asks
for 5 ps and more at that port (47dd1f3); the 0.26 ps was not traced.

Second record build
-------------------

The layouts were built again in a working build from 27da839 on, level by
level, and each configuration signed off with ``--record``:

* The 1.0 GHz slice with 680 ps outside on the data ports: SIGNOFF PASS,
  setup +54.6 ps at SS, hold +22.0 ps at SS and +2.5 ps at FF (``scan_in[1]``
  into a queue register), 9,828 placed cells.
* The 1.0 GHz top over it: SIGNOFF PASS, setup +131.9 ps, hold +1.93 ps at FF
  at ``snoop3_addr[21]``. Flat timing met every slice budget, but read
  -8.97 ps of hold at FF at the same input. Its session counts the top's
  budgets from the mean over the slices' registers as well, and took a
  register inside ``u_slice3`` 10.9 ps earlier than sign-off's reference
  (review table, row V4).
* The ECO on that top: 607 cells added, 387 removed, 1,443 nets rerouted,
  setup +110.8 ps, hold +2.0 ps at FF.

The 1.0 GHz top then got input hold stages on its routed database (d3b4ce9):
162 buffers at FF with the func constraints, after which flat timing held in
func and bist (+9.28 ps at FF) but read -1.31 ps in shift at FF from
``bist_start`` to its synchronizer, which func leaves to the crossings'
bounds. A third stage in shift at FF (f09ff5f) added 14 buffers. The slice's
DEF did not change with the stages, which pass it through, and the grade's
DEFs were rebuilt byte for byte the same.

With the three stages, flat timing of the 1.0 GHz top held in every mode
(+9.28 ps at FF) and met every slice budget, and the top's and the ECO's
sign-off runs were recorded anew (0a8dd30). A second clean run was started at
0a8dd30 and stopped after the 1.0 GHz slice and top had passed with the release
bars, because the grade's own flat timing, run beside it on the working build,
read -2.29 ps of hold at FF at ``snoop1_addr[30]``: the grade's top had been
rebuilt with the new 1.0 GHz top's pins and held its inputs with +7.3 ps in
sign-off. It takes the same two func stages (7e75bc5, 128 buffers at FF), and
its sign-off was recorded anew (16f1e58). The bad cases of the hand-off
constraint check now ask for a move of 4 to 7 ps at the edited port, since a
5 ps move read 5.26 ps on the grade's top and 4.97 ps on the ECO's.

Figures recorded in ``runs/signoff.csv`` at 16f1e58:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at SS, at FF (ps)
     - Placed cells
   * - ``hpt_slice``
     - +54.6
     - +22.0, +2.5
     - 9,828
   * - ``hpt_top``
     - +113.6
     - +29.9, +9.9
     - 25,771
   * - ``hpt_top_eco``
     - +109.8
     - +29.9, +9.9
     - 25,995
   * - ``hpt_slice_8800``
     - +40.7
     - +27.0, +10.0
     - 9,976
   * - ``hpt_top_8800``
     - +73.7
     - +28.6, +9.0
     - 25,555

Release 1.2.1 at 5ef164a
------------------------

Commit 5ef164a was cloned into an empty folder, with the lock's folder beside
it for the lock check and ``build`` a link to an empty folder under
``/var/cache``, and run in one shell, one command after the other::

   make signoff NUM_CORES=8 PNR_CPUS=0-14 SYNTH_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release
   make views NUM_CORES=8 PNR_CPUS=0-14 SYNTH_THREADS=8
   make layout_digest

``make signoff`` rebuilt both 1.0 GHz levels and the ECO from the RTL, then
both levels of the grade, ran ``signoff run --release`` on all five
configurations, the own checks of both grades, and printed every verdict.
It exited 0 after 5,068 s (84.5 minutes).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, release bars
     - Setup at SS (ns)
     - Hold, worst corner (ns)
     - Cell area (um2)
   * - ``hpt_slice``
     - SIGNOFF PASS, 29 passed
     - +0.0546
     - +0.0025 (FF)
     - 1,845.0
   * - ``hpt_top``
     - SIGNOFF PASS, 30 passed
     - +0.1136
     - +0.0099 (FF)
     - 3,473.7
   * - ``hpt_top_eco``
     - SIGNOFF PASS, 31 passed
     - +0.1098
     - +0.0099 (FF)
     - 3,494.8
   * - ``hpt_slice_8800``
     - SIGNOFF PASS, 30 passed
     - +0.0407
     - +0.0100 (FF)
     - 1,848.3
   * - ``hpt_top_8800``
     - SIGNOFF PASS, 31 passed
     - +0.0737
     - +0.0090 (FF)
     - 3,494.7

From the log::

   SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hpt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS hpt_slice_8800: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top_8800: 31 passed; not applicable: antenna, rebuilt, faults

``signoff/pending`` is empty. The lock check passed at all five, and the
record check compared every figure with ``runs/signoff.csv`` and passed at
each (24 items a run): the layouts came out byte for byte those of the record
runs (slice, top and ECO DEF SHA-256 a6e6bf952fee, b1603d4af7ce,
84771e61ef9d; the grade's 8c31428cafab and 2df805a92a52). The ECO added 611
cells and removed 387, moved or resized none, and rerouted 1,449 nets.
Mutants read 29 of 30 and 19 of 20 at the slice, the top and the ECO and at
the grade's slice, 28 of 30 and 19 of 20 at the grade's top.

Every own check passed and every bad case failed as it must, at both grades:
flat timing at 1.0 GHz worst setup +77.31 ps, worst hold +9.28 ps at FF, every
slice budget with 21.91 ps or more to spare (ECO alike); at the grade +44.58 ps,
+9.04 ps at FF in func and +0.59 ps at FF in shift (``bist_mode`` into
``u_control.record_stop``), every slice budget with 24.31 ps or more.

``make views`` exited 0 after 2,295 s. The view check compared 20,680 figures
at 1.0 GHz (largest difference 3.11 ps) and 13,573 at the grade (3.49 ps)
against the 4.0 ps tolerance, none failed, and its bad case failed at the two
moved arcs only. The hand-off constraint check passed every level, mode and
corner to 0.00 ps against the checkout's constraints and sign-off's slacks,
and its bad cases failed. ``make layout_digest`` exited 0: all ten DEFs and
GDS differ from release 1.2's, each listed with its reason. The reasons that
the make file gives name the budgets and the views; the tops' DEFs changed
also by their input hold stages, and the grade's top by the new 1.0 GHz top's
pins. The whole run took 7,378 s.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 6f1bae2 (the release commit with records and
pictures after it), without the lock's folder beside it, with ``HOME`` unset
and seven CPUs, passed 13 steps in 283 s.

Not run or left open
--------------------

* Thin hold that passes: the 1.0 GHz slice's ``scan_in`` +2.5 ps at FF in its
  own sign-off, and the grade's flat timing +0.59 ps at FF in shift; the
  grade's top has no shift input hold stage.
* The tops' layouts do not see the slice budgets; the 680 ps leave the
  1.0 GHz top 108 ps at inputs and 53 ps at outputs on this build.
* ``worst_paths`` and ``eco_paths`` were not run at this commit.
