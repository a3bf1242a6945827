Release 1.1 at 2ae0ffb
======================

Release 1.1 is release 1.0.1 with one functional change, made as an ECO on the
routed ``hpt_top`` of release 1.0.1: a B response while no burst is due is
dropped and recorded in ``HPT_STATUS[8]`` stray_response (review row T1,
interface note section Stray responses). The RTL, bench, constraints and
layout scripts of release 1.0.1 are unchanged, so make still rebuilds its
databases. The RTL change and the new bench cases are the patches
``eco/stray_response.rtl.patch`` and ``eco/stray_response.bench.patch``,
which make applies to a copy under ``build/eco/src``. The reference model does
not model the writer's responses, so it has no patch.

We cloned commit 2ae0ffb into an empty folder, with ``build`` a link to an
empty folder under ``/var/cache``, and ran::

   make signoff NUM_CORES=8 PNR_CPUS=7-14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release
   make views NUM_CORES=8 PNR_CPUS=7-14
   make worst_paths NUM_CORES=8 PNR_CPUS=7-14

``make signoff`` rebuilt both levels of release 1.0.1, synthesized the patched
RTL and proved it equal to that RTL, made the ECO on the routed top, and ran
``signoff run --release`` on ``hpt_slice``, ``hpt_top`` and ``hpt_top_eco``,
then the own checks of both tops. It took 87 minutes, side by side with
the second half of release 1.0.1's run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - Verdict
     - Setup at SS (ns)
     - Hold (ns)
     - Cell area (um2)
   * - ``hpt_slice``
     - the slice of both releases
     - SIGNOFF PASS, 29 passed
     - +0.0986
     - +0.0098
     - 1,837.2
   * - ``hpt_top``
     - the top of release 1.0.1
     - SIGNOFF PASS, 30 passed
     - +0.1538
     - +0.0060
     - 3,469.5
   * - ``hpt_top_eco``
     - the top of release 1.1
     - SIGNOFF PASS, 31 passed
     - +0.0634
     - +0.0059
     - 3,490.1

``make views`` then wrote the views of both releases in 8 minutes, those of
the ECO in ``build/views/hpt_top_eco``, with a manifest naming commit 2ae0ffb,
and the check of the handed-off constraints passed. The ECO's scan and BIST
port map was written on this build by ``make eco_port_map`` (added at commit
13a80cc, after the run).

From the log::

   SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hpt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's figures were first written to ``runs/signoff.csv`` by a run with
``--record`` on the same ECO over the layout of release 1.0 (equal to 1.0.1's
DEF byte for byte), and this run's record check compared every figure with
them and passed. No figure of the other two levels moved.

The ECO
-------

The patched RTL has four more flops (4,198 in the spine, under the plan's
4,200). Synthesis of it by the release's rule gave 17,340 cells, and the
equivalence check proved it equal to the patched RTL. The ECO stage then
compared the two synthesized netlists register by register: 80 registers
have a new next-state function (the writer's outstanding count, ``REC_HEAD``,
axi_error, drain and harvest-end state, the lost-line count, three harvest
status bits and one bit of the ring's read data), and four are new
(``u_axi_writer.nothing_due``, ``u_axi_writer.stray_response``,
``u_regs.copy_flags[6]`` and ``u_regs.u_status_xfer.held_data[208]``). Their
fan-in cones were copied into the routed database, the gates left without a
load were removed, the new cells were placed beside their loads with every
start cell locked, the repairs worked on the new nets only, and the changed
nets were routed again incrementally. The new flops joined the spine chains
nearest to them on their own clock.

The frozen check holds the ECO's layout to the routed top of release 1.0.1.
Ports, pins, pin order, outline and placement are kept; the 400 removed cells
are listed as exceptions, each with the reason that the ECO replaced its
cone. Its figures against the top's 25,381 placed cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells_added
     - at most 650
     - 631 (406 cone cells, 4 of them flops, 177 slew and 48 setup buffers)
   * - cells_removed
     - at most 400
     - 400
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 1,530
     - 1,495

The slices are untouched. The slice cell in the ECO's GDS, with the 172 cells
below it, equals the one in release 1.0.1's GDS shape by shape at the same
four places, and the slice's abstract, Liberty and GDS that the ECO reads
carry the checksums that the top's run recorded (``make eco_slices``, whose
bad case fails on all five items).

Timing before and after
-----------------------

From ``make eco_paths`` on this build (the rule was added at commit 5ca8385,
after the run). Worst slack of the whole top, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - func
     - +153.8 ps
     - +63.4 ps
     - +6.0 ps
     - +5.9 ps
   * - bist
     - +153.8 ps
     - +63.4 ps
     - +6.0 ps
     - +5.9 ps
   * - shift
     - +4,740.9 ps
     - +4,740.7 ps
     - +6.0 ps
     - +5.9 ps

Worst five setup paths through the changed logic, func at SS (bist gives the
same five)::

   #  Slack (ps)  Start                                      End                                        Through the change
   1  63.4        u_axi_writer.outstanding[0]$_SDFF_PP0_/QN  u_axi_writer.outstanding[23]$_SDFF_PP0_/D  24 of 26 cells new
   2  65.9        u_axi_writer.outstanding[0]$_SDFF_PP0_/QN  u_axi_writer.outstanding[22]$_SDFF_PP0_/D  24 of 26 cells new
   3  119.1       u_axi_writer.outstanding[0]$_SDFF_PP0_/QN  u_axi_writer.outstanding[21]$_SDFF_PP0_/D  21 of 23 cells new
   4  119.6       u_axi_writer.outstanding[0]$_SDFF_PP0_/QN  u_axi_writer.outstanding[19]$_SDFF_PP0_/D  21 of 23 cells new
   5  124.8       u_axi_writer.issue_line[0]$_SDFF_PP0_/QN   u_control.st_lost_lines[22]$_SDFF_PP0_/D   25 of 27 cells new

The outstanding count now subtracts the accepted response, not the raw one,
and synthesis mapped its 24-bit update as a ripple chain. With the start
cells locked the repair could not restructure it, so the ECO spends 90 ps of
the top's setup slack there. The path still meets sign-off and flat timing,
but it is below the 100 ps margin that the top's own layout flow repairs to.
The worst hold paths that end at changed registers are scan-shift paths into
their scan inputs (+14.2 ps at FF), and the worst hold path through a new
cell has +24.9 ps.

Own checks
----------

Every own check passed on both tops. On the ECO's layout (``make
eco_checks``, part of ``make own_checks``):

* Flat timing with the four slices: worst setup +63.35 ps in func and bist at
  SS, worst hold +9.76 ps at FF in every mode, shift setup +4,740.65 ps.
* Layout targets: SLVT 1,226 of 25,612 cells (4.8%), 20 chains with the
  longest 1,050 flops, the reserved M6 bands free, the slice's utilization,
  outline and channels as before.
* Scan shift through all 20 chains of the ECO's netlist, the BIST log on all
  18 RAMs with the patched bench (7,699 cycles), the four-state check on the
  patched RTL and the ECO's netlist, and the slice check with its bad case.

The flat timing of release 1.0.1's top gave the same figures as its own run
(+81.90 ps setup, +9.76 ps hold).

Estimates and checks not run
----------------------------

* Every timing, power and IR-drop figure that touches the 18 RAMs rests on
  their typical-only views with a 10% derate.
* The deck samples windows, as in release 1.0.1.
* The handed-off constraint files of ``hpt_top`` were written and checked on
  release 1.0.1's layout only, and ``make views`` writes none for the ECO's
  layout.
* The reference model has no writer, so the stray responses are checked by
  the bench against the interface note alone.
