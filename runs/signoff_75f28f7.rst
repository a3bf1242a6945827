Clean run at 75f28f7, figures recorded
======================================

We ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
75f28f7 with an empty ``build`` folder (eight layout threads on cores 0 to 7,
eight sign-off threads). It was the first clean run with the shift constraint
of ``runs/top_shift_hold.rst``, the top's 100 ps setup margin, the fixed
outlines and the bands run on to the die edge. It took 51 minutes, and the
own checks all passed. Sign-off renewed ``runs/signoff.csv``, which was
committed as 4d28057 for the closure run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ns)
     - Hold (ns)
     - Cell area (um2)
     - Open
   * - ``hpt_slice``
     - SIGNOFF OPEN
     - +0.099
     - +0.010
     - 1,837.2
     - goals (pending, locked outline goal)
   * - ``hpt_top``
     - SIGNOFF OPEN
     - +0.154
     - +0.006
     - 3,469.5
     - levels (pending, the slice is open)

Flat timing of the top with its four slices::

   mode   corner  setup (ps)  hold (ps)  slice ports, setup     hold
   func   SS           81.90      26.86               81.90    30.70
   func   FF          271.87       9.76              271.87    12.74
   bist   SS           81.90      26.86               81.90    30.70
   bist   FF          271.87       9.76              271.87    12.74
   shift  SS         4740.87      26.86             8768.12    30.70
   shift  FF         4880.28       9.76             9118.09    12.74

The flat setup miss of the clean rebuild at 52d2fab (-15.2 ps at a slice's
scan output) is gone: the worst flat setup is +81.9 ps. The figures that moved
against top sign-off 3 were the top's cell area (3,596.7 to 3,469.5 um2), its
setup slack (0.101 to 0.154 ns), its hold slack (0.0009 to 0.006 ns), the
synthesized cells (17,308 to 17,335) and the exceptions (15 to 16).
