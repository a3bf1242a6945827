BIST log 1: every macro passes on the RTL and the routed netlists
=================================================================

We ran the top-level testbench's BIST test (``+test=bist``, clock period
1.0 ns) on the RTL and on the routed netlists of the top and the four slices
with ``make bist_log``. The netlist run is gate level at zero delay, from an
unknown start, with the PDK's cell models and the RAM models in
``rtl/models``. A monitor beside the testbench prints every read of
``BIST_STATUS`` on the register ring, with one line for each of the 18 macros
once the read shows done. The logs stay in ``build/netsim/bist``.

The test starts a harvest, raises BIST mode, runs BIST twice with snoops
arriving, and then checks tracking again. The testbench itself fails the run on
``bist_fail``, on any ``BIST_STATUS`` other than done alone after a run, and on
a run of 8,000 cycles or more. The log check then requires a passing testbench,
one cycle count under the specification's 50,000, and every macro listed as
passing in every read with done set.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - BIST cycles
     - Macros passing
     - Testbench
     - Time
   * - RTL
     - 7,699
     - 18 of 18
     - pass
     - 1 s
   * - routed netlists
     - 7,699
     - 18 of 18
     - pass
     - 3 to 5 s

The netlist log, as the log check prints it::

   BIST start at 1380.0 ns
   BIST_STATUS 80000 at 1891.4 ns: done 0, running 1, fail bits 00000
   BIST done at 9078.5 ns, bist_fail 0
   BIST_STATUS 00001 at 9507.4 ns: done 1, running 0, fail bits 00000
   BIST_STATUS bit  1 slice 0 way RAM 0: pass
   BIST_STATUS bit  2 slice 0 way RAM 1: pass
   BIST_STATUS bit  3 slice 0 way RAM 2: pass
   BIST_STATUS bit  4 slice 0 way RAM 3: pass
   BIST_STATUS bit  5 slice 1 way RAM 0: pass
   BIST_STATUS bit  6 slice 1 way RAM 1: pass
   BIST_STATUS bit  7 slice 1 way RAM 2: pass
   BIST_STATUS bit  8 slice 1 way RAM 3: pass
   BIST_STATUS bit  9 slice 2 way RAM 0: pass
   BIST_STATUS bit 10 slice 2 way RAM 1: pass
   BIST_STATUS bit 11 slice 2 way RAM 2: pass
   BIST_STATUS bit 12 slice 2 way RAM 3: pass
   BIST_STATUS bit 13 slice 3 way RAM 0: pass
   BIST_STATUS bit 14 slice 3 way RAM 1: pass
   BIST_STATUS bit 15 slice 3 way RAM 2: pass
   BIST_STATUS bit 16 slice 3 way RAM 3: pass
   BIST_STATUS bit 17 staging RAM 0: pass
   BIST_STATUS bit 18 staging RAM 1: pass
   BIST start at 9748.0 ns
   BIST_STATUS 80000 at 10279.4 ns: done 0, running 1, fail bits 00000
   BIST done at 17446.5 ns, bist_fail 0
   BIST_STATUS 00001 at 17875.4 ns: done 1, running 0, fail bits 00000
   BIST_STATUS 00001 at 19331.4 ns: done 1, running 0, fail bits 00000
   FIGURE bist_cycles 7699
   BENCH PASS

The RTL log has the same lines at the same times. The second run took 7,699
cycles as well.

Faulty RAMs
-----------

``make bist_log_bad`` runs the RTL test with way RAM models whose bit 5 always
reads 1. The testbench fails, and the log check fails and names the 16 way
RAMs while both staging RAMs pass::

   BIST_STATUS 1ffff at 9507.4 ns: done 1, running 0, fail bits 0ffff
   FAIL faulty: BIST_STATUS bit 16 slice 3 way RAM 3: FAIL

What was not checked
--------------------

- Delays. The netlist run is zero-delay, and BIST timing at 1 GHz is left to
  the sign-off timing checks in BIST mode.
- The RAMs themselves. Both runs use the behavioural RAM models, so the result
  shows that the BIST controller, the collars and their wiring in the routed
  netlists work, not that any RAM layout does.
