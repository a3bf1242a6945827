Speed grade 8800: layout runs
=============================

The grade is release 1.1's RTL with the ECO's patch, synthesized and laid out
again at 0.909 ns in release 1.1's slice outline, top die, placements and
pins (``make GRADE=8800``, folders under ``build/grade_8800``). Every run below
was built with 8 threads on CPUs 0 to 7 and repeats exactly. What changed
between runs is the slice's port budgets and the slice's hold repair at its
inputs; the top's settings stayed as first committed.

Run 1: budgets of 500 ps and 40 ps (4e89b18)
--------------------------------------------

The first build took the 1.0 GHz slice's port shares scaled to the shorter
cycle, 500 ps outside each way and a least input delay of 40 ps. Both levels
routed with margin, and the slice's whole sign-off passed every check but
``record``, which had no rows for the new configuration yet. The top's whole
run was cut off with its machine after its timing checks had passed.

The flat timing probes of that build showed that the 500 ps outside share
does not hold at the top: the spine's path to ``link_valid`` takes 583.6 ps
and the one to ``ctl_epoch`` 528.5 ps outside the slice, while no slice port
needs more than 212.2 ps inside. They closed flat only because the slice's
side of those ports is short. The least register-launched input at FF was
51.65 ps, but the launching register is clocked 31.5 ps ahead of the slices'
mean, so the slice sees the change 21.8 ps after its mean, under the 40 ps
budget. The scan inputs reach the slices 24.77 ps after the chip's pin.

Run 2: budgets of 600 ps, 20 ps and 650 ps on the scan pins (91e4902)
----------------------------------------------------------------------

The slice's budgets were derived again from those paths (plan, section Speed
grade 8800): 600 ps outside each way, a least input delay of 20 ps, and
650 ps outside with a least input of -10 ps on ``scan_in`` and ``scan_out``
in func and bist. The slice's route lost 17 ps of setup to its shorter inside
share, and sign-off failed on hold at SS::

   FAIL  slack        51 of 54 items passed
   hold/func/SS: -0.000924 ns (at least 0), snoop_addr[21] to u_input.address_q[21]$_DFF_P_/D;
     3 of 6506 endpoints miss, by 0.001989 ns in all

The input registers are clocked 28 to 35 ps after the register that sign-off
takes as the budgets' reference at SS. The flow times the same budgets from
another register, chosen to be near the mean at both corners, which stands
12 ps later at SS (166.2 ps against 154.3 ps on the routed slice), so the
flow saw 12 ps more hold on those paths than sign-off does.

Run 3: a hold stage at the slice's inputs (9e6d4ff)
---------------------------------------------------

Two fixes were tried on the slice, each from the tree onward, and judged by
sign-off's slack check alone (``--only slack``):

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Hold buffers
     - Utilization
   * - run 2
     - +39.3
     - -0.9
     - not kept
     - 705
     - 53.63%
   * - hold margin 15 ps everywhere
     - +46.3
     - +5.0
     - +7.4
     - 1,385
     - 54.54%, over 53 +- 1%
   * - input hold stage, guard 5 ps (run 3)
     - +35.9
     - +2.0
     - +7.4
     - 699
     - 53.59%
   * - input hold stage, guard 10 ps
     - +17.7
     - +2.2
     - +4.6
     - not counted
     - not measured

A global margin doubled the hold buffers and broke the utilization target of
the fixed outline. Run 3 keeps the margin of 10 ps and repairs hold in a
stage of its own against the func constraints with every least input delay
5 ps lower (``flow/hpt_slice/grade_8800.hold.sdc``): 11 endpoints, 8 buffers
and 6 resized cells. A guard of 10 ps bought no more hold, because the tree
moves after that stage, and it cost setup, so the guard stays at 5 ps.

The slice's whole sign-off of run 3 (``signoff run signoff/hpt_slice_8800.toml
-j 8 --record``) gave::

   SIGNOFF PASS hpt_slice_8800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, slice
     - Run 3
     - Limit
   * - setup slack, SS (ns)
     - +0.0359, ``g_way[0].u_way.read_data[22]`` to way RAM 0's ``wdata_in[0]``
     - 0
   * - hold slack (ns)
     - +0.0020 at SS, +0.0074 at FF
     - 0
   * - port skew, SS (ns)
     - 0.0081
     - 0.0455
   * - clock slew, TT (ps)
     - 25.1
     - 60
   * - IR drop (%)
     - VDD 0.558, VSS 0.456
     - 0.75
   * - power at 1.1 GHz, TT (mW)
     - 53.79, of which the way RAMs 50.57
     - 
   * - utilization
     - 53.59% (sign-off 53.594%)
     - 53 +- 1%
   * - SLVT
     - 206 of 9,857 cells (2.1%)
     - 35%
   * - mutants
     - 29 of 30, 19 of 20
     - 26, 14
   * - coverage
     - lines 100%, branches 100%
     - 90%

