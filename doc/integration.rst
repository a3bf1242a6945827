Fagersta-HPT integration notes
==============================

``hpt_top`` is the hot-page and dirty-page tracker of the memory expander, and
chip integration takes it as one hard subsystem. It holds four copies of the
hardened slice ``hpt_slice`` (``u_slice0`` to ``u_slice3``, one per DDR5
channel), the spine between them with its two staging RAMs, and 18 RAMs in
all. The snoop buses of the channel controllers come in on the north edge.
The AXI4 write port to host memory, the register ring stop, the clocks and
resets, and the scan and BIST pins are on the south edge. What the ports and
registers do is given in the Fagersta-HPT interface note, and the floorplan
and the derivation of the budgets in the Fagersta-HPT plan. These notes give
what the chip must provide and what it may use.

Figures that move with a new layout are kept in the generated tables and in
the table of section Figures, each with the run that made it. They come from
the closure run at commit 4d28057 (release 1.0), whose layouts release 1.0.1
rebuilt byte for byte. Section Release 1.1 gives what its ECO changes, and
section Speed grade 8800 the 1.1 GHz grade.
Everything else here is fixed by the specification or was frozen with the RTL.


Outline
-------

The die is 198.45 x 185.22 um (36,757 um2), with its origin at the
south-west corner, and it is the subsystem's boundary in the hand-off views
(``make views``). The outline was fixed at RTL freeze
(Fagersta-HPT plan, section RTL freeze), so the closure run keeps it. The
core is inset by 0.54 um on every side.

.. list-table::
   :header-rows: 1

   * - Block
     - Place in the die (um)
     - Size (um)
   * - ``u_slice0`` (north-west), ``u_slice1`` (south-west)
     - origins (0.54, 95.04) and (0.54, 0.576), as drawn (R0)
     - 63.99 x 89.64 each
   * - ``u_slice2`` (north-east), ``u_slice3`` (south-east)
     - origins (133.92, 95.04) and (133.92, 0.576), mirrored about the
       vertical axis (MY)
     - 63.99 x 89.64 each
   * - spine
     - x 65.664 to 132.624, full height
     - 66.96 wide
   * - staging RAMs in the spine
     - origins (97.362, 43.776) and (97.362, 94.608)
     - 33.25 x 46.8 each

The plain channels between the slice columns and the spine are 1.134 um
(west) and 1.296 um (east), and the one between the north and south slices
is 4.824 um.

The slices route their signals on M2 to M6 and the spine on M2 to M7. Over
the slices the top's M7 holds only its supply straps down to the slices' M6
supply pins, and M8 and M9 carry the power mesh over the whole die. A chip
wire can therefore cross the subsystem only in the reserved M6 bands over the
slices (section Reserved M6 tracks). The supply pins are the M9 straps
(section Power).


Pins
----

Every signal pin lies on the spine's stretch of the north or south edge,
between x = 65.664 and 132.624 um, and none is on the east or west edge. The
pin placer put them on M5 and M7, both vertical, in the order that shortens
the spine's wires. The groups therefore interleave and their x ranges
overlap, and a new top layout moves them. The tables below are generated from
the routed top, and the exact place of every pin is in the top's abstract
among the hand-off views (``make views``).

.. include:: generated/pins.rst

The pin tables and the band tables are written by ``make floorplan_tables``
from the routed top and the two floorplan plans. Each table's header names
its inputs, with the checksum of the DEF, which matches the inputs that the
sign-off report lists.


Reserved M6 tracks
------------------

Over each slice the top leaves one third of the M6 tracks to the channel
controllers' buses to the DDR PHYs at the die edge. The slice lays them as
four horizontal bands between its M6 supply strap pairs, so that every row
stays within 10 um of a strap (Fagersta-HPT plan, section Floorplan). The
slice's own floorplan blocks M6 in the bands and its LEF leaves them open.
The top blocks M6 over every band and routes nothing there.

A bus in a band runs on the top's M6 track grid (0.064 um pitch, first track
at y = 0.016 um), which the slices share, since each slice sits on a multiple
of 0.192 um in y. Mirroring about the vertical axis leaves the bands where
they are, so the east slices' bands match the west slices'. A band runs from
the die edge beside its slice, across the 0.54 um core margin, to the slice's
spine side. The table gives the top's blockage over each band, and its last
column counts the top's own M6 shapes from the die edge on. Over the spine M6
carries the spine's own signals, so a bus cannot continue across it. The
top's M7 supply straps cross the bands above, and the slice's M5 lies below.

.. include:: generated/m6_bands.rst

The project's target check (``make targets``) also looks for routed M6 of the
slice inside the bands, and found none on the layouts of the closure run at
4d28057.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - func and bist
     - shift
     - Relation and use
   * - ``clk``
     - 1.0 ns (1.0 GHz)
     - 10 ns (100 MHz)
     - Core clock of the spine and all four slices. The top's tree drives the
       spine's registers and the four slice clock pins.
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz), in phase with ``clk``
     - Register ring clock. In shift the tester drives both clocks in phase,
       and they are timed as one clock across the lockup latch of chain 19.
   * - ``rst_n``
     - asynchronous, active low
     - timed as an input of ``clk``
     - Core reset, released through a two-flop synchronizer on ``clk``. It is
       also ARESETn of the AXI port.
   * - ``ring_rst_n``
     - asynchronous, active low
     - timed as an input of ``ring_clk``
     - Register ring reset, released through a two-flop synchronizer on
       ``ring_clk``.

The constraints take 30 ps of setup and 8 ps of hold uncertainty on every
clock in every mode, and the chip's jitter must fit inside them. Both clocks
must run while either reset is asserted. In functional use ``scan_en`` and
``scan_mode`` are held at 0. ``bist_mode`` is held at 0 except for a BIST run,
and is static while the run goes on. ``scan_mode`` bypasses both reset
synchronizers, so in test mode the resets act directly on the registers.

Release order
~~~~~~~~~~~~~

The two resets may be released in either order. Each is asserted at once and
leaves reset through its own synchronizer.

.. list-table::
   :header-rows: 1

   * - After the rising edge of
     - What leaves reset, and when
   * - ``rst_n``
     - The spine's clk-side registers at the third ``clk`` edge, where
       ``axi_bready`` goes to 1. The slices one edge later, because they
       register the reset again. The crossing to the register bank reopens
       16 to 18 ns after the edge, and register commands are kept from the
       point that the Fagersta-HPT interface note gives (section Clocks and
       resets). Each slice then clears its way RAMs, one set a cycle,
       and reports ready 129 edges after it first samples its reset high,
       once ``enable`` is set.
   * - ``ring_rst_n``
     - The ring stop drops the requests sampled at the first and second
       ``ring_clk`` edges and serves the third. The crossing reopens 16 ns
       after the edge on the clk side and 24 ns after it on the ring side.

