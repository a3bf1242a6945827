Top sign-off 3: SIGNOFF PASS
============================

The third whole sign-off of the top ran on route 7 (the netlist with the reset
synchronizers' cell-built bypass), with two configuration changes after top
sign-off 2: the scan stitch's lockup latch listed under the structure check's
allowed latches, and the two rails' bump grids centred on the die as one
lattice of half the pitch. The slice's views and GDS are those of slice
sign-off 4. The run was started from the repository root with
``signoff run signoff/hpt_top.toml -j 8`` at commit e8a0ed4 and ended
SIGNOFF PASS in 29 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  crossings    9 of 9 items passed, 325 s
   PASS  parasitics   3 of 3 items passed, 403 s
   PASS  electrical   19 of 19 items passed, 405 s
   PASS  slack        66 of 66 items passed, 412 s
   PASS  corners      14 of 14 items passed, 418 s
   PASS  rtl          6 of 6 items passed, 446 s
   PASS  lvs          7 of 7 items passed, 538 s
   PASS  power        4 of 4 items passed, 578 s
   PASS  bench        16 of 16 items passed, 603 s
   PASS  routing      6 of 6 items passed, 747 s
   PASS  clocks       24 of 24 items passed, 832 s
   PASS  constrained  26 of 26 items passed, 832 s
   PASS  exceptions   3 of 3 items passed, 832 s
   PASS  sdc          30 of 30 items passed, 834 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  macros       11 of 11 items passed, 887 s
   PASS  coverage     3 of 3 items passed, 945 s
   PASS  gatesim      24 of 24 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 1749 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 2
     - Sign-off 3
     - Limit
   * - setup slack, SS (ns)
     - 0.101
     - 0.101
     - 0
   * - hold slack, worst (ns)
     - 0.0009 (shift, FF)
     - 0.0009 (shift, FF)
     - 0
   * - static drop (%)
     - 2.27 (VSS)
     - 1.75
     - 2.25
   * - clock skew, port skew (ps)
     - 
     - 10, 6
     - 
   * - power (mW)
     - 228
     - 228
     - 
   * - mutants caught (all, control)
     - 
     - 96.7%, 90%
     - 85%, 70%

The drop and power figures rest on the RAMs' typical-only views and the
configured 9 mW a staging RAM, so they are estimates. Hold in shift at FF has
under 1 ps in hand, and flat timing of the top with its slices is the
project's own check (runs/own_checks.rst).