The worst setup path is risk (a) of the grade, the way RAM loop from the
collars' read registers through the set compare, the increment and the
write-data select into the RAM's write pins. From the run's
``timing/func/SS/setup.rpt``, shortened::

   Startpoint: g_way[0].u_way.read_data[22]$_DFF_P_
   Endpoint: g_way[0].u_way.u_ram (rising edge-triggered flip-flop clocked by clk)
     0.1809 ^ g_way[0].u_way.read_data[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.2883 v g_way[0].u_way.read_data[22]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.4498 ^ _08742_/CON (FAx1_ASAP7_75t_R)
     0.6712 ^ _08767_/Y (AND2x2_ASAP7_75t_L)
     0.9736 v _09562_/Y (AO221x2_ASAP7_75t_L)
     0.9755 v g_way[0].u_way.u_ram/wdata_in[0] (fakeregfile_128x64)
     1.0831 ^ g_way[0].u_way.u_ram/wclk (fakeregfile_128x64)
    -0.0550    1.0114   library setup time
               0.0359   slack (MET)

The RAM's clock pin (0.174 ns after the edge) is reached 6.8 ps before the
collar's register, so the loop gets no help from the tree.

Run 4: the top's pins from the 1.0 GHz top (6d6b7ef)
----------------------------------------------------

The top of runs 1 to 3 placed its pins with the pin placer inside the same
regions as the 1.0 GHz top, and its whole sign-off at 9e6d4ff failed the
frozen check, which holds the grade to the 1.0 GHz top's routed DEF::

   FAIL  frozen       2 of 4 items passed
   fail pins: 658 changes: axi_awaddr[0] (was M5 111.264 0.0 111.288 0.084, is M7 109.824 0.0 109.856 0.069), ...
   fail pin_order: 621 changes: ...

The placer puts each pin where the placed logic wants it, so a new netlist
gets new places. The grade's top now copies each signal pin's layer and shape
from the 1.0 GHz top's routed DEF into the database before the macros are
placed (``flow/hpt_top/grade_8800_pins.tcl``, 664 pins, exact to the
database unit; the placer would centre a pin and round the odd 69 nm height
of the M7 pins). The frozen check then passed 4 of 4, and setup at SS moved
from +118.8 ps to +113.0 ps, with the worst path now from ``axi_wready``
into the staging RAM's read register. The slice was not touched.

The top's whole sign-off of run 4 (``signoff run signoff/hpt_top_8800.toml -j 8
--record``, 31 minutes) gave::

   PASS  frozen       4 of 4 items passed
   PASS  slack        66 of 66 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS hpt_top_8800: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Run 4
     - Limit
   * - setup slack, SS (ns)
     - +0.1130, ``axi_wready`` to the staging RAM's read register
     - 0
   * - hold slack (ns)
     - +0.0286 at SS, +0.0095 at FF, ``axi_bid[1]`` to ``response_okay``
     - 0
   * - shift setup, SS (ns)
     - +4.785
     - 0
   * - clock latency, SS (ns), skew (ns)
     - 0.259, 0.010
     - 
   * - IR drop (%)
     - VDD 1.797, VSS 1.925
     - 2.25
   * - power at 1.1 GHz, TT (mW)
     - 251.1 with the four slices, of which RAMs 241.2
     - 
   * - cell area (um2)
     - 3,506.9
     - 
   * - mutants
     - 28 of 30, 19 of 20
     - 26, 14
   * - coverage
     - lines 99.7%, branches 99.2%
     - 90%

Both runs wrote their figures into ``runs/signoff.csv`` with ``--record``;
the 1.0 GHz rows did not change. A second mutant draw (``--only mutants
--seed 2``, on the sources of 91e4902, which the later runs did not change)
caught 29 of 30 and 17 of 20 at the slice and 27 of 30 and 17 of 20 at the
top, with the survivors of release 1.1.1's second draws of the slice and the
ECO's top (8, 99, 104, 105; 15, 16, 18, 90, 98, 108).