A core reset that begins before the ring side leaves reset, as at power-up,
does not set ``core_reset_seen``. Tracking starts only when ``HPT_STATUS``
shows ready, which needs both resets released, ``enable``, the bank's copies
reloaded on the clk side and every slice past its invalidation.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of either domain, of any width, is seen by the other, because each
side holds its reset notice until the other side has answered it. No port
takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - 
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Lost
     - Records in the slices, the record path, the staging RAMs and the
       writer, uncounted. The contents of the way RAMs. The epoch, the lost
       and parity counters, ``REC_LOST_LINES`` and the sticky status bits.
     - The bank's registers, so ``enable``, base, size, tail and
       ``REC_HEAD`` read 0 and tracking stops. Pending register commands.
       Lines whose responses come back after the reset, and the few issued
       before the reset reaches the clk side, which are counted in
       ``REC_LOST_LINES``.
   * - Kept
     - Every register of the bank, ``REC_HEAD`` included. The bank sets
       ``core_reset_seen`` if the ring side is out of reset.
     - The epoch, the counters and ``REC_LOST_LINES`` on the clk side, which
       reappear in the bank. The entries in the way RAMs, which the next
       harvest moves to a new epoch and flushes, and the records queued in
       the slices and the spine.
   * - AXI port
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low from
       assertion, and bursts in flight are abandoned. Since ``rst_n`` is the
       port's ARESETn, the interconnect side of the port must be reset with
       it. Afterwards the writer resumes at ``REC_HEAD``, so no line is
       exposed twice.
     - The writer finishes its current burst, issues no more and keeps
       ``axi_bready`` high until every response is in. It then restarts at
       ``REC_HEAD`` 0 once the host has set the ring up again.
   * - Snoop ports
     - Ignored until the slices are ready again.
     - Ignored once tracking stops, until the host sets ``enable`` again.
   * - Register ring
     - The stop keeps forwarding and answering. Reads show ready 0 while
       the crossing is closed. Commands written while the clk side is in
       reset, or before the bank has seen it leave reset, are dropped.
     - ``ring_out_valid`` is 0 and every request is dropped, including those
       for stops further along the ring. The first request sampled at the
       third ``ring_clk`` edge after release is served.
   * - The host
     - Reads ``core_reset_seen`` to learn that counts were lost, and clears
       it with ``error_clear``.
     - Writes base, size, tail and ``enable`` again. A harvest that runs at
       the reset keeps its epoch and shows busy again once the copies are
       renewed. It ends with harvest_done when the line with its last marker
       has its OKAY after the ring has been set up again.


Port budgets
------------

The subsystem's port constraints (``constraints/hpt_top.ports.sdc``, with the
limits of the top's sign-off configuration) give the chip these budgets. Each
delay counts from the mean arrival of the port's clock at the subsystem's own
port registers, which section Figures gives for each corner. An input budget
of 0.45 ns means that the data must reach the pin at most 0.45 ns after the
clock edge reaches those registers. An output budget of 0.5 ns leaves the chip
0.5 ns from the pin to its capturing register, setup included. A least delay
of 0 lets an input change right at that edge. For an output it means that the
chip's capturing register, clocked at that mean arrival, may ask for no hold
time beyond the edge.

The hand-off views hold these constraints as plain SDC for every mode and
corner (section Hand-off constraints).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input delay, least and most (ns)
     - Output delay, least and most (ns)
   * - ``snoop<n>_valid``, ``snoop<n>_addr``
     - ``clk``
     - all
     - 0, 0.45
     -
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bid``,
       ``axi_bresp``
     - ``clk``
     - all
     - 0, 0.5
     -
   * - ``axi_aw*``, ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``,
       ``axi_wvalid``, ``axi_bready``
     - ``clk``
     - all
     -
     - 0, 0.5
   * - ``scan_in``
     - ``clk``
     - all
     - 0, 0.5
     -
   * - ``bist_mode``
     - ``clk``
     - shift, and constant in func and bist
     - 0, 0.5
     -
   * - ``bist_done``, ``bist_fail``, ``scan_out``
     - ``clk``
     - all
     -
     - 0, 0.5
   * - ``ring_in_*``
     - ``ring_clk``
     - all
     - 0, 1.6
     -
   * - ``ring_out_*``
     - ``ring_clk``
     - all
     -
     - 0, 1.6
   * - ``rst_n``, ``bist_start``
     - ``clk``
     - shift
     - 0, 0.5
     -
   * - ``ring_rst_n``
     - ``ring_clk``
     - shift
     - 0, 0.5
     -

The budgets hold in absolute time in shift as well, with its 10 ns clocks.
In func and bist the chip may drive ``rst_n``, ``ring_rst_n`` and
``bist_start`` at any time, because each passes a two-flop synchronizer.
Inside, the path from each of these pins is bounded by one period of its clock
(1.0 ns, or 4.0 ns for ``ring_rst_n``) and has no hold check. ``scan_en`` and
``scan_mode`` are constant in each mode and carry no timed path. Capture is not
one of the three timed modes.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
with a load of 20 fF, about 100 um of wire and one gate. A longer wire outside
the subsystem needs its own buffer.


Hand-off views
--------------

``make views``, the default target, writes the hand-off views to
``build/views`` from the routed layouts and the sign-off runs. Nothing there is
committed. Each grade has a manifest of its own, which gives every file's
size, checksum, source and commit and names the layouts and sign-off runs
behind it.

.. list-table::
   :header-rows: 1

   * - Folder in ``build/views``
     - Grade
     - Layouts
   * - ``hpt_slice``, ``hpt_top``, ``tests``
     - 1.0 GHz
     - release 1.0.1
   * - ``hpt_top_eco``
     - 1.0 GHz
     - release 1.3.3, the ECO's sources laid out over the slice of ``hpt_slice``
   * - ``grade_8800``, with ``hpt_slice``, ``hpt_top``, ``tests`` and ``doc``
       under it
     - 8800
     - the grade's own

The 1.0 GHz folders hold these views:

.. list-table::
   :header-rows: 1

   * - View
     - ``hpt_slice``
     - ``hpt_top``
   * - GDS
     - (merged into the top's)
     - ``hpt_top.gds``, the subsystem with the four slices
   * - Abstract LEF
     - ``hpt_slice.lef``, the reserved M6 bands open
     - ``hpt_top.lef``, the bands open to the die edge
   * - Liberty at SS, TT and FF
     - ``hpt_slice_{ss,tt,ff}.lib``
     - ``hpt_top_{ss,tt,ff}.lib``
   * - Routed netlist
     - ``hpt_slice.v``
     - ``hpt_top.v``
   * - SPEF, one extraction for SS, TT and FF
     - ``hpt_slice.spef``
     - ``hpt_top.spef``
   * - Constraints by mode and corner
     - ``hpt_slice.{func,bist,shift}.{ss,tt,ff}.sdc``
     - ``hpt_top.{func,bist,shift}.{ss,tt,ff}.sdc``
   * - Test
     -
     - BIST log and scan trace of the routed netlists

The ECO's folder and the grade's hold the same kinds of view of their own
layouts (sections Release 1.1 and Speed grade 8800), the grade's with its
slice budgets, port map and BIST log at 0.909 ns. The constraint files read
without the sign-off command, and ``make views`` reports their check against
the checkout's constraints in ``sdc_check.txt`` (section Hand-off
constraints). The manifest lists each layout's one SPEF for all three corners
(section Extraction corners).


