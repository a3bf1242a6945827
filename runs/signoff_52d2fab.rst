Clean rebuild at 52d2fab
========================

We ran ``make signoff`` in a fresh clone of commit 52d2fab with an empty
``build`` folder, eight layout threads on cores 0 to 7 and eight sign-off
threads. It was the first run of the whole flow from a clean checkout, and the
first with the outline goals of the locked limits. It took 54 minutes, of
which synthesis and the layouts of both levels took 3, and the two sign-off
runs and the own checks the rest.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ns)
     - Hold (ns)
     - Cell area (um2)
     - What failed
   * - ``hpt_slice``
     - SIGNOFF FAIL
     - +0.099
     - +0.010
     - 1,837.2
     - goals
   * - ``hpt_top``
     - SIGNOFF FAIL
     - +0.038
     - +0.0075
     - 3,552.6
     - levels, record
   * - flat timing
     - FAIL
     - -0.0152 (func and bist at SS)
     - +0.0063 (FF)
     -
     - setup in func and bist

Sign-off's report, slice::

   ERROR goals        2 of 3 items passed, 0 s
           error outline_height_per_width: this run measured no figure height_um; it has ...
           die_area_um2, die_height_um, die_width_um, ...

and top::

   FAIL  levels       0 of 1 items passed, 0 s
           fail hpt_slice: build/signoff/hpt_slice/report.json says FAIL
   FAIL  record       23 of 24 items passed, 0 s
           fail setup_slack_ns: 0.037696, recorded as 0.1012 (within 0.02)

Flat timing, func at SS::

   Startpoint: u_slice0/test_address[0]$_DFF_P_
   Endpoint: scan_out[2] (output port clocked by clk)
      771.8608   data arrival time
      756.7042   data required time
      -15.1567   slack (VIOLATED)

Diagnosis
---------

* The slice's outline goal divides ``height_um`` by ``width_um``, and no run
  measures those figures (sign-off measures ``die_height_um`` and
  ``die_width_um``). Goals of our own that compute them are recorded, but a
  goal's formula reads only measured figures, even with those goals included
  ahead of the locked file, so the goal errors whatever the layout. The die is 63.99 x 89.64 um (1:1.4008, inside 1.386 to
  1.414). The row stands in ``signoff/pending`` as a fault of the locked limits,
  and the top's levels check, which needs the slice's run to pass, is listed
  with it.
* The top came out 63 ps worse in setup than top sign-off 3. That layout was
  built from a top netlist synthesized against an earlier placed slice view;
  the clean build synthesizes against the current one (17,335 cells against
  17,308), and the spine's adder path from ``cfg_base`` to ``awaddr`` now sets
  the worst slack.
* The flat miss is a slice's scan output on its way to the top's south edge.
  At the top the same path read +59 ps. The port budgets count from the mean
  clock arrival at the registers. Timed flat, that mean takes in the
  slices' registers too, and the reference register moved from the spine's
  status crossing to a slice's link credit, so the required time came 74 ps
  earlier.

Fixes that followed
-------------------

* The top's setup is repaired to a 100 ps margin (``SETUP_MARGIN``), so paths
  from the slices to the top's outputs keep their budget when timed flat. In a
  trial build of the layouts at 1cc9918, flat timing then read +88.5 ps setup
  at SS and +9.9 ps hold at FF in every mode.
* The outline goal and the top's levels check stand in ``signoff/pending``.
* The figures of ``runs/signoff.csv`` are renewed with ``--record`` after the
  next clean run, since the shift constraints and the setup margin move the
  top's cell area and slack.
