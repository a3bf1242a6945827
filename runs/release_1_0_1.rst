Release 1.0.1 at c8782f2
========================

Release 1.0.1 is commit c8782f2 on the branch ``release-1.0.1`` (tag
v1.0.1). It is release 1.0 with the corrected locked outline goal, which now
divides ``die_height_um`` by ``die_width_um``, an empty ``signoff/pending``,
RAM faults in the bench's bist run, a sharpened harvest_hot run, hand-off
constraints that read without the sign-off command, and flat timing that
compares layouts by content. The RTL, the constraints and the layout flow are
those of release 1.0, so both levels rebuilt the same layouts.

We cloned that commit into an empty folder, with ``build`` a link to an empty
folder under ``/var/cache``, and ran::

   make signoff NUM_CORES=8 PNR_CPUS=0-7 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release
   make views NUM_CORES=8 PNR_CPUS=0-7
   make worst_paths NUM_CORES=8 PNR_CPUS=0-7

``SIGNOFF_ARGS=--release`` makes every sign-off run of ``make signoff`` a
``signoff run signoff/NAME.toml --release``, so the release bars were applied
in the same runs, the slice first and then the top. ``make signoff`` took 57
minutes, the project's own checks included.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Setup at SS (ns)
     - Hold (ns)
     - Cell area (um2)
   * - ``hpt_slice``
     - SIGNOFF PASS
     - 29 passed, release bars
     - +0.0986
     - +0.0098
     - 1,837.2
   * - ``hpt_top``
     - SIGNOFF PASS
     - 30 passed, release bars
     - +0.1538
     - +0.0060
     - 3,469.5

From the log::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The outline goal reads 1.4008 (89.64 / 63.99 um) against 1.386 to 1.414. The
figure is new to ``runs/signoff.csv``. It was written there by a slice run with
``--record`` at commit 36d779a on the layout of release 1.0, which gave SIGNOFF
PASS and left every other recorded figure as it was. No other figure moved,
so neither run here needed ``--record``, and the record check passed at both
levels.

``make views`` then wrote the hand-off views in 15 minutes, with a manifest
naming commit c8782f2, and the check of the handed-off constraints (each
level, mode and corner timed in a fresh session of the views alone against
the checkout's constraints) and its two bad cases passed.

Every own check passed: flat timing of the top with its four slices (worst
setup +81.9 ps in func and bist at SS, worst hold +9.76 ps at FF in every
mode), the layout targets, the scan shift through all 20 chains, the BIST log
of the routed netlists, the four-state check after reset and the bad case of
each.

A first clean run
-----------------

The same commands at commit 15eb189 gave the same verdicts and figures at
both levels, and every own check passed, but ``make views`` stopped while it
wrote the manifest::

   /bin/sh: 3: Syntax error: Unterminated quoted string
   make: *** [flow/views.mk:140: build/views/MANIFEST] Error 2

The description of the hand-off constraints' check held an apostrophe inside
the single quotes of the manifest's command line. Commit c8782f2 escapes every
apostrophe there, and the views of that build then completed. The release is
the later commit, so the whole run was repeated from a clean checkout of it.

The bench
---------

The bist run now places 19 RAM faults (stuck-at 0 and 1, transitions, word
and bit coupling, checkerboard and stripe pattern faults) in complementary
halves of the 18 RAMs and expects each fail bit of ``BIST_STATUS`` set for its
own RAM and clear while the others are faulty. It passed in sign-off on the
RTL and on both netlists of both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants (all)
     - Mutants (control)
     - Lines
     - Branches
   * - ``hpt_slice``
     - 29 of 30
     - 19 of 20
     - 100%
     - 100%
   * - ``hpt_top``
     - 29 of 30
     - 19 of 20
     - 99.6%
     - 99.2%

The survivors are slice 24 and 93 and top 19 and 93. The review table's
section Mutants explains each, and gives the second draw (``--seed 2``),
which meets the same bars at both levels.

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