Hand-off constraints
--------------------

The checkout's constraints set every port delay through ``at_mean_arrival``,
a procedure of the sign-off command. It picks the register whose clock
arrival lies nearest the mean of its clock's registers, and the delay counts
from that register's clock pin. The chip's tools lack the procedure, so the
hand-off views hold constraints that the timer wrote (OpenSTA's
``write_sdc``) once the procedure had resolved on sign-off's own database of
the routed layout, read as sign-off reads it. Hundreds of registers lie
within 0.5 ps of the mean, and their early arrivals spread over 2 to 5 ps, so
a session that reads the netlist in place of that database can take another
register (release 1.2's grade slice took one 3.1 ps earlier at SS and read
its input hold as -1.15 ps where sign-off read +1.97 ps). Resolved on
sign-off's database, each handed-off file timed alone gives sign-off's worst
setup and hold slack, and ``make views`` fails where the two differ by more
than 0.5 ps. They
hold plain SDC in ps and fF, namely clocks, case analysis, exceptions,
derates, drivers, loads and port delays, and every port delay names its
register as ``-reference_pin``.

The register nearest the mean is a different one at each corner, because the
registers' arrivals do not scale alike from SS to FF. Each level, mode and
corner therefore has a file of its own, such as
``hpt_top/hpt_top.func.ss.sdc``, and the ECO's layout of release 1.1 has
its own set in ``hpt_top_eco`` (section Release 1.1). A file read at another corner moves port
slacks by up to 1.71 ps at the slice and 0.51 ps at the top (the SS files at
TT and FF). A chip flow that takes one file of a mode for every corner should
take the SS one and allow for that.

``make views`` checks every file in a fresh timing session that reads only
the kit's Liberty, the routed netlist, the layout's one SPEF (section
Extraction corners), and the RAM and slice timing views of the same corner,
with nothing of the sign-off command. As in
flat timing, the sequential cells' Liberty is read without the clock gate's
``when`` condition, which would leave the gated registers untimed in shift. Its
worst setup and hold slack, and the setup and hold slack at every port, must
equal those of the checkout's constraints timed on the same views within
0.01 ps. Both hold the same constraints, the written ones printed to
0.0001 ps, so any larger difference means that the file says something else.
A file with any command but plain SDC, or one that names the sign-off
procedures, fails too. Two bad cases must fail at each of the slice and the
ECO's top, and ``make views`` runs them:

* the functional file at SS with the largest input delay of ``snoop_valid``
  (at the top, ``snoop0_valid``) raised by 5 ps, which the check reports at
  that port,
* the checkout's BIST constraints of the level, which source the sign-off
  command.

The table gives the worst slacks in ps of the check on release 1.2.1's layouts, as
``make views`` wrote them to ``sdc_check.txt`` in the views (working build of
5ef164a, whose layouts equal the release run's). Every port agreed to
0.00 ps as well, and each file's worst slacks equal those of the level's
sign-off run at the same corner, since the budgets are resolved on sign-off's
own database. Release 1.0's check (at 869d6dd) resolved them on the netlist,
and the top's worst hold at FF read 5.76 ps there against 6.0 ps at sign-off.

=========  =====  ======  ==========  ==========  =========  ==========
Level      Mode   Corner  Setup, own  Handed-off  Hold, own  Handed-off
=========  =====  ======  ==========  ==========  =========  ==========
hpt_slice  func   SS           54.61       54.61      21.97       21.97
hpt_slice  func   TT          104.38      104.38      11.44       11.44
hpt_slice  func   FF          133.77      133.77       2.51        2.51
hpt_slice  bist   SS           54.61       54.61      21.97       21.97
hpt_slice  bist   TT          104.38      104.38      11.44       11.44
hpt_slice  bist   FF          133.77      133.77       2.51        2.51
hpt_slice  shift  SS         5784.16     5784.16      21.97       21.97
hpt_slice  shift  TT         5837.63     5837.63      11.44       11.44
hpt_slice  shift  FF         5869.57     5869.57       2.51        2.51
hpt_top    func   SS          113.64      113.64      29.90       29.90
hpt_top    func   TT          222.16      222.16      17.11       17.11
hpt_top    func   FF          277.41      277.41       9.91        9.91
hpt_top    bist   SS          113.64      113.64      29.90       29.90
hpt_top    bist   TT          222.16      222.16      17.11       17.11
hpt_top    bist   FF          277.41      277.41       9.91        9.91
hpt_top    shift  SS         4826.37     4826.37      29.90       29.90
hpt_top    shift  TT         4889.74     4889.74      16.32       16.32
hpt_top    shift  FF         4921.61     4921.61       9.91        9.91
=========  =====  ======  ==========  ==========  =========  ==========


Timing views against the layout
-------------------------------

A chip that places the subsystem times it by the Liberty views, and the top's
own sign-off times the four slices by the slice's views. ``make views``
therefore checks every view against the routed layout it stands for. For the
slice, the top is timed twice in each of func, bist and shift at SS and FF,
once with the slice's view and once flat with the slice's netlist and
extraction. Both sessions count the top's port budgets from the same
register, so the two slacks through each slice pin differ only by the slice's
side of the path. The top's views (the release's, the ECO's and the grade's)
are written flat, from the top's netlist and extraction with the slice's in
place of its view, since a chip times the slices' insides through them. Each
is placed alone in an empty wrapper under the top's own constraints, and the
required time at every input and the arrival time at every output must equal
those of flat timing at SS, TT and FF. Two kinds of path are left out of the
top's comparison. The clock ports carry the tree, which a view gives as its
clock tree paths. The crossings' bounds ignore clock latency, which a view
holds inside its arcs, so those paths (between ``clk`` and ``ring_clk``, and
from ``rst_n``, ``ring_rst_n`` and ``bist_start``) are checked by flat timing
only.

Written from the same cells, wires and derates as the layout, a view can
differ from it in two ways only:

* Its tables are interpolated. Each arc is sampled at input transitions 5 to
  40 ps apart and at loads a factor of two apart, and linear interpolation
  between two samples errs by at most a quarter of how far the middle sample
  of three lies off their chord. The check takes that bound from every view's
  own tables over the transitions (5 to 80 ps) and loads (1 to 30 fF) that
  the ports see. On release 1.2's layouts it was 0.67 ps for the slice's SS
  view and 0.71 ps for the top's.
