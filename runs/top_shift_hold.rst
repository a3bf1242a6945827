Top shift hold at its cause
===========================

The top's test-mode hold stage (4_2_test_hold) reads the shift constraints and
repairs hold at SS and FF with a 10 ps margin. On the layout of top sign-off 3
it found 155 endpoints and inserted 1,016 hold buffers, and sign-off still
read only 0.9 ps of hold in shift at FF.

Endpoints
---------

We timed the tree database of that layout (4_1_cts) with the shift
constraints at both corners and listed every endpoint under the margin:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Pin
     - Endpoints
     - What they are
   * - ``ring_clk`` to ``clk``
     - D
     - 148
     - ``u_regs.cfg_*`` (132), ``u_regs.count_*`` (12) and the first stages
       of four synchronizers on the clk side
   * - ``ring_clk`` and ``clk`` inputs
     - RESETN
     - 4
     - the reset synchronizers, from ``rst_n`` and ``ring_rst_n``
   * - ``clk`` input
     - D
     - 2
     - ``bist_start`` into its synchronizer, ``bist_mode`` into the record
       path's stop
   * - ``ring_clk`` input
     - D
     - 1
     - ``ring_in_data[3]`` into the ring stop

Worst of them::

   -93.45  ring_clk clk  u_regs.u_config_xfer.held_data[58]$_DFFE_PP_/QN  u_regs.cfg_base[63]$_SDFFE_PP0P_/D
   -93.13  ring_clk clk  u_regs.ring_down$_DFFE_PP_/QN  u_regs.u_ring_down_sync.first_stage$_DFF_P_/D
   -91.59  ring_clk clk  u_regs.u_status_xfer.acknowledge$_SDFFE_PP0P_/QN  u_regs.u_status_xfer.u_ack_sync.first_stage$_DFF_P_/D

The 148 are functional paths of the register ring's crossings: the held
bundle into the clk side's copies and command counts, and the request,
acknowledge and reset notices into their synchronizers. Each of these flops
is a scan flop, and while ``scan_en`` is high it takes its scan input, so its
D pin is never captured in shift. The shift constraints time ``ring_clk`` and
``clk`` as one clock, and the ring's short tree launches well before the
spine's long one captures (up to 93 ps short of the margin), so every such path
needed buffers.

Fix
---

``constraints/hpt_top.shift.sdc`` drops the hold check from ``ring_clk`` to the
D pins of exactly those registers (``u_regs.cfg_*``, ``u_regs.count_*`` and the
four first stages), with its reason above it. Their setup stays timed, and so
do their scan inputs, the lockup latch of chain 19 (``ring_clk`` flops into
``clk`` flops through the latch, ending at SI pins), the reset bypass and
every port. Sign-off's exceptions, sdc and constrained checks accepted it in
the clean runs at 75f28f7 and 4d28057 (exceptions 16, up from 15).

Before and after
----------------

The trial rebuilt the top from the same tree database (4_1_cts of top
sign-off 3) with only the constraint changed; the flow's figures are at FF
with the flow's own extraction. The clean run also carries the 100 ps setup
margin and the bands run on to the die edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top sign-off 3
     - Trial at a121b0f
     - Clean run at 75f28f7
   * - endpoints repaired by 4_2_test_hold
     - 155
     - 7
     - 5
   * - hold buffers inserted by 4_2_test_hold
     - 1,016
     - 22
     - 17
   * - standard cells (no fill, taps or decap)
     - 26,780
     - 25,719
     - 25,381
   * - cell area (um2)
     - 3,596.7 (sign-off)
     - 3,504.9 (flow)
     - 3,469.5 (sign-off)
   * - worst hold in shift at FF (ps)
     - 0.9 (sign-off)
     - 7.7 (flow)
     - 6.0 (sign-off)

Worst five hold paths in shift at FF, before (sign-off's netlist and
parasitics of top sign-off 3 with the earlier constraints)::

   0.9  u_regs.u_config_xfer.held_data[35] -> u_regs.cfg_base[40]/D   ring_clk to clk
   1.2  u_regs.u_config_xfer.held_data[30] -> u_regs.cfg_base[35]/D   ring_clk to clk
   1.6  u_regs.u_config_xfer.held_data[38] -> u_regs.cfg_base[43]/D   ring_clk to clk
   2.3  u_regs.u_config_xfer.held_data[37] -> u_regs.cfg_base[42]/D   ring_clk to clk
   2.4  u_regs.u_config_xfer.held_data[36] -> u_regs.cfg_base[41]/D   ring_clk to clk

and after (the clean run at 75f28f7, ``make worst_paths``)::

   6.0  snoop1_addr[15] -> u_snoop_reg   input port
   6.4  snoop0_addr[23] -> u_snoop_reg   input port
   6.9  snoop1_addr[14] -> u_snoop_reg   input port
   7.3  snoop0_addr[7]  -> u_snoop_reg   input port
   7.7  snoop3_addr[3]  -> u_snoop_reg   input port

The worst hold paths are now the snoop inputs, which hold at the same value in
func and bist, so shift no longer sets the top's hold slack.
