Top sign-off 1: static drop, supply vias and test-mode hold
===========================================================

The first whole sign-off of the top (route 3, with the slice of slice
sign-off 3) gave SIGNOFF FAIL. Functional timing met (setup slack 0.083 ns
at SS, clock skew 10 ps, port skew 5 ps), the router left no marker, and lvs,
routing, clocks, gatesim and power (228 mW) passed. The layout's misses::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.498 % (at most 2.25), 45.5 mV at u_slice2 (165.483, 140.34)
           fail drop/VSS: 7.6219 % (at most 2.25), 53.4 mV at u_slice0 (32.535, 139.38)
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 388 of 'Max. vertical width of M6 : 640nm' at (81.84, 103.14) in hpt_top ...
           fail rule/V6.S.1-2-3: 25985 of 'Min. spacing between V6 : 45nm' at (87.47, 105.94) in hpt_top ...
   FAIL  slack        60 of 66 items passed
           fail hold/shift/FF: -0.055126 ns, u_regs.u_status_xfer.acknowledge$_SDFFE_PP0P_/QN to
                u_regs.u_status_xfer.u_ack_sync.first_stage$_DFF_P_/D; 146 of 9139 endpoints miss
           fail removal/shift/SS: -0.074162 ns, rst_n to u_core_reset_sync.first_stage$_DFF_PN0_/RESETN
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, snoop2_valid

Static drop. Sign-off draws each slice's current (49 mW) at the middle of
its five M6 supply straps. From there it runs along 0.576 um of M6
(0.66 ohm a um) to the nearest M7 strap, up M7 to M8, and through the M8 and
M9 mesh (1.6 um at 10.8 um a rail, 0.4 ohm a square) to a bump up to 20 um
away, and each bump fed a single 1.6 um point of one strap. The mesh is
about 2.7 ohm a square per layer a rail, so spreading from point to point
took most of the 45 mV. We doubled the copper: M7 straps over the slices
every 2.7 um, M8 and M9 straps every 5.4 um (1.6 um wide, 1.0 um apart, the
wide-metal spacing; 2.0 um straps 0.7 apart had left 138 router markers),
and each bump now feeds its rail's straps over the pad's 16 um height.

Supply vias. The spine's M5 straps reach the M8 mesh by stacked vias whose M6
landing was as tall as an M8 strap (1.57 um, rule limit 0.64) and whose V6
cuts stood 34 nm apart (45 wanted). The stack now keeps six rows at a 78 nm
cut pitch.

Test-mode hold. The shift constraints time the ring_clk to clk paths as
synchronous, and the ring_clk tree (latency 0.10 ns at SS) launches well ahead
of the clk tree, which waits for the slices' insertion delay (0.23 ns). The
flow repaired hold only under the functional SDC. A stage after the tree now
repairs hold under the shift SDC at both corners: 153 endpoints at -96 ps,
1,043 buffers.

Ports. Repair after the tree took the port buffers of rst_n and snoop2_valid
out. Every buffer at a port is now kept.

Not the layout's: bench (eight runs stop with a harvest still busy after its
last marker), mutants (the RTL did not elaborate while the spine was being
edited), structure (the scan lockup latch u_regs.u_config_xfer.held_data[137]
$_DFFE_PP__lockup is not under [[allow]] what = "latch" in the configuration),
levels (the slice run predates an RTL edit) and the listed crossings.