* A view gives each pin one capacitance, the whole of its net, which the cell
  on the other side sees as one load. In the layout part of that net lies
  behind the wire's resistance. The longest nets at the pins hold about 9 fF
  (the top's snoop and scan inputs), the ``BUFx4_ASAP7_75t_L`` that the
  constraints name as driver slows by about 1.6 ps per fF at SS, and a wire's
  resistance hides up to about a fifth of such a net from it, so a port's
  figure can move by up to about 3 ps. The view reads later than the layout
  for setup there, and a picosecond or so earlier for hold.

The tolerance is therefore 4.0 ps, and the check fails when a view's own
interpolation bound and the 3 ps of the lumped pins come within 0.01 ps of it.
The bad case moves the setup arcs of the slice's ``link_credit`` and of the
top's ``axi_awready`` by 10 ps in the SS views, and the check must fail at
exactly those pins.

Release 1.2's views failed this check by far. The slice's arcs missed about
45 ps of clock tree at SS, and up to 126 ps on an output path, because the
view generator ran the extraction without reading its result, so the timer
saw no wires. Its view also held no arc on ``bist_mode``, whose case analysis
it kept although the top drives that pin from a register. The top's views,
written over the slice's views, carried paths through the slices' scan pins
up to 185 ps off, and the router's timer took two inputs of a gate on one net
as switching together, which sign-off's timer does not, 14 ps on an
``AO32x2`` of the ``axi_wdata`` paths (tools/README.rst). Since release 1.2.1
each view reads the SPEF of sign-off's extraction (for the slice, the one that
``signoff run --only parasitics`` makes of the routed slice before the top is
built), the slice's view leaves ``bist_mode`` free, the top's views are
written flat, and the views' timer takes such inputs one at a time. The
flow's own extraction differs from sign-off's by up to 8 ps on a slice arc,
which is why the views take sign-off's. Measured on release 1.2's layouts
with these fixes, the slice's view stood within 1.43 ps of flat timing and the
top's within 2.95 ps (``snoop2_addr`` at TT), every larger figure at a long
input or output net.

Extraction corners
------------------

ASAP7 has one set of extraction rules, so the parasitics of each level are
one extraction, and sign-off times SS, TT and FF on it. The hand-off views
therefore hold one SPEF per layout (``hpt_slice/hpt_slice.spef``,
``hpt_top/hpt_top.spef`` and ``hpt_top_eco/hpt_top.spef``), and the chip's
tools should load that file at every corner, with the corner's Liberty.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Parasitics
   * - SS
     - the kit's SS cells, the RAM views and ``hpt_slice_ss.lib``
     - ``hpt_slice.spef``, ``hpt_top.spef``
   * - TT
     - the kit's TT cells, the RAM views and ``hpt_slice_tt.lib``
     - ``hpt_slice.spef``, ``hpt_top.spef``
   * - FF
     - the kit's FF cells, the RAM views and ``hpt_slice_ff.lib``
     - ``hpt_slice.spef``, ``hpt_top.spef``

We read the following in the kit and in the sign-off runs of release 1.1:

* The platform's ``rcx_patterns.rules`` declares a single model
  (``DensityRate 1  0``, ``DensityModel 0`` and, at its end,
  ``END DensityModel 0``), with no set for maximum or minimum RC beside
  it. The platform's ``setRC.tcl`` holds one set of layer and via values
  too, for estimates before routing.
* Each sign-off run's ``parasitics`` folder holds one script and one log,
  ``SS.tcl`` and ``SS.log``, for its three SPEF files. The script defines one
  process corner on that model and extracts once
  (``define_process_corner -ext_model_index 0 X`` and
  ``extract_parasitics -ext_model_file .../rcx_patterns.rules``), and the
  log of the top reports ``Defined extraction corner X`` and
  ``Extract 26485 nets``. ``TT.spef`` and ``FF.spef`` are byte for byte
  ``SS.spef`` in the runs of ``hpt_slice``, ``hpt_top`` and
  ``hpt_top_eco``.
* The sign-off command's timing notes say that ASAP7 has one set, and each
  run's report notes "one set of RC rules serves the slow and the fast
  corner".
* The layout flow extracts once in the same way (``flow/scripts/final.tcl``,
  the same rules file and model) and reads its one SPEF at the slow and the
  fast corner, whose reports (``6_final_setup.rpt`` and
  ``6_final_hold.rpt``) are timed on it.

The parasitics are thus the kit's only RC, with the via resistances that
sign-off sets before it extracts (17.2 ohm for V1 to V3, 11.8 for V4 and V5,
8.2 for V6 and V7 and 6.3 for V8 and V9), which match those of
``setRC.tcl`` from V1 to V8. The slow corner is not timed with maximum RC, nor the fast one
with minimum RC. The only allowance for wire variation is the 5% net derate,
early and late, of the checkout's constraints, which the handed-off
constraints keep. A chip flow that times RC corners of its own must load
this SPEF at each of them and add its own margin, such as a wider net
derate, and the subsystem's slack figures do not include that margin.

``make views`` writes each SPEF view only while the run's ``SS.spef``,
``TT.spef`` and ``FF.spef`` are one file, and the manifest checks it again
and names the corners that each file serves. If a later sign-off run
extracts its corners apart, both fail, and the views must then hand over a
file per corner. The bad case, a copy of the slice run's parasitics with one
net's total capacitance changed in ``TT.spef``, fails both
(``make one_extraction_bad``, which ``make views`` runs).

Power
-----

Supply pins and bumps
~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are pinned on the M9 straps of the top's mesh, with the M8
straps under them (the supply table in section Pins). The top's IR-drop
sign-off feeds each rail from bumps on a square lattice of 36 um, with the VSS
lattice offset by half a pitch in x and y. Together they form one lattice of
18 um, centred on the die, with every 16 um pad wholly on the die, so neither
rail loses its outer row.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pitch (um)
     - First pad centre (um)
     - Pads
     - Feed points
   * - ``VDD``
     - 36
     - (9.225, 11.61)
     - 6 x 5 = 30
     - 900
   * - ``VSS``
     - 36
     - (27.225, 29.61)
     - 5 x 5 = 25
     - 750

A pad feeds the three M9 straps of its rail that lie under it, at ten points
along each strap over the pad's height, 30 points a pad. The points stand in
the top's sign-off configuration as ``make top_power_sources`` prints them
from the routed top. The chip's bumps must feed each rail's M9 straps at
least as densely as this lattice, or the top's measured drop no longer
holds.

IR-drop shares
~~~~~~~~~~~~~~

The specification allows 3% of 0.7 V of static drop on each rail, from the
feed points to the cells. The drops of the two levels add, so the slice holds
0.75% (5.25 mV) and the top 2.25% (15.75 mV) (Fagersta-HPT plan, section Power
and IR drop). The drop in the chip's bumps, package and any grid above M9
comes on top of the 3% and is the chip's.

Both shares take the specification's macro power, which sign-off adds to each
RAM instance, and the top takes each slice at the power of the slice's own
sign-off run.

.. list-table::
   :header-rows: 1

   * - RAM
     - Use
     - Instances
     - Power each
     - Power in all
   * - ``fakeregfile_128x64`` (128 x 64)
     - way RAM, four in each slice
     - 16
     - 6 mW
     - 96 mW
   * - ``fakeram7_64x256`` (64 x 256)
     - staging RAM in the spine
     - 2
     - 9 mW
     - 18 mW

The measured drops and the subsystem's power are in section Figures.


