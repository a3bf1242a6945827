Scan shift 1: all 20 chains of the routed netlists
==================================================

We shifted a pattern through every scan chain of the routed netlists
(``6_final.v`` of the slice and of the top, the top with the slice netlist in
all four places) with ``make scan_shift``. The cells run on the PDK's
simulation models at zero delay, LVT and SLVT cells on copies of the RVT models
under their own names, and the RAMs on the models in ``rtl/models``.

Each chain is first traced through the netlist from its ``scan_in`` bit to its
``scan_out`` bit, through buffers, inverters, the slice boundary and the lockup
latch, which gives its length and whether it inverts. The testbench then holds
``scan_mode`` and ``scan_en`` at 1, clocks ``clk`` and ``ring_clk`` at 10 ns,
drives a different pseudo-random stream into each chain for 2,160 cycles
(twice the longest chain plus 64) and compares every bit that has had time to
cross the chain. Any wrong or unknown bit fails the chain.

Results
-------

Every chain returned its input after exactly its traced length, with no
unknown bit. The slice alone (4 chains, 1,604 cycles) gave the same lengths as
chains 0 to 3 below.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Inverters
     - Output
     - Bits compared each
     - Result
   * - 0, 4, 8, 12
     - 770
     - 0
     - true
     - 1,390
     - pass
   * - 1, 5, 9, 13
     - 770
     - 6
     - true
     - 1,390
     - pass
   * - 2, 6, 10, 14
     - 770
     - 14
     - true
     - 1,390
     - pass
   * - 3, 7, 11, 15
     - 769
     - 24
     - inverted
     - 1,391
     - pass
   * - 16, 17, 18
     - 1,048
     - 0
     - true
     - 1,112
     - pass
   * - 19
     - 1,046 (584 on ``ring_clk``, lockup latch, 462 on ``clk``)
     - 0
     - true
     - 1,114
     - pass

The chain lengths agree with the stitching step's own report (770, 770, 770
and 769 in the slice, 1,048, 1,048, 1,048 and 1,046 in the spine, one lockup
latch). Lines from the top's run::

   SCAN chain 3: 769 flops, inverted, 1391 bits compared, 0 wrong, 0 unknown: PASS
   SCAN chain 19: 1046 flops, true, 1114 bits compared, 0 wrong, 0 unknown: PASS
   SCAN hpt_top: 20 chains, 2160 cycles at 10.0 ns, 0 failed
   SCAN PASS

The slice's trace and shift took 3 s and the top's 8 s.

Broken chains
-------------

``make scan_shift_bad`` breaks one flop of a slice chain in a copy of the slice
netlist, chosen by chain and position so that the case follows a new layout,
and requires the run to fail at the expected step::

   BROKEN scan_in[2]: chain open after 40 elements in hpt_slice, net _01374_ reaches no scan input, latch or output port
   SCAN chain 1: 770 flops, true, 834 bits compared, 412 wrong, 0 unknown (first at cycle 770): FAIL

The first is flop 40 of chain 2 with its scan input left open, which the trace
refuses. The second is flop 300 of chain 1 with its scan enable tied low, which
the trace cannot see and the shift catches.

What was not checked
--------------------

- Shift timing. The runs are zero-delay, and shift paths are timed by the
  sign-off timing checks.
- Capture. Only the shift is simulated, with ``scan_en`` held at 1.
- The clock phase at the lockup latch. ``ring_clk`` follows ``clk`` by a
  quarter period so that the result does not rest on the order of same-time
  events. A trial with both clocks in phase also passed on chain 19.
