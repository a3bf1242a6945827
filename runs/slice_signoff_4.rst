Slice sign-off 4: SIGNOFF PASS
==============================

The slice was rebuilt from the floorplan with the flow as committed for the
top's fixes: every port buffer kept from repair, and the test-mode hold stage,
which passes the slice's tree through unchanged since the slice's shift
timing had met. The whole sign-off then gave SIGNOFF PASS, recorded into
runs/signoff.csv::

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hpt_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 3
     - Sign-off 4
     - Limit
   * - setup slack, SS (ns)
     - 0.104
     - 0.099
     - 0
   * - hold slack, FF (ns)
     - 0.009
     - 0.010
     - 0
   * - clock latency, SS (ns)
     - 0.159
     - 0.173
     -
   * - clock skew (ns)
     - 0.021
     - 0.010
     -
   * - port skew (ns)
     - 0.007
     - 0.003
     - 0.030
   * - clock slew, TT (ps)
     - 25.2
     - 26.0
     - 60
   * - IR drop (%)
     - 0.51
     - 0.51 (3.55 mV)
     - 0.75
   * - power (mW)
     - 49.0
     - 49.0
     -
   * - DRC and router markers
     - 0
     - 0
     - 0
   * - utilization (%)
     - 53.3
     - 53.6
     -

The mutant score passed after the testbench's new checks (27 of 30 caught).
Power and drop rest on the way RAMs' typical-only model and the 6 mW a RAM
of the configuration, so they are estimates.