Slice port budgets
------------------

Every slice port is registered at both ends. The top takes 0.68 ns of each
cycle outside the slice on the data ports (0.55 ns before release 1.2.1) and
leaves the rest to the slice, as the Fagersta-HPT plan derives (sections Slice
port budgets and Budgets that both sides meet). The table gives the
budgets of each slice copy with the slack measured on the routed layouts.

.. include:: generated/slice_budgets.rst


Scan and BIST port map
----------------------

There are 20 scan chains, stitched to the spine's ``scan_in`` and
``scan_out`` pins. Chains 4n to 4n+3 run through ``u_slice<n>`` and chains
16 to 19 through the spine. Chain 19 starts on ``ring_clk`` flops and moves to
``clk`` flops through a lockup latch. One BIST controller in the spine tests
all 18 RAMs at 1 GHz and reports each RAM's result in ``BIST_STATUS`` on the
register ring (Fagersta-HPT interface note, section Registers). The map below
is generated from the routed netlists by ``make port_map``. It gives each
chain's pins, clock and length, each RAM's status bit and the length of a BIST
run, so these figures follow the layout without an edit here.

.. include:: generated/port_map.rst


Release 1.1
-----------

Release 1.1 changes the spine's writer by an ECO on the routed ``hpt_top`` of
release 1.0.1, so that a B response while no burst is due is dropped and
recorded in ``HPT_STATUS[8]`` (Fagersta-HPT interface note, section Stray
responses). The slices, the die, the pins and their order, the reserved bands
and the supply grid are those of release 1.0.1, and the top's abstract is
byte for byte the same. ``make views`` hands the ECO's layout over in
``build/views/hpt_top_eco``: the subsystem GDS, the routed netlist, its one
SPEF, Liberty at SS, TT and FF, the constraints of every mode and corner, the
abstract, and the BIST log and scan trace of the patched bench. The four new
flops join the spine's chains, so the spine's chain lengths differ from
release 1.0.1. The map below is generated by ``make eco_port_map`` from the
ECO's routed netlist and replaces the one above for the ECO's top.

.. include:: generated/port_map_eco.rst

The checkout's constraints serve both tops unchanged, but the handed-off
files of release 1.0.1 do not serve the ECO's layout. The ECO adds four
flops to the clock tree and reroutes nets around its cells, and the register
nearest the mean arrival is another one
(``u_staging.g_ram[0].u_ram.rdata[119]`` for ``clk`` and ``u_regs.head[6]``
for ``ring_clk`` at SS, where release 1.0.1 has ``g_ram[1]``'s
``rdata[6]`` and ``u_regs.copy_parity[34]``). Timed on the ECO's views,
release 1.0.1's files move port slacks by up to 0.31 ps against the
checkout's constraints. ``make views`` therefore writes and checks the
ECO's own files (``hpt_top_eco/hpt_top.MODE.CORNER.sdc``) as it does the
release's (section Hand-off constraints), on the ECO's netlist and SPEF
with the slice views of release 1.0.1. Every port agreed to 0.00 ps, and
the two bad cases failed. The table gives the worst slacks of that check,
from the run of the views of release 1.1.1 (run record Hand-off views of
release 1.1.1).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, checkout's and handed-off (ps)
     - Hold, checkout's and handed-off (ps)
   * - func and bist
     - SS
     - 63.35, 63.35
     - 27.83, 27.83
   * - func and bist
     - TT
     - 249.49, 249.49
     - 14.10, 14.10
   * - func and bist
     - FF
     - 297.94, 297.94
     - 5.86, 5.86
   * - shift
     - SS
     - 4740.65, 4740.65
     - 27.83, 27.83
   * - shift
     - TT
     - 4831.05, 4831.05
     - 14.10, 14.10
   * - shift
     - FF
     - 4880.16, 4880.16
     - 5.86, 5.86

An SS file read at TT or FF moves the ECO's port slacks by up to 0.51 ps.


Release 1.2.1
-------------

Release 1.2.1 builds every layout of both grades again, with the function,
RTL, die, slice outline, slice placements, reserved bands and supply grid of
release 1.2. What changes for the chip:

* The timing views of the slice and of the tops agree with flat timing
  (section Timing views against the layout). Release 1.2's views must not be
  used with these layouts, and release 1.2's slice views misstated the slices'
  arcs by up to 126 ps.
* The slice's port budgets (section Slice port budgets): at 1.0 GHz the data
  ports take 0.68 ns outside each way, ``scan_in`` a least input delay of
  -10 ps and 0.75 ns outside, ``scan_out`` 0.70 ns, every port 4 ns outside
  in shift, and the least output delay is -20 ps at both grades. The tops meet every slice pin's budgets, checked by
  flat timing on every run.
* The handed-off constraints count the port budgets from the register that
  sign-off takes, and time as sign-off does (section Hand-off constraints).
* The 1.0 GHz top holds its clk inputs with about 17 ps more than their least
  input delay asks at FF, repaired on the routed top, so that a chip that
  takes another register near the mean as reference still holds there.
* The top's pins keep their edges, north for the snoop buses and south for
  the rest, but moved along their edge and changed order, at both grades:
  578 of the 666 on the first build of release 1.2.1, against release 1.2's
  DEF (section Pins gives the counts by edge and layer). The top is synthesized against the
  slice's placed timing view, the 1.0 GHz slice was placed again with its new
  budgets, and the pin placer follows the new netlist. The slice's pins did
  not move. The chip takes the top's new abstract.

Releases 1.3.1 to 1.3.3
-----------------------

Releases 1.3.1 to 1.3.3 mend three faults of the spine in the 1.0 GHz top with
the stray-response ECO, in speed grade 8800 and in S256 (Fagersta-HPT design
review, rows W1, W2 and W3). The slices, release 1.0's top and the grade's
slice are release 1.2.1's, byte for byte. What changes for the chip:

* After a host stall W carries a beat in every ready cycle while issued lines
  wait, from the first ready cycle on, so a backlog drains at four records a
  cycle less the rate of new records, as the plan's section Host stalls and
  record capacity gives it.
* Commands that reach the clk side in one transfer act on the state from
  before the transfer. A harvest written shortly before an enable of 0
  starts, and tracking then stops.
* A BIST start that still waits when the fall of ``bist_mode`` reaches the
  clk side is dropped, and nothing is discarded (Fagersta-HPT interface note,
  section BIST).
* The 1.0 GHz top is laid out again from synthesis, around the released slice
  and in the die, pins and pin order of release 1.0's top. Its cells,
  clock tree, scan order and wires are new, and so are its timing views and
  hand-off constraints. The grade's top and S256's top are laid out again with
  their die, pins and pin order. Each of the three hands over new views in
  each of these releases, and release 1.3.3's replace all earlier ones.
* The shift constraints drop the hold check from ``ring_clk`` into the
  command pulse registers (``u_regs.cmd_*``), as they do into the clk side's
  copies and command counts, since in shift every flop takes its scan input.
  The handed-off shift files carry the same exception.

Host ring and the core clock
----------------------------

