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
