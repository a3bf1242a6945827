Slice sign-off 1: clock slew at a shared leaf, an unbuffered test input
=======================================================================

The first whole sign-off of the routed slice (route 2) gave SIGNOFF FAIL with
24 checks passed. Timing met at every corner (setup slack 0.033 ns, hold
slack 0.009 ns), and drc, lvs, routing, ir and power passed. Two misses were
the layout's::

   FAIL  clocks       12 of 15 items passed
           fail slew/func/TT: 70.113 ps (at most 60), g_way[0].u_way.test_address[6]$_DFF_P_/CLK; 5 of 3079 pins over
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: bist_mode

Clock slew. The tree was built with the way RAMs' clock pins held off, and each
RAM's rclk and wclk were then hung on the nearest register leaf. Way 0's
nearest leaf buffer stood 24.6 um from its pins, and the two pins add 50 fF,
several times the leaf's twenty flops. Even with the leaf buffer raised to
BUFx12f, the flops on that leaf saw 70 ps of clock slew at TT, and the RAM
was clocked 30 ps after the latest register.

Port buffer. buffer_ports passes over inputs under case analysis, and
bist_mode is held at 0 in func and at 1 in bist, so it met an AND gate
directly.

Fixes, both in the next run:

- Each RAM gets a clock buffer of its own, placed beside its clock pins and fed
  from the net that drives the nearest register leaf buffer, so it sits at the
  same depth as the register leaves and no register leaf carries a RAM pin.
- After the electrical repair, every input other than a clock that still meets
  logic gets a buffer, kept from later repair by dont_touch (bist_mode and
  scan_en, whose enable also reaches the clock gates directly).

Mutants (76.7%, at least 85) are the testbench's and stay listed in
signoff/pending. The record check failed because runs/signoff.csv did not
exist yet.