The host reads ``REC_HEAD`` and writes ``REC_TAIL`` over the register ring,
whose clock stays at 250 MHz when ``clk`` runs faster, and a new tail takes
up to 50 ns to reach the writer (Fagersta-HPT interface note, section Host
memory ring). After a stall the writer sends its backlog at one line every
two core cycles, so the lines that fill the ring while the host's read and
write are under way grow as one over the core period. The ring must hold
them, or the writer stops again and staging fills as under a host stall.

The testbench's host polls without pause. With a 128-line ring it kept at
least 8 lines free at 1.0 ns, but at 0.5 ns the writer waited for ring space
356 cycles after a 130-cycle stall and writes were dropped. The stall run
therefore takes the smallest power of two of at least 128 lines times
1.0 ns over the period (256 lines from 0.5 ns up to 1.0 ns), and the chip's
host should size ``REC_SIZE`` the same way when it runs ``clk`` faster than
1.0 GHz (run record Testbench at other core clock periods).


Speed grade 8800
----------------

Speed grade 8800 is the subsystem for channel controllers that run DDR5-8800
at 1:4 gear, so ``clk`` runs at 1.1 GHz (0.909 ns) in func and bist. It has
the function of release 1.1, the ECO's handling of stray responses included,
and was synthesized, placed and routed again at 0.909 ns into the outline of
the 1.0 GHz grade. The chip can therefore place either grade in the same
floorplan. The grade signs off as ``hpt_slice_8800`` and ``hpt_top_8800``,
and its derivations are in the Fagersta-HPT plan, section Speed grade 8800.

What stays the same
~~~~~~~~~~~~~~~~~~~

* The die, the slice outline, the four slice places and orientations, the
  plain channels and every pin with its layer and place. Sign-off keeps the
  ports, pins, pin order and outline of each level against the 1.0 GHz
  layouts, so sections Outline and Pins and the pin tables serve both grades.
  The grade's slice abstract has the same size, pins and obstructions as the
  1.0 GHz one.
* The reserved M6 bands and the top's blockage over them, the supply pins
  and the bump lattice.
* ``ring_clk`` at 4.0 ns, shift at 10 ns, and 30 ps of setup and 8 ps of hold
  uncertainty.
* The budgets of the snoop, AXI and register ring pins, and those of
  ``rst_n``, ``ring_rst_n`` and ``bist_start`` in shift (section Port
  budgets).
* The registers and behaviour at the ports. The crossing latencies of the
  register ring keep their bounds in ns and take about 10% more ``clk``
  cycles (Fagersta-HPT interface note, section Speed grade 8800).
* The 20 scan chains on the same pins, with release 1.1's 16,510 flops split
  a little differently among the spine's chains (port map below), and the
  BIST run of 7,699 cycles on all 18 RAMs.

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - Grade 8800
   * - ``clk`` in func and bist
     - 1.0 ns
     - 0.909 ns
   * - Function
     - release 1.0.1 (``hpt_top``), release 1.1 (``hpt_top_eco``)
     - release 1.1
   * - Most delay at the test pins (``scan_in``, ``bist_mode``,
       ``scan_out``, ``bist_done``, ``bist_fail``), every mode
     - 0.5 ns
     - 0.4 ns
   * - Bound of the ring crossings and of ``rst_n`` and ``bist_start`` to
       their synchronizers
     - 1.0 ns
     - 0.909 ns
   * - Slice ports, most delay outside, each way
     - 0.55 ns (0.68 ns since release 1.2.1)
     - 0.60 ns
   * - Slice inputs, least delay
     - 0.05 ns
     - 0.02 ns
   * - Slice ``scan_in`` and ``scan_out`` in func and bist, most delay
       outside, and least delay of ``scan_in``
     - 0.55 ns, 0.05 ns (since release 1.2.1 0.75 ns and 0.70 ns, -0.01 ns)
     - 0.65 ns, -0.01 ns
   * - RAM power in sign-off, way RAM and staging RAM
     - 6 mW, 9 mW
     - 6.6 mW, 9.9 mW
   * - Netlists, placement, clock tree and routing inside the outline
     - releases 1.0.1 and 1.1
     - built again at 0.909 ns

The test pins' budget is the one change that the chip must meet at the
boundary. At 0.909 ns a test path crosses a slice and the top's channel, so
the chip gets 0.4 ns at these pins. Its test controller must keep the
registers that drive and capture them within about 60 um of the south edge
and clock them within 30 ps of the subsystem's mean arrival.

Views of each grade
~~~~~~~~~~~~~~~~~~~

``make views`` writes the grade into ``build/views/grade_8800`` beside the
1.0 GHz views (section Hand-off views). The grade's folder holds the same
kinds of view as the 1.0 GHz ones: the subsystem GDS, the abstract and
Liberty at SS, TT and FF of each level, the routed netlists, one SPEF per
layout, the constraints of every level, mode and corner, the BIST log and the
scan trace and shift of the routed netlists, and the tables below as
``doc/slice_budgets.rst`` and ``doc/port_map.rst``. The
grade's top must be read with the grade's own slice views, even though the
abstracts agree, because the slices' netlists, timing and layout differ. The
grade's GDS already holds its own slice.

The grade's handed-off constraints were written and checked as in section
Hand-off constraints, on the extractions of the grade's sign-off runs (section
Power at 1.1 GHz), with the slice's two bad cases and the same two at the
grade's top, which all failed as they must (``make GRADE=8800 grade_views``
at commit 0a87248). Every port agreed to 0.00 ps. An
SS file read at TT or FF moves port slacks by up to 1.76 ps at the slice and
0.33 ps at the top, so a chip flow that takes the SS file of a mode for every
corner should allow for that.

Note that the slice timed alone shows -1.15 ps of hold at SS, at
``snoop_addr[30]``, with the handed-off file and with the checkout's alike,
where its sign-off run reads +2.0 ps. Both sessions read the same
constraints, derates, libraries and extraction, but each resolves the
budgets' reference register, the register nearest the clock's mean arrival,
on its own: sign-off's session takes ``u_update.ahead1_entry[133]``, whose
early arrival at SS is 155.7 ps, and a plain timing session takes
``u_queue.g_entry[21].data[37]``, behind a clock gate, at 152.6 ps. The
input's least delay then counts from a clock edge 3.1 ps earlier, which is
the whole difference (the hold reports of sign-off's run and of the check in
the release 1.2 run at d6d74aa). The handed-off files name the plain
session's register, so that they agree with the checkout's constraints. A
chip flow that times the slice on its own will see this path at SS; at FF it
holds with 6.70 ps. Flat timing of the top with its slices, which times these
inputs from their real launch registers, holds every path through a slice pin
with 54.55 ps at SS and 20.96 ps at FF, and the whole design with 28.34 ps at
SS and 9.62 ps at FF (the release 1.2 run).

