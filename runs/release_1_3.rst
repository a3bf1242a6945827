Release 1.3
===========

Release 1.3 adds derivative S256, release 1.1's function at 1.0 GHz with a
staging buffer of 256 lines in two ``fakeram7_256x256``, in a widened spine
around the released slice (plan, section S256). The five released
configurations keep their RTL, constraints, layout scripts and layouts.

What changed
------------

* S256's sources: patches in ``s256/`` applied by make after the ECO's, for
  the RTL (widths from the depth, the RAM wrapper) and the bench (sizes from
  the depth, the stall measurement, the finding-20 case, the late-marker
  harvest), and the model of ``fakeram7_256x256``.
* ``make VARIANT=s256``: synthesis, equivalence, the floorplan with the RAM
  column in the middle of the spine and the spine sized by the cells' density
  beside it, pins on the logic columns, the routed input hold stages, own
  checks and views. The shared scripts take the staging RAM as a setting, and
  the 1.0 GHz floorplans rebuild to the same DEF.
* ``signoff/hpt_top_s256.toml`` with the locked limits and the fault
  ``s256_base_depth``; ``make signoff``, ``make views`` and CI run S256.
* ``make layout_digest`` against release 1.2.1's run, with S256 new.

Release run
-----------

From a clean clone of 804e14c with the lock's folder beside it, ``build`` an
empty link under ``/var/cache``, threads pinned::

  make signoff NUM_CORES=8 PNR_CPUS=0-14 SYNTH_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release
  make views NUM_CORES=8 PNR_CPUS=0-14 SYNTH_THREADS=8
  make layout_digest

``make signoff`` exited 0 after 7,422 s. SIGNOFF PASS with the release bars
for all six configurations, ``signoff/pending`` empty:

::

  hpt_slice: SIGNOFF PASS (release bars)        29 passed
  hpt_top: SIGNOFF PASS (release bars)          30 passed
  hpt_top_eco: SIGNOFF PASS (release bars)      31 passed
  hpt_slice_8800: SIGNOFF PASS (release bars)   30 passed
  hpt_top_8800: SIGNOFF PASS (release bars)     31 passed
  hpt_top_s256: SIGNOFF PASS (release bars)     31 passed

S256's run passed the faults check (``s256_base_depth`` caught by blatency at
161 cycles) and the record check against the figures recorded in the working
build. Its figures: setup +129.3 ps at SS, hold +10.4 ps at FF, die
39,267 um2, 251.3 mW, stall before the first drop 545 cycles, BIST 15,379
cycles, mutants 29 of 30 and 19 of 20. S256's DEF is the working build's
(SHA-256 714edaa7e313).

Every own check passed and every bad case failed, at both grades and for
S256. S256's flat timing: setup +77.31 ps at SS, hold +9.27 ps at FF in func,
bist and shift, every slice budget held with 13.48 ps or more; layout
targets, scan shift of 20 chains, BIST log of 18 RAMs on RTL and routed
netlists, four-state check.

``make views`` exited 0 after 3,119 s. The view check compared 20,680
figures at 1.0 GHz (largest difference 3.11 ps), 13,573 for the grade
(3.49 ps) and 13,573 for S256 (3.94 ps, at ``ring_out_data`` at TT), against
the tolerance of 4.0 ps, and every bad case failed. S256's hand-off
constraints agree with the checkout's to 0.00 ps.

``make layout_digest`` exited 0: all ten DEFs and GDS of release 1.2.1 are
equal to that run's, and S256's top is new.

::

  PASS layout_digest: top_def sha256 b1603d4af7cec3913d71f8e2957a8e06779ebc4641420da16f18e69670836af6
  PASS layout_digest: s256_top_def new (S256, the top with the 256-line staging buffer around the released slice)

Not run at the release commit: CI ran on a fresh clone of the commit before
the README's targets table (16 steps passed, 413 s); the later commits are
documents. ``make worst_paths`` and the ECO's path report were not run; S256's
long paths were read once by hand in the working build (S256 layout runs).
