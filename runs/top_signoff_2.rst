Top sign-off 2: timing met in every mode, drop at the limit
===========================================================

The top was rebuilt (route 7) from the netlist with the reset synchronizers'
new bypass and with the fixes of top sign-off 1, then signed off whole. From
the report::

   PASS  crossings    9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 92465 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   FAIL  structure    6 of 7 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": u_regs.copy_lost[1]$_SDFFE_PP0P__lockup
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.2699 % (at most 2.25), 15.9 mV at u_slice2 (165.915, 139.38)

The drop fell from 6.5% and 7.6% to within 0.02 points of the top's share,
so the denser mesh and the pad-wide feed did what the estimate said. VSS
still missed because the first bump grid started each rail half a pitch from
the die's corner, and the VSS row at y = 180 um did not fit on the die: VSS
had 20 bumps and VDD 25, and the north-east slice lay 36 um from the nearest
VSS row. The two rails' grids now form one lattice of 18 um centred on the
die (30 VDD and 25 VSS bumps). The ir check alone on the same layout, with
those sources, passes::

   PASS  ir           2 of 2 items passed
   Percentage drop  : 1.63 %     (VDD)
   Percentage drop  : 1.75 %     (VSS)

With the slice's own 0.51% the two levels drop 2.26% on VSS, inside the 3%
that the requirements allow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 2
     - Limit
   * - static drop VDD / VSS (%)
     - 6.50 / 7.62
     - 1.63 / 1.75 (ir check alone, centred bumps)
     - 2.25
   * - setup slack, SS (ns)
     - 0.083
     - 0.101
     - 0
   * - hold slack, worst (ns)
     - -0.074
     - 0.001 (shift, FF); 0.009 in func
     - 0
   * - DRC rules failing
     - M6.W.2, V6.S.1-2-3
     - none
     - none
   * - ports without a buffer
     - 2
     - 0
     - 0

The run ends SIGNOFF FAIL with 27 checks passed and two failed, structure and
ir, both now listed in signoff/pending. The lockup latch of chain 19 stays
there until the configuration allows it. Hold in shift has only 0.9 ps in
hand at FF after the 1,016 buffers of the test-mode hold stage, which the
flow's extraction read as 5 ps. Flat timing of the top with the slices is not
part of this run.