The table gives the worst slacks of the check, where the checkout's and the
handed-off files agree.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS, TT, FF (ps)
     - Hold at SS, TT, FF (ps)
   * - ``hpt_slice``
     - func and bist
     - 35.88, 117.19, 145.42
     - -1.15, 5.96, 6.70
   * - ``hpt_slice``
     - shift
     - 5807.46, 5858.19, 5886.42
     - -1.15, 5.96, 6.70
   * - ``hpt_top``
     - func and bist
     - 113.23, 187.16, 222.83
     - 28.49, 16.72, 9.47
   * - ``hpt_top``
     - shift
     - 4784.52, 4860.07, 4900.23
     - 28.49, 16.72, 9.47

Slice port budgets and port map at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: generated/slice_budgets_8800.rst

.. include:: generated/port_map_8800.rst

Power at 1.1 GHz
~~~~~~~~~~~~~~~~

Sign-off takes the grade's RAM power (6.6 mW a way RAM, 9.9 mW a staging
RAM), and the top takes each slice at the power of the slice's own run. The
figures are estimates (section Estimates), from the sign-off runs of
``hpt_slice_8800`` on the slice's layout of commit 9e6d4ff and of
``hpt_top_8800`` on the top's layout of commit 6d6b7ef. The macros are the
four way RAMs in the slice, and the four slices and two staging RAMs at the
top.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at 1.1 GHz (mW)
     - Macros among it (mW)
     - 1.0 GHz grade (mW)
   * - ``hpt_slice``, each copy
     - 53.8
     - 50.6
     - 49.0
   * - ``hpt_top``, the whole subsystem
     - 251.1
     - 241.2
     - 228

Host ring size
~~~~~~~~~~~~~~

The rule of section Host ring and the core clock gives the grade's figure.
The testbench's host kept 8 of 128 lines free at 1.0 ns, so it needed about
120 lines in flight. At 0.909 ns the writer sends its backlog 10% faster while
the host's service time stays the same in ns, so the same host needs about
132 lines, more than 128. The smallest power of two of at least
128 x 1.0 / 0.909 = 140.8 lines is 256 lines (16 KiB at 64 bytes a line), and
the testbench's stall run passes at 0.909 ns with that ring (run record
Testbench at other core clock periods). A host at 1.1 GHz should therefore set
``REC_SIZE`` to at least 256, or to its own 1.0 GHz figure times 1.1,
rounded up to a power of two.


Derivative S256
---------------

S256 is ``hpt_top`` with a staging buffer of 256 lines in two
``fakeram7_256x256``, for hosts whose write path stalls longer than the base
design absorbs. Apart from the buffer it has release 1.1's function and the
1.0 GHz top's clocks, modes, port budgets, registers and IR share, and it
places four copies of the released ``hpt_slice`` as they are. It signs off as ``hpt_top_s256``, is built
by ``make VARIANT=s256``, and its derivations are in the Fagersta-HPT plan,
section S256. Sections Clocks and resets, Port budgets and Reserved M6 tracks
hold for S256 as written, with the east slices' bands moved as below.

We read the outline and pins from S256's routed DEF of release 1.3.3
(SHA-256 b4e3e53241f6), built in the working build of commit 5080e1b, whose
die, pins and slice places are those of release 1.3. The power, drop and
timing figures come from S256's whole sign-off run with ``--record`` on that
layout (run record Release 1.3.3), and the view figures from the hand-off
views built on that run.

Outline and pins
~~~~~~~~~~~~~~~~

The spine is 13.824 um wider to hold the RAM column, so the die grows in x
only and the east slices move east by that much less the narrower east
channel.

.. list-table::
   :header-rows: 1

   * - Block
     - Place in the die (um)
     - Size (um)
   * - die
     - origin (0, 0), core inset 0.54 on every side
     - 212.004 x 185.22 (39,267 um2), against 198.45 x 185.22
   * - ``u_slice0`` (north-west), ``u_slice1`` (south-west)
     - origins (0.54, 95.04) and (0.54, 0.576), R0, as in the 1.0 GHz top
     - 63.99 x 89.64 each
   * - ``u_slice2`` (north-east), ``u_slice3`` (south-east)
     - origins (147.474, 95.04) and (147.474, 0.576), MY, 13.554 east of
       the 1.0 GHz top's
     - 63.99 x 89.64 each
   * - spine
     - x 65.664 to 146.448, full height
     - 80.784 wide
   * - staging RAMs (``fakeram7_256x256``), RAM 0 south, RAM 1 north
     - origins (89.424, 6.576) and (89.424, 94.608), R0, pins facing west
     - 33.25 x 84.0 each

The plain channels are 1.134 um (west), 1.026 um (east) and 4.824 um between
the slice rows. The reserved M6 bands over the east slices keep their y and
run from x = 147.474 um to the east die edge.

The 664 signal pins keep the edges, groups and order of the 1.0 GHz top:

* Each pin has the edge, layer and shape of the 1.0 GHz top's routed pin, the
  snoop buses on the north edge and the rest on the south edge, none on the
  east or west edge (76 on M5 and 56 on M7 north, 311 on M5 and 221 on M7
  south).
* Along each edge and layer the pins stand in the 1.0 GHz top's order, two
  tracks apart within a run (0.096 um on M5, 0.128 um on M7), so the pin
  tables of section Pins give the groups but not the places.
* They lie over the two logic columns of the spine only, x = 65.676 to
  87.372 um and 124.688 to 146.448 um. None lies over the RAM column with
  its halos (87.4 to 124.7 um), where M1 to M4 are blocked.

The chip must take S256's own abstract, which holds every pin's place.

Host stalls
~~~~~~~~~~~

The chip's host path may stall W or the host ring for as long as the table
gives before the first write is dropped, counted from an empty staging buffer
at ``VICTIM_DEPTH`` 28 (Fagersta-HPT plan, section S256). Dropped writes are
counted as in the 1.0 GHz top.

.. list-table::
   :header-rows: 1

   * - Snoop traffic during the stall
     - S256 (cycles)
     - 1.0 GHz top (cycles)
   * - four slices at one record a cycle each, four records a cycle
     - 544
     - 160
   * - one slice at one record a cycle
     - 2,074
     - 538
   * - four slices in merged pairs, two records a cycle
     - 1,088
     - 320

A backlog of up to 2,176 records drains only while the slices make fewer than
four records a cycle, in 2,176 cycles at three records a cycle and 544 with no
new records. A second stall before the drain ends is absorbed only by what has
drained.

Power
~~~~~

Sign-off takes 20.3 mW for each ``fakeram7_256x256``, a bound from the
requirements' RAM figures (Fagersta-HPT plan, section S256), against 9 mW for
the 1.0 GHz top's staging RAM. Each slice counts at the 48.98 mW of the
slice's own run. The bump lattice is the 1.0 GHz top's (section Supply pins
and bumps), and S256's sign-off fed 900 VDD and 750 VSS points.

.. list-table::
   :header-rows: 1

   * - Figure
     - S256
     - Limit
   * - power in the sign-off workload at TT
     - 251.5 mW
     -
   * - macros among it
     - 242.2 mW, the four slices 195.9 mW and the two staging RAMs 46.3 mW
     -
   * - static drop, VDD and VSS
     - 1.74% (12.2 mV) and 1.71% (12.0 mV)
     - 2.25%

