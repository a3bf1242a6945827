Release 1.0 at 4d28057
======================

Release 1.0 is commit 4d28057, the commit of the closure run (run record
Closure run at 4d28057). In that clean checkout, after ``make signoff``, we ran
the release bars on the same build, the slice first and then the top, each
into a folder of its own so that the closure run's folders stayed as they
were::

   signoff run signoff/hpt_slice.toml --release -j 4 --out build/signoff/hpt_slice.release
   signoff run signoff/hpt_top.toml --release -j 6 --out build/signoff/hpt_top.release

The slice's took 26 minutes and the top's 40, side by side with the closure
run's own checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Failed
   * - ``hpt_slice``
     - SIGNOFF FAIL
     - 28 passed
     - goals: ``outline_height_per_width``
   * - ``hpt_top``
     - SIGNOFF FAIL
     - 29 passed
     - levels: the slice's run is OPEN

From the reports::

   ERROR goals        2 of 3 items passed, 0 s
           error outline_height_per_width: this run measured no figure height_um; it has ...
   SIGNOFF FAIL hpt_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail hpt_slice: build/signoff/hpt_slice/report.json says OPEN
   SIGNOFF FAIL hpt_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

At a release nothing may be open, so the two items that ``signoff/pending``
lists fail instead of standing open. They are the same two as in the closure
run: the locked outline goal, which names figures that no run measures, and
the top's levels check, which needs the slice to pass. Every other check
passed at both levels with the release bars, mutants included (the testbench
has no extra bench, so the release counts the same runs), and every figure
equals the closure run's.

Release 1.0 is therefore handed over with these two items open, and the design
is not signed off. The hand-off views come from this build (``make views``,
whose manifest names commit 4d28057).

Estimates and checks not run
----------------------------

* Every timing, power and IR-drop figure that touches the 18 RAMs rests on
  their typical-only views with a 10% derate, and the RAMs have no layout in
  the GDS.
* The deck ran on 36 of the slice's 63 windows and 76 of the top's 380, as
  sign-off samples them.
* The kit has no LVS deck and no antenna rules: sign-off traced the metal and
  vias of the GDS to the cells' pins and extracted no device.
* Capture mode is not timed; ``scan_en`` and ``scan_mode`` are held by case
  analysis in every mode.
