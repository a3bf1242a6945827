Slice sign-off 2: a name shared by a buffer and its net
=======================================================

With the RAM clock buffers of sign-off 1's fix, clocks and electrical passed
(clock slew under 60 ps at TT at every register, every port buffered), and
setup slack rose to 0.102 ns. Eight checks could not run::

   ERROR rtl  ... final.v:34232: ERROR: Cannot add cell `\g_way[0].u_way.u_ram_clock_leaf'
   because a signal with the same name was already created at final.v:8638
   FAIL  parasitics   0 of 3 items passed
           fail SS: 4 of 10015 loaded nets have no or partial parasitics: g_way\[0\].u_way.u_ram_clock_leaf, ...

The tree script gave each RAM's new buffer and its output net the same name.
The database accepts that, a Verilog reader does not, so every check that
reads the routed netlist (rtl, structure, crossings, equiv, power, ir,
gatesim) stopped, and the parasitics of those four nets were not matched.

Fix: the buffer is named ``<RAM>_clock_buffer`` and its net ``<RAM>_clock``.