The figures are estimates (section Estimates), from S256's recorded sign-off
run. On that run the 36 um pitch keeps S256's drop under its share, so the
33 um pitch over the spine that the plan keeps in reserve was not needed.

Views of S256
~~~~~~~~~~~~~

``make views`` writes S256's views to ``build/views/s256`` after the
release's, and ``make VARIANT=s256 variant_views`` writes them alone. S256
hands over its top only. The slice views are the release's, since S256's
layout and sign-off read the released slice's abstract, Liberty and GDS as
they are, and S256's manifest names them in ``build/views`` by size and
checksum without a copy. The manifest fails unless
each is the file that the release's manifest lists and, where S256's sign-off
run read it, that same file.

.. list-table::
   :header-rows: 1

   * - View
     - S256's own, in ``build/views/s256``
     - The released slice's, in ``build/views``
   * - GDS
     - ``hpt_top/hpt_top.gds``, with the slice's GDS merged
     - (merged into S256's)
   * - Abstract LEF
     - ``hpt_top/hpt_top.lef``
     - ``hpt_slice/hpt_slice.lef``
   * - Liberty at SS, TT and FF
     - ``hpt_top/hpt_top_{ss,tt,ff}.lib``, written flat
     - ``hpt_slice/hpt_slice_{ss,tt,ff}.lib``
   * - Routed netlist
     - ``hpt_top/hpt_top.v``
     - ``hpt_slice/hpt_slice.v``
   * - SPEF, one extraction for SS, TT and FF
     - ``hpt_top/hpt_top.spef``
     - ``hpt_slice/hpt_slice.spef``
   * - Constraints by mode and corner
     - ``hpt_top/hpt_top.{func,bist,shift}.{ss,tt,ff}.sdc``
     - ``hpt_slice/hpt_slice.{func,bist,shift}.{ss,tt,ff}.sdc``
   * - Test
     - BIST log and status, scan trace, order and shift of S256's netlist
       with the slice's, and the port map below as ``doc/port_map.rst``
     -

The handed-off constraints were written and checked as in section Hand-off
constraints, on S256's netlist and extraction with the released slice's
timing views. Every one of the 666 ports agreed to 0.00 ps, and each file's
worst slacks were within 0.01 ps of the sign-off run's. Both bad cases failed
at S256's top. The functional file at SS with ``snoop0_valid`` 5 ps later
moved that port's setup slack by 4.82 ps, and the checkout's BIST file was
refused. An SS file read at TT or FF moves port slacks by up to 1.01 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, TT, FF (ps)
     - Hold at SS, TT, FF (ps)
   * - func and bist
     - 118.01, 212.92, 261.60
     - 36.38, 19.19, 10.87
   * - shift
     - 4804.69, 4869.20, 4902.02
     - 36.38, 19.19, 10.87

The view check of section Timing views against the layout ran on S256 with
the release's tolerance of 4.0 ps. It compared S256's top views with S256's
flat timing at SS, TT and FF, and the released slice's views with flat timing
of S256's top in func, bist and shift at SS and FF. All 13,573 figures were
within the tolerance. The largest difference was 3.95 ps at S256's top
(``ring_out_valid`` at TT), and 1.89 ps at a slice pin. The bad case, the
slice's ``link_credit`` and the top's ``axi_awready`` moved by 10 ps at SS,
failed at those pins alone.

Note that every ``ring_clk`` port reads 2.6 to 4.0 ps later in S256's views
than in its layout, where the 1.0 GHz tops' ring ports read within 1.0 ps.
The offset is alike at inputs and outputs, as a later clock in the view would
make it. We take it for the lumped pin, which was not traced further. S256's
``ring_clk`` pin stands at x = 86.8 um, and its net to the first clock buffer
holds 12.5 fF behind 1.27 kohm, against 3.1 fF on the 1.0 GHz top. That is
more than the 9 fF from which section Timing views against the layout derives
the 3 ps allowance for a lumped pin, and the check passes with 0.05 ps to
spare. The inputs' own pin nets are short, since the buffer on each input pin
stands at its pin. A chip flow that times S256 by its Liberty should allow about 4 ps at
the ring ports.

.. include:: generated/port_map_s256.rst


Estimates
---------

Both RAMs come with a typical-only view at 0.7 V and 25 C and with no GDS.
Sign-off therefore derates them by 10% in place of 5%, and their power is
the view's typical power plus the macro power above. The following rest on
these views and are estimates:

* Every timing figure of both levels, flat timing and the measured slack of
  the slice port budgets included, because paths into and out of the RAMs
  take the typical view.
* The slice's timing views, which the top reads.
* BIST timing at 1 GHz, which is a timing mode of its own.
* The power of both levels and the static drops, which take the
  specification's macro power.

The subsystem's GDS has no layout inside the 18 RAMs, so the chip must
bring real memories of the same footprint and pins. The die, the pins, the
reserved bands, the bump lattice, the chain lengths and the BIST cycle count
do not rest on the RAM views.


Figures
-------

Every row comes from the closure run at commit 4d28057 (run record Closure
run at 4d28057). Timing, power and drop figures are estimates (section
Estimates).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - pin and band tables, scan and BIST port map, slice budgets
     - as generated
     - closure run at 4d28057
   * - port budgets at the subsystem's pins
     - met in func, bist and shift at SS, TT and FF
     - sign-off of ``hpt_top``
   * - setup slack at SS, top and slice
     - 0.154 ns, 0.099 ns
     - sign-off of each level
   * - worst hold slack at FF, top and slice
     - 6.0 ps, 9.8 ps (every mode)
     - sign-off of each level
   * - handed-off constraints against the checkout's, every level, mode
       and corner
     - equal to 0.00 ps, worst and at every port
     - make views at commit 869d6dd
   * - the same for the ECO's top of release 1.1
     - equal to 0.00 ps, worst and at every port
     - hand-off views of release 1.1.1
   * - flat timing of the top with its slices, worst setup and hold
     - 81.9 ps (func and bist at SS), 9.8 ps (FF)
     - make flat_timing
   * - mean ``clk`` arrival at the top's port registers, SS, TT, FF
     - 255, 190, 154 ps
     - sign-off of ``hpt_top``
   * - mean ``ring_clk`` arrival at the top's port registers, SS, TT, FF
     - 103, 76, 60 ps
     - sign-off of ``hpt_top``
   * - port register skew about the mean, ``clk``
     - 5.7 ps
     - sign-off of ``hpt_top``
   * - static drop, slice
     - 0.51% VDD, 0.42% VSS
     - sign-off of ``hpt_slice``
   * - static drop, top
     - 1.63% VDD, 1.75% VSS
     - sign-off of ``hpt_top``
   * - power in the sign-off workload, top and slice
     - 228 mW, 49.0 mW
     - sign-off of each level
   * - BIST result on the RTL and the routed netlists
     - all 18 RAMs pass, 7,699 cycles
     - make bist_log
