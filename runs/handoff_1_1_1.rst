Hand-off views of release 1.1.1
===============================

Release 1.1.1 changes only the hand-off views. The ECO's top of release 1.1
gets constraint files of its own, and every layout hands over one SPEF in
place of three equal copies. The layouts and sign-off runs are release 1.1's,
and nothing upstream of the views was redone.

We copied the complete build of the release 1.1 run at 2ae0ffb (``cp -a``,
no links), cloned commit 913eba9 next to it with ``build`` pointing at the
copy, and ran::

   make -n views NUM_CORES=4 PNR_CPUS=8-11
   make views NUM_CORES=4 PNR_CPUS=8-11

on four cores. ``make -n`` listed only the steps of the SPEF views, the two
constraint checks, the manifest and the three bad cases, and no layout stage,
synthesis or sign-off run. After the run, no file outside ``build/views``,
``build/content`` and the bad cases' folders was newer than its start, and the
``6_final`` files of both levels, the ECO's ``6_final`` files, and the three
runs' ``report.json`` and SPEF files were byte for byte those of the release
1.1 build. A second ``make -n views`` had nothing to do.

``make views`` took 15 minutes 46 seconds:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - SPEF views of the three layouts and the extraction bad case
     - 8 s
   * - constraints of ``hpt_slice`` and ``hpt_top``, 18 files
     - 7 min 18 s
   * - constraints of the ECO's top, 9 files
     - 6 min 1 s
   * - manifest
     - 6 s
   * - bad cases of the constraints, slice and ECO
     - 2 min 12 s

Constraints of the ECO
----------------------

The views of release 1.1 had no constraint files for ``hpt_top_eco``, and the
integration notes said that the top's files of release 1.0.1 were not timed
on the ECO's layout. We timed them there (``handoff_sdc.py --check`` with
release 1.0.1's ``hpt_top`` files on the ECO's netlist and SPEF), and every
mode and corner failed::

   FAIL handoff_sdc_hpt_top_eco_func_SS: slack differs by 0.20 ps at scan_in[10] setup, more than 0.01 ps
   FAIL handoff_sdc_hpt_top_eco_func_TT: slack differs by 0.31 ps at axi_wdata[106] hold, more than 0.01 ps
   FAIL handoff_sdc_hpt_top_eco_func_FF: slack differs by 0.09 ps at worst hold, more than 0.01 ps

The cause is the reference register. The register nearest the mean arrival
on the ECO's layout at SS is ``u_staging.g_ram[0].u_ram.rdata[119]`` for
``clk`` (1,114 delays) and ``u_regs.head[6]`` for ``ring_clk`` (200 delays),
where release 1.0.1's files name ``u_staging.g_ram[1].u_ram.rdata[6]`` and
``u_regs.copy_parity[34]``. ``make views`` now writes the ECO's files from
its own timing session and checks them as the release's
(``hpt_top_eco/sdc_check.txt``)::

   PASS handoff_sdc_hpt_top_eco_func_SS: worst and per-port slacks within 0.00 ps
   INFO handoff_sdc_across_hpt_top_eco_func_FF: the SS file read at FF moves the slack by 0.51 ps at axi_awaddr[32] hold

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Checkout's constraints, setup and hold (ps)
     - Release 1.0.1's files, largest difference (ps)
     - ECO's files, largest difference (ps)
   * - func and bist, SS
     - 63.35, 27.83
     - 0.20
     - 0.00
   * - func and bist, TT
     - 249.49, 14.10
     - 0.31
     - 0.00
   * - func and bist, FF
     - 297.94, 5.86
     - 0.09
     - 0.00
   * - shift, SS
     - 4740.65, 27.83
     - 0.20
     - 0.00
   * - shift, TT
     - 4831.05, 14.10
     - 0.31
     - 0.00
   * - shift, FF
     - 4880.16, 5.86
     - 0.09
     - 0.00

Both bad cases failed on the ECO's files as on the slice's::

   FAIL handoff_sdc_hpt_top_eco_func_SS: slack differs by 5.00 ps at snoop0_valid setup, more than 0.01 ps
   FAIL handoff_sdc: build/eco/handoff_sdc_bad/sdc/hpt_top.bist.ss.sdc: 'source' is no plain SDC command
   FAIL handoff_sdc: handed session of hpt_top_eco bist at SS did not finish (at_mean_arrival is defined after reading ...)

The release's 18 files and their ``sdc_check.txt`` came out byte for byte as
in the release 1.1 views.

One SPEF per layout
-------------------

Each sign-off run writes ``SS.spef``, ``TT.spef`` and ``FF.spef`` from one
extraction (``parasitics/SS.tcl``, ``define_process_corner -ext_model_index
0 X``), since the kit's rules hold one model, and the three files are equal.
The views now hold one file per layout, written only while the run's three
files are one file::

   PASS one_extraction: SS.spef, TT.spef, FF.spef of build/signoff/hpt_top_eco/parasitics are one file (sha256 bdc60124...)

and the manifest checks it again and gives the corners that each file serves.
The evidence and what the chip's tools should load are in the integration
notes (section Extraction corners).

.. list-table::
   :header-rows: 1

   * - Layout
     - Release 1.1 views
     - Release 1.1.1 views
   * - ``hpt_slice``
     - ``hpt_slice_{ss,tt,ff}.spef``, 3 x 17,024,775 bytes
     - ``hpt_slice.spef``, 17,024,775 bytes
   * - ``hpt_top``
     - ``hpt_top_{ss,tt,ff}.spef``, 3 x 40,441,837 bytes
     - ``hpt_top.spef``, 40,441,837 bytes
   * - ``hpt_top_eco``
     - ``hpt_top_{ss,tt,ff}.spef``, 3 x 41,240,296 bytes
     - ``hpt_top.spef``, 41,240,296 bytes, and 9 constraint files

The bad case (``make one_extraction_bad``) copies the slice run's parasitics,
appends one digit to the first net's total capacitance in ``TT.spef`` and
leaves a per-corner copy in its views. Both checks refused it::

   FAIL one_extraction: build/handoff/one_extraction_bad/parasitics/TT.spef differs from SS.spef from line 36464 on, ...
   - hpt_slice/hpt_slice_tt.spef is in the views but not listed
   MANIFEST FAIL: 2 problems

The second line comes from a run of the bad case alone at fd2f58a, which
added it. The manifest of ``make views`` lists 57 files and names no problem.

Not checked
-----------

* The handed-off files were timed only in OpenSTA sessions like sign-off's.
  No other timer read them.
* The clone was at 913eba9. Commits of the testbench, the RAM models and the
  ECO's bench patch that landed after it make ``make -n views`` list the
  netlist BIST run, the scan shift and the ECO's patched sources again.
  They were not run here, and they feed none of the views that this run
  changed.
