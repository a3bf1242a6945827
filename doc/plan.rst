Fagersta-HPT plan
=================

Fagersta-HPT counts snooped writes per 4 KB page on the four channels of the
memory expander and writes the counts into a record ring in host memory. Four
identical slices, one per channel, hold the counter caches. The spine between
them merges the slices' records, packs them eight to a 64-byte line, stages the
lines in two SRAMs and writes them with AXI4. Control and status sit on the
register ring, which runs on its own clock.

We build two levels. ``hpt_slice`` is hardened once and placed four times
(``u_slice0`` north-west and ``u_slice1`` south-west in R0, ``u_slice2``
north-east and ``u_slice3`` south-east in MY). ``hpt_top`` holds the spine
logic, the two staging RAMs and the four slices. What is seen at the ports and
registers is in the Fagersta-HPT interface note, and this plan does not repeat
it. Figures marked as estimates rest on cell counts from the plan or on the
typical-only RAM views, and the first synthesis and layout replace them.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - levels and sign-off configurations
     - ``hpt_slice``, ``hpt_top``
   * - clocks
     - ``clk`` (1.0 ns), ``ring_clk`` (4.0 ns, asynchronous)
   * - resets
     - ``rst_n`` (clk domain), ``ring_rst_n`` (ring_clk domain)
   * - timing modes
     - ``func``, ``bist``, ``shift``
   * - way RAM
     - ``fakeregfile_128x64``, one read and one write port, four per slice
   * - staging RAM
     - ``fakeram7_64x256``, single port, two in the spine
   * - sizing parameter
     - ``VICTIM_DEPTH``, 24 by default, 16 to 28 allowed

Both RAMs have a typical-only view at 0.7 V and 25 C and no GDS. Sign-off
derates them by 10%, so we take 240 ps from clock to read data and 55 ps of
setup. We write our own models of both. A read and a write of one address at
the same edge return the old data, and the design relies on nothing else.


Slice
-----

Address split and entry
~~~~~~~~~~~~~~~~~~~~~~~

A snoop address gives the page ``addr[31:6]`` and the dirty segment
``addr[5:2]``. The tag is the upper 19 page bits, and the set folds the tag into
the low seven page bits::

   tag = page[25:7]
   set = page[6:0] ^ tag[6:0] ^ tag[13:7] ^ {2'b00, tag[18:14]}

The fold is its own inverse given the tag, so a record rebuilds the page from
the set and the stored tag. Each way RAM word is one entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 63
     - valid
     -
   * - 62:44
     - tag
     - ``page[25:7]``
   * - 43:40
     - epoch
     - epoch in which the count was made
   * - 39:22
     - count
     - writes, 1 to 262,143
   * - 21:6
     - dirty
     - bit s set when a write hit segment s
   * - 5:1
     - zero
     -
   * - 0
     - parity
     - XOR of bits 63:1, so the XOR of all 64 bits is 0

An all-zero word is a well-formed invalid entry. Every write to a way RAM writes
the whole entry with its parity, clears included, because a masked write would
leave the parity stale. A record is made from an entry by rebuilding the page and
copying count, dirty map and epoch, in the record format of the interface note
(section Records).

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - P0
     - 1
     - snoop register in the spine's north strip, all four channels
   * - S1
     - 2
     - slice input register, with page, segment and set
   * - S2
     - 3
     - read address at the four way RAMs, set match against the two operations
       ahead and pair merge
   * - S3
     - 4
     - read data of the four ways in the collar registers, with a parity flag
       for each way computed on the way in
   * - S4
     - 5
     - forward, tag compare, victim choice, increment, write at the way RAM,
       record into the victim queue

Edge 1 is the first edge after the snoop is presented at the top port, so the
write-back lands at edge 5, one inside the limit of six. S4 is the only loop in
the slice, and it holds for every kind of operation: a snoop, a sweep pass and
an invalidation.

The operation one ahead writes after this one's read, and the operation two
ahead writes at the same edge as this one's read, which returns the old data.
S4 therefore takes the result of either from a forwarding register (one and two
cycles old) in place of the RAM data when the sets match, and the younger one
wins. The forwarding registers hold the set's contents after S4 whether or not
the RAM was written, so a dropped operation forwards the unchanged entry. The
match flags are computed in S2 and carried as flops, so S4 sees a 3:1 mux ahead
of its compare. Operations three or more ahead have written before this one's
read.

We keep the S4 path short in three ways:

* Each way gets its own write data (its incremented entry or the new entry), so
  the hit and victim choice drives only the four write enables.
* The four counts are incremented in parallel with the tag compare, and the
  parity of the written entry comes from the old parity and the bits that the
  increment and the dirty update change, so no XOR tree follows the adder.
* The RAM clock pins hang on the register tree, to avoid a RAM clock that
  arrives early against S4.

Pair merge
~~~~~~~~~~

A snoop in S1 to the same page as an unmerged snoop in S2 is merged into it.
The operation in S2 goes on with an increment of two and both segments, and the
S1 slot goes on empty. A merged operation never merges again, so a stream of
writes to one page uses every second slot, and the empty slots serve the sweep.
The merge decision is a 26-bit compare of two registers, made in parallel with
the hash, and it selects the sweep's read address at the RAM in place of the
merged snoop's.

Update rules
~~~~~~~~~~~~

In S4 each way is classed from its forwarded or RAM data as bad (parity fails),
invalid, old (valid with an epoch other than ``ctl_epoch``) or current. A bad
way counts as invalid and its count is lost. ``sts_parity`` pulses once for a
lookup that found any bad way.

* A hit on a current entry adds the increment (one, or two after a merge) to the
  count and ORs in the segments.
* If that sum would carry past 262,143, the entry is written out as a record at
  its present count, and the way restarts at the increment with the new
  segments. No write is lost to saturation.
* A hit on an old entry writes it out as a record with its own epoch, and the
  way restarts at the increment in the current epoch.
* A miss takes a victim in this order: a bad way, an invalid way, an old way,
  the way with the lowest count, with the lowest index on every tie. A valid
  victim with good parity becomes a record. The new entry holds the tag, the
  current epoch, the increment and the segments.
* An operation that needs a record while the victim queue is full is dropped.
  The entry stays as it was, nothing is written, and ``sts_lost`` carries the
  writes dropped (one or two) to the spine's counter. The queue counts as full
  when it holds ``VICTIM_DEPTH`` records at the start of the cycle.
* ``ctl_parity_inject`` inverts the parity of the next entry written by any
  operation.

The epoch is four bits and wraps. Every harvest flushes every entry of an
earlier epoch, and a harvest that is cut short by an AXI error or by BIST leaves
entries of at most a few epochs, so an entry never meets its own epoch number
again before it is flushed. If it did, its writes would be counted in a later
epoch, never lost or counted twice.

Invalidation
~~~~~~~~~~~~

The valid bits live in the RAMs, so after a core reset and at the fall of
``bist_mode`` the slice writes the all-zero entry to every set, all four ways at
once, in 128 cycles. Snoops are ignored while the slice is in reset,
invalidating, disabled or in BIST mode, and ``sts_ready`` rises when the
invalidation is done and ``ctl_enable`` is set.

Harvest sweep
~~~~~~~~~~~~~

``ctl_harvest`` with a new ``ctl_epoch`` starts a sweep. From that edge every
operation counts into the new epoch, and a 128-bit swept-set map is cleared.
The sweep's pointer walks the sets in turn and passes over the sets already
marked. At each other set it waits for an empty S1 slot (no snoop, or a slot
that merge emptied), reads the set and clears one old way with the all-zero
entry, sending its record, and then moves on. A set with several old ways is
met again on the next round. A snoop that meets an old entry flushes it in the
same way, because a hit on an old entry writes it out and a miss prefers an old
victim. Both go through S4 with forwarding, so every
old entry is flushed exactly once, by whichever operation reaches it first. Any
operation whose set holds no old way after its S4 marks the set. When the map is
full the slice queues its marker with the sweep's epoch.

A sweep pass enters only while the victim queue has four free slots, room for
its own record and for the three operations that can be ahead of it. The sweep
runs whatever ``ctl_enable`` is, because it only empties the cache. A
``ctl_harvest`` that arrives while a sweep runs (possible only after a harvest
ended with harvest_error) restarts the sweep for the new epoch. The earlier
sweep's marker is then never sent, and entries of both older epochs are flushed
by the new one.

A set with k old ways needs k passes, or one pass to be marked when k is zero,
so a slice needs at most four rounds and 512 passes. Passing over a marked set
takes a cycle but no slot. The sweep time then depends on how many slots the
traffic leaves. For refresh we take DDR5 all-bank refresh of a 16 Gb
device at tREFI 3.9 us and tRFC 295 ns. At 1:4 gear a controller cycle is 1 ns,
so each refresh leaves 295 cycles without a snoop in every 3,900. Same-bank
refresh, or ranks refreshed apart, leaves no such gap, and the sweep then relies
on the snoop duty alone.

.. list-table::
   :header-rows: 1

   * - Traffic on the channel
     - Slots for the sweep
     - Sweep time
   * - none
     - every cycle
     - 512 cycles
   * - page streams at full rate
     - every second cycle
     - 1,024 cycles
   * - random misses at full rate, full cache
     - refresh gaps, and every miss flushes an old way of its set
     - about 1,400 cycles on average, 2,500 cycles in all but one case in a
       thousand
   * - neither merging nor missing, duty d
     - (1 - d) of the cycles outside refresh, and every refresh cycle
     - about 512 x 3,900 / (3,605 (1 - d) + 295) cycles, which is 950 at
       d = 0.5, 1,670 at d = 0.75 and 3,050 at d = 0.9
   * - neither merging nor missing, every cycle
     - refresh gaps only
     - 4,117 to 7,722 cycles (two gaps, by the phase of refresh at the start)

The random-miss row counts the time until every set has been met four times by
uniformly drawn sets. It was computed from the set draws alone, not by a
simulation of the design. The other rows follow from the slot counts. The last
row is the alternating two-page case, and the bench shows its wait and its
finish after the refresh gaps. To the sweep time the harvest adds the drain of
the victim queue (``VICTIM_DEPTH`` plus about ten cycles through link and
packer), the pad and write of the last line, its B latency and about 80 ns for
the command and status crossings.

Victim queue and link
~~~~~~~~~~~~~~~~~~~~~

The victim queue is ``VICTIM_DEPTH`` records of flops, written in S4 and read in
order into the link's send register. Records of one slice therefore reach host
memory in the order in which the slice made them. The send register drives
``link_valid`` and ``link_data`` and sends one record a cycle while it holds a
credit.

Both ends of every slice port are registered, and we count the credit loop as
built. A record leaves the send register at edge t and reaches the spine's
input register at t+1. The receive FIFO is bypassed when empty, so the packer
takes the record in that cycle, and the credit register is set at t+2. The
slice's credit input register takes it at t+3, and the send register loads the
next record on that credit at t+4. The loop is four cycles at best, one more
when the FIFO holds records and one more for each cycle that the packer waits
on a RAM collision. Four credits would sustain one record a cycle only with the
FIFO always empty, so the link uses six credits and a six-entry FIFO, the loop
plus two. Fewer credits than the loop cap a slice below one record a cycle, so
new-page traffic on every snoop would fill the queue and drop writes while the
host accepts every beat.


Spine
-----

Link receivers and packer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a receiver with a six-entry FIFO, placed next to that slice's pin
band. Each popped entry returns a registered ``link_credit`` pulse. The packer
takes up to four records a cycle, one from each receiver, in slice order 0 to 3,
and compacts them into a 512-bit line register. Four records complete at most
one beat, so at most one beat a cycle is written to the staging RAMs. Beat 0 of
a line (records 0 to 3) goes to RAM 0 as soon as it is complete, and beat 1 to
RAM 1. The packer reports each marker (slice and epoch) to control and pads the
open line on request.

Staging buffer
~~~~~~~~~~~~~~

The buffer holds 64 lines, beat 0 in RAM 0 and beat 1 in RAM 1 at the line's
index. At full rate the packer's writes alternate between the RAMs and so do
the writer's reads. When a write and a read meet on one RAM the read goes
first and the beat waits one cycle in a one-beat skid, which writes in the next
cycle while the reader is on the other RAM. If the skid is still full when a new
beat needs it, the writer's read yields for that cycle, so no beat is lost and a
collision costs the W stream at most one cycle. A line is freed when its last
beat is accepted on W.

AXI writer
~~~~~~~~~~

The writer sends each complete line as one two-beat INCR burst at
``REC_BASE + 64 * index``, one ID, with responses in order. It keeps the next
index as ``REC_HEAD`` plus the number of bursts outstanding, and issues a line
only while the ring rule of the interface note (section Host memory ring) leaves
a free line. No other limit applies to the bursts outstanding. W data may go
with or after its address.

The B latency that the writer covers is therefore set by the host's free lines.
At line rate r (lines a cycle) and F free lines, the writer keeps r lines a
cycle moving for a response latency of up to F / r cycles. At the full rate of
half a line a cycle that is 2F cycles, so 32 free lines cover 64 cycles, and a
ring of 4,096 lines kept half empty covers about 4,000 cycles. A longer latency
stops the writer on ring space, and the staging buffer then fills as under any
host stall (section Host stalls and record capacity).

The staging reads go through the collar registers into a three-beat queue in
front of the W port, because a read takes two cycles to reach the port and must
not be lost when ``axi_wready`` falls. The AXI inputs enable output registers
only, and B responses are registered on entry.

At the first error response the writer stops issuing, keeps
``axi_bready`` high and leaves ``REC_HEAD`` at the failed line. The failed line
and every line issued after it are counted in ``REC_LOST_LINES`` as their
responses return, and a running harvest ends with harvest_error. Lines still in
staging are kept. ``error_clear`` does not restart the writer at once. It first
waits until every issued burst has its response, and only then issues again
from ``REC_HEAD``, so the next line goes to the failed line's index. A response
that returns during that wait never moves ``REC_HEAD``. Without the wait, old
OKAY responses would be taken for new lines and move the head over lines whose
data had not arrived.

Control
~~~~~~~

Control keeps the epoch, the harvest sequence, the per-slice lost and parity
counters, ``REC_LOST_LINES`` and the ready condition, and drives the ``ctl_``
ports of all four slices. The epoch lives on the clk side and is cleared only by
a core reset. The bank shows a copy.

A harvest command that finds ready set and no harvest running increments the
epoch, sends ``ctl_epoch`` and one ``ctl_harvest`` pulse to every slice in the
same cycle and clears the sticky harvest bits. Control then counts the markers
whose epoch equals the running harvest's, one per slice. A marker of any other
epoch is packed and written like any record and counts for nothing, so a marker
from a sweep that an earlier harvest left behind cannot complete this one.
After the fourth matching marker is packed, the packer pads the open line, and
harvest_done is set when that line's OKAY moves ``REC_HEAD`` past it. An error
response before that ends the harvest with harvest_error. Entering BIST mode
also ends a running harvest with harvest_error, because the sweep stops and the
cache is overwritten.

Register ring stop and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring stop and the register bank are in the ring_clk domain. The bank and the
clk side exchange two bundles, each by a four-phase request and acknowledge that
runs continuously and sends again as soon as the previous transfer completes.

.. list-table::
   :header-rows: 1

   * - Bundle
     - Bits
     - Content
   * - ring to clk
     - 144
     - enable, base[63:6], size[24:0], tail, head, and a four-bit count of
       each command (harvest, parity_inject, error_clear)
   * - clk to ring
     - 208
     - seven status bits, epoch, head, head_valid, four lost counts, four parity
       counts, lost lines, BIST status

The source loads its data register when it raises the request and holds it
until the acknowledge returns, so the destination never captures a value in
change. The held data register has no reset, because a reset of the source in
mid-transfer would otherwise change the data while the destination captures it.
Request and acknowledge each pass a two-flop synchronizer, so a transfer takes
at most three destination cycles to deliver and a full handshake at most six
source and six destination cycles, 30 ns in either direction. A value written
to the bank reaches the clk side within about 37 ns. A clk-side value reaches
the bank within about 16 ns of the start of a transfer, so a copy in the bank is
at most about 46 ns old.

Each ring write of 1 to a command bit adds one to that command's count in the
bank, a transfer carries the counts, and its acknowledge takes them off. The
clk side turns each count into as many one-cycle pulses, at least a cycle
apart, so every ring write gives exactly one pulse even when several fall
inside one transfer. Commands written while the clk side is in reset are
dropped. When error_clear and harvest pulse together, control acts on
error_clear first. The bank takes ``REC_HEAD`` from the clk bundle only when
head_valid is 1.

Each side's handshake state is cleared by its own reset and by the other
domain's reset, synchronized into it on both assertion and release. A foreign
reset that cleared the handshake flops asynchronously could release them out of
step with the local clock, so it acts as a synchronous clear a few cycles late.
The four-phase protocol recovers from either side being cleared alone, because
the destination captures only on a request that it has not yet acknowledged,
and the source sends only on an acknowledge that is low. Every path across the
boundary, data and handshake alike, is bounded by one clk period with
``set_max_delay -ignore_clock_latency`` and has no hold check. That is far
inside the two destination cycles that pass before captured data is used.


Host stalls and record capacity
-------------------------------

Four slices can make four records a cycle, which is exactly one W beat a cycle,
so the record path has no spare capacity at the worst case. A host stall (W not
accepted, or no free line in the host ring) builds a backlog that does not drain
while that rate lasts, and a second stall adds to it. No fix fits inside the
fixed AXI width. We size what a stall costs and count every dropped write.

During a stall the staging buffer fills first (512 records), then each slice's
FIFO (six records, held by its credits) and then its victim queue
(``VICTIM_DEPTH`` records). Writes are dropped only when the queue is full.
Counting from an empty staging buffer, ignoring the packer's open line and the
skid, the stall absorbed without a drop is as follows.

.. list-table::
   :header-rows: 1

   * - VICTIM_DEPTH
     - Stall, four slices at one record a cycle (cycles)
     - Stall, one slice at one record a cycle (cycles)
     - Largest backlog (records)
     - Drain at three records a cycle (cycles)
     - Drain at two records a cycle (cycles)
     - Drain with no new records (cycles)
   * - 16
     - 150
     - 534
     - 600
     - 600
     - 300
     - 150
   * - 20
     - 154
     - 538
     - 616
     - 616
     - 308
     - 154
   * - 24
     - 158
     - 542
     - 632
     - 632
     - 316
     - 158
   * - 28
     - 162
     - 546
     - 648
     - 648
     - 324
     - 162

The four-slice stall is 128 + 6 + ``VICTIM_DEPTH`` cycles, the one-slice stall
512 + 6 + ``VICTIM_DEPTH``, and the largest backlog 512 + 4 (6 +
``VICTIM_DEPTH``) records. A backlog B drains at four records a cycle less the
rate R at which new records are made, in B / (4 - R) cycles, and at the
worst-case rate of four it never drains. A slice that keeps its own full rate
also keeps its own queue backlog until its rate falls, since its link carries
one record a cycle. Depth therefore sets how long a stall a slice absorbs at
one cycle per record, and never the throughput. Between 16 and 28 the depth
moves the four-slice figure by 8%, while it moves slice size most (64 flops a
record). The bench's stalls run checks two host stalls at the worst-case rate
against this table and reconciles writes with records plus counted losses.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - ``scan_en`` 0, ``scan_mode`` 0, ``bist_mode`` 0
     - ``clk`` 1.0 ns, ``ring_clk`` 4.0 ns
   * - bist
     - ``scan_en`` 0, ``scan_mode`` 0, ``bist_mode`` 1
     - ``clk`` 1.0 ns, ``ring_clk`` 4.0 ns
   * - shift
     - ``scan_en`` 1, ``scan_mode`` 1
     - ``clk`` and ``ring_clk`` 10 ns

``clk`` enters on the south edge at the middle of the spine. The top's tree
drives the spine's registers and the four slice clock pins, and each slice
builds its own tree from its pin. The top balances its own registers on slice
port paths against the slice's insertion delay from its timing model, so that
registers at both ends of a slice port lie within 30 ps of the mean arrival.
The RAM clock pins of both levels are left off the tree builder's macro tree
and hung on the register tree afterwards. ``ring_clk`` drives about 630 flops in
the south strip. Clock gates are ``hpt_clock_gate`` around the kit's ICG, with
the test enable on ``scan_en``.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-flop
synchronizer, which ``scan_mode`` bypasses. Every other flop has a synchronous
reset or none, because the kit's scan flops have no asynchronous reset. Spine
registers leave reset within three clk cycles of ``rst_n`` rising, and the
slices one cycle after the spine, because each slice registers ``rst_n`` on
entry. Each reset must stay low, with both clocks running, for at least three
cycles of the other domain's clock (12 ns for ``rst_n``), so that the other side
sees it and, for a core reset, sets core_reset_seen. A datapath register without
reset is always qualified by a valid bit that has one.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - slices
     - cleared, queues and links lost, way RAMs invalidated in 128 cycles
     - entries and queued records kept, snoops ignored while ``ctl_enable`` is
       low, a running sweep continues
   * - record path and writer
     - cleared with the AXI port, whose ARESETn is ``rst_n``, and staged
       records lost
     - the burst in progress completes and no new burst is issued, responses
       are accepted without moving ``REC_HEAD``, and staged records are kept
   * - control
     - epoch 0, counters and ``REC_LOST_LINES`` 0, no harvest
     - epoch, counters and harvest state kept, shown again in the bank after
       the next transfer
   * - head
     - loaded from the bank's ``REC_HEAD`` once the first ring bundle arrives
     - loaded from the bank (now 0) once no burst is outstanding and a ring
       bundle has arrived
   * - register bank
     - keeps every register and ``REC_HEAD``, sets core_reset_seen
     - cleared, so enable, base, size and tail are 0
   * - crossings
     - both sides' handshake state cleared
     - both sides' handshake state cleared

After either reset the clk side waits for a fresh ring bundle before it counts
the copies as valid, and head_valid stays 0 until the head has been reloaded,
so the bank never takes a stale head from the clk side. A harvest that runs
through a ring reset goes on and finishes once the host has set up the ring
again and the writer runs. Lines in flight at a ring reset are lost with the old
ring and are not counted in ``REC_LOST_LINES``.

BIST mode
~~~~~~~~~

When ``bist_mode`` rises, ready falls, snoops are ignored and the writer
finishes the bursts that it has issued and issues no more. The controller
starts at the first rising edge of ``bist_start`` after that and pulses a flush,
at which
the packer discards the complete lines waiting in staging and an open line whose
first beat is stored, and counts them in ``REC_LOST_LINES``. Staging is then
empty, and a partial line still in the line register is kept, as are the records
in the victim queues and link FIFOs. Entries in the way RAMs are overwritten by
the test, so a host that wants their counts harvests before BIST mode. When
``bist_mode`` falls the slices invalidate their RAMs before ready can rise.


Test
----

Memory BIST
~~~~~~~~~~~

One controller in the spine runs March C- with four data backgrounds (see the
interface note, section Slice ports). It first tests the 16 way RAMs in parallel
through the slices' ``bist_`` ports, then the two staging RAMs in parallel. Each
collar muxes its RAM's inputs to the BIST operation, compares the read data one
cycle after the collar register and keeps a sticky fail flag. The controller
never reads and writes one address in one cycle. Reads and writes pass the same
registers, so the elements follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - Phase
     - Words
     - Operations a word
     - Backgrounds
     - Cycles
   * - way RAMs
     - 128
     - 10
     - 4
     - 5,120
   * - staging RAMs
     - 64
     - 10
     - 4
     - 2,560
   * - start, flush and final compares
     -
     -
     -
     - under 50
   * - run
     -
     -
     -
     - about 7,700

The elements of March C- are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
and up r0, ten operations a word. BIST is its own timing mode at 1.0 GHz, and the
collars sit on the same RAM pins as the functional paths.

Scan
~~~~

There are 20 chains, none over 1,100 flops. Chains 4n to 4n+3 are in
``u_slice<n>`` and chains 16 to 19 in the spine. Chain 19 takes the ring_clk
flops first and continues into clk flops through a lockup latch (``DLLx1``),
transparent while ``ring_clk`` is low, so that the four spine chains stay
balanced.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (estimate)
     - Chains
     - Flops a chain
   * - ``hpt_slice`` at ``VICTIM_DEPTH`` 24
     - about 3,000 (1,536 in the queue)
     - 4
     - about 750
   * - ``hpt_slice`` at ``VICTIM_DEPTH`` 28
     - about 3,260
     - 4
     - about 815
   * - spine
     - about 4,000 (about 630 on ``ring_clk``, 1,536 in the link FIFOs)
     - 4
     - about 1,000, with chain 19 holding about 630 on ``ring_clk`` and 370
       on ``clk``

Each level may hold at most 4,200 flops, which keeps every chain at or below
1,050 when the stitch is balanced and leaves 50 flops a chain for an uneven
stitch by placement. The flow swaps flops for scan flops after the floorplan
and stitches by location after global placement. No chain ends on a
synchronizer's first stage. A shift at 100 MHz loads a chain in about 11 us.


Floorplan
---------

Slice
~~~~~

The area is an estimate from the planned cell count, with flops taken as scan
flops. The first synthesis replaces it, and the outline is fixed from that
synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - flops, as scan flops (``SDFHx1``)
     - 3,000
     - 0.365
     - 1,095
   * - other cells (mean of two-input gates, inverters and AO and XOR cells)
     - 19,000
     - 0.065
     - 1,235
   * - growth in layout (clock tree, repair, taps), 10%
     -
     -
     - 233
   * - way RAMs (8.36 x 33.6 um)
     - 4
     - 280.9
     - 1,124
   * - total
     -
     -
     - 3,687

At 53% the core is 6,957 um2. At 1:1.4 with a 0.54 um margin on each side, the
die is about 71.4 x 100.0 um and the core about 70.3 x 98.9 um. Each queue
record costs about 64 flops and 130 other cells (about 32 um2), so
``VICTIM_DEPTH`` 16 gives a core about 8% smaller and 28 one about 4% larger.

* Two way RAMs stand in a column flush with the west and north core edges (MY,
  pins facing east), and two in a column flush with the east and north edges
  (R0, pins facing west). Each column is 67.2 um tall. S2 to S4, the collars
  and the forwarding registers fill the 53.6 um channel between the columns.
  Each RAM keeps a 2 um halo, because its inputs need about five hold buffers
  each at the fast corner.
* The band below the columns, 31.7 um tall, holds the input register, the
  victim queue and the link. The slice pins sit on the east edge of that band.
* Over the slice the top reserves one third of the M6 tracks for the channel
  controllers' buses to the DDR PHYs. We lay them as horizontal bands of at
  most 10 um between M6 strap pairs, so every RAM and every row is within 10 um
  of a strap. With strap pairs 20 um apart, four bands of about 8.4 um take 524
  of the 1,563 M6 tracks (33.5%). The floorplan script blocks the bands on M6
  and the slice LEF leaves them open.
* Power runs on M1 and M2 rails, M5 straps over the RAMs' M4 supply pins and M6
  straps between the bands. The supply pins are the M6 straps.

All 139 signal pins are on the east edge (in R0), on M4, three tracks
(0.144 um) apart in groups, which takes about 22 um of the band. From north to
south the groups are snoop, control and status, clock and reset, link, BIST and
scan.

.. list-table::
   :header-rows: 1

   * - Edge
     - Inputs
     - Outputs
     - Pins
   * - east
     - 62 (``clk``, ``rst_n``, snoop 33, ``link_credit``, ``ctl_`` 7,
       ``bist_`` 14, ``scan_en``, ``scan_in`` 4)
     - 77 (link 65, ``sts_`` 4, ``bist_fail`` 4, ``scan_out`` 4)
     - 139
   * - north, south, west
     - 0
     - 0
     - 0

Top
~~~

The slices stand in two columns with a 5 um channel between the north and south
slice, and the spine is the vertical strip between the columns. The spine's
logic is about 2,320 um2 (4,000 scan flops and 10,000 other cells, with 10%
growth) and its RAMs 3,112 um2, but the logic beside the RAMs needs width, so
the spine is 60 um wide. That leaves 26.75 um beside a 33.25 um RAM. The die is
then about 202.8 x 205.0 um (an estimate), and the spine is about 44% used.

* The two staging RAMs are stacked in R0 against the spine's east side, with
  their pins facing west, about the middle of the die. The packer and the
  writer's read side sit beside their pins in the west column.
* The south slices' receivers sit below the stack, level with their pin bands
  (pins at about 11 to 32 um). The stack (93.6 um) is taller than the 73 um
  between the south and north pin bands, so it overlaps the north pin band
  (pins at about 109 to 131 um), and the north slices' receivers sit just above
  the stack. Their link wires are then 20 to 40 um longer than the south
  slices', well inside the port budget.
* P0 and the snoop pins are in the north strip. The south slices' snoop buses
  run down the spine on M7, about 200 um from P0 to the farthest slice pin.
* The AXI writer, the ring stop and bank, the BIST controller and the test pins
  are in the south strip.
* The top routes signals up to M7 and blocks M6 over the reserved bands of each
  slice. M8 and M9 carry the power mesh, with M7 straps down to the slices' M6
  pins and to the spine's own straps.

Top pins are on the spine's north and south edges, on M5 and M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups
     - Pins
   * - north
     - ``snoop<n>_valid``, ``snoop<n>_addr`` for n = 0 to 3
     - 132
   * - south
     - AXI write address 83, write data 291 and response 8, register ring
       100, scan 42, BIST 4, clocks and resets 4
     - 532
   * - east, west
     - none
     - 0

The 291 W pins take every fourth M5 track (0.192 um) over 56 um, and the other
241 south pins every third M7 track (0.192 um) over 46 um. The 132 snoop pins
take 25 um of M5 at the same pitch.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static drop is limited to 3% of 0.7 V on each rail. The drops of the two levels
add, so the slice holds 0.75% (5.25 mV) and the top 2.25% (15.75 mV).

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Area
     - Density
   * - way RAM
     - 6 mW (8.6 mA)
     - 281 um2
     -
   * - staging RAM
     - 9 mW (12.9 mA)
     - 1,556 um2
     -
   * - all 18 RAMs
     - 114 mW
     - die, 0.0416 mm2
     - 2.7 W/mm2
   * - one slice, RAMs only
     - 24 mW
     - core, 6,957 um2
     - 3.4 W/mm2
   * - one slice with logic (estimate, 9 mW)
     - 33 mW
     - core, 6,957 um2
     - 4.7 W/mm2

The logic estimate takes about 1.5 fJ a cycle for each flop with its share of
the clock tree and 0.1 fJ a cycle for each other cell at 1 GHz. The workload's
power run replaces it.

In the slice the worst point is a way RAM between two M6 strap pairs. The RAM
draws its current along its height (0.255 mA per um), and only the M5 straps
over it carry that current up to M6. With strap pairs s apart, a current i per
um of RAM height and M5 of total width w per rail over the RAM, the drop at the
midpoint is i s^2 R / (8 w), with R the M5 sheet resistance of 0.46 ohm a
square (19.3 ohm per um at 24 nm). At s = 20 um we allow 3.0 mV for this path,
which needs w of at least 2.0 um per rail over each 8.36 um RAM, for example
four 0.5 um straps. An even M5 pattern of 0.12 um straps at a 2.7 um pitch
gives 0.36 um per rail and about 16 mV (2.3%), so the RAMs need their own M5
straps. Rails, vias and the logic's M5 straps add
about 1 mV, so the slice's worst drop is about 4 mV (0.57%).

The top's drop is from the bumps through the M9 and M8 mesh and M7 to the
slices' M6 pins. At a fixed grid it grows with the current density J and the
square of the bump pitch p. The sign-off command's notes for ASAP7 (signoff
help, section closing) give 1.3% at 1.6 W/mm2 with each rail's bumps 50 um
apart and the source spread under a 16 um pad. Over a slice this gives a drop of
1.3% x (J / 1.6) x (p / 50)^2.

.. list-table::
   :header-rows: 1

   * - Density over a slice
     - Drop at 40 um
     - Largest pitch for 2.25%
     - Drop at 36 um
   * - 3.4 W/mm2 (RAMs only)
     - 1.8%
     - 45 um
     - 1.5%
   * - 4.7 W/mm2 (with logic)
     - 2.5%
     - 38 um
     - 2.0%

A pitch of 40 um meets the top's share for the RAM power alone. With the logic
estimate it does not, so we place each rail's bumps 36 um apart, VDD and VSS on
grids offset by half a pitch, about 36 bumps a rail. The top's power sources
are points on the M9 straps under each bump. The sign-off layout checks of the
slice, with its bands blocked, and of the top, with these sources, replace this
estimate.


Timing budget at SS
-------------------

Figures are for the slow corner with 30 ps of setup uncertainty and 5% OCV, and
the RAM figures include their 10% derate. Gate delays are from the kit's SS
Liberty at ordinary loads, about 40 to 70 ps a gate in RVT and 20% less in LVT.
All are estimates until the slice is placed.

.. list-table::
   :header-rows: 1

   * - Path
     - First estimate
     - Rechecked
   * - S4 loop
     - about 720 ps in RVT, so the loop is built in LVT and SLVT
     - 715 ps in RVT, about 590 in LVT (below)
   * - way RAM read to S3 registers
     - 240 + 60 ps
     - 240 + 60 for the data, and the parity tree (six XOR levels, about
       270 ps) fits before the collar register, so the flag is a flop at
       about 570 ps
   * - S1 to the read address through hash and collar
     - about 200 ps
     - about 200 for the hash and collar mux, and about 460 with the merge select,
       the wire to four RAMs and RAM setup
   * - staging RAM read to AXI W register
     - 240 + 150 ps
     - 240 + 60 to the collar register, then about 250 through the beat mux
       and up to 120 um to the W queue
   * - P0 to the farthest slice input
     - about 250 ps for 180 um
     - about 230 ps for 200 um (M7 at 12.5 ohm and 0.147 fF per um, two
       buffers)

The S4 loop in RVT, counted gate by gate:

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - clock to output of the S3 and forwarding flops
     - 85
   * - 3:1 forward mux with its fan-out
     - 70
   * - count compares for the victim choice, six pairs of 18 bits (the 19-bit
       tag compares, 165 ps, run in parallel)
     - 220
   * - hit and victim select
     - 80
   * - write enable of each way
     - 40
   * - collar mux
     - 45
   * - buffered wire to the RAM pins, up to 50 um
     - 60
   * - RAM setup
     - 55
   * - uncertainty and OCV
     - 60
   * - total
     - 715

The increment path (adder with carry-out and the way's data select) is about
555 ps and stays off the critical path. In LVT the gates are about 20% faster,
which gives about 590 ps. An early RAM clock or a row of hold buffers at the RAM
inputs costs up to another 150 ps, which leaves 135 ps in RVT and about 260 ps
in LVT. The loop is therefore built in LVT with SLVT where needed, within the
limit of 35% SLVT cells.


Slice port budgets
------------------

Every slice port is registered at both ends. At the top the launching and
capturing registers are P0, the receivers, control, the BIST controller and the
reset synchronizer. The longest wire is P0 to the south slices' snoop pins,
first estimated at 180 um and about 200 um with the outline above. That path is
the top register's clock to output (57 to 85 ps), two buffers and the wire,
about 230 ps at SS with the 5% derate. The longest output wire, ``bist_fail`` of
a north slice to the BIST controller, is about 150 um, about 180 ps with the
capturing register's setup. Inside the slice a port needs only the hop between
pin and register, about 60 to 150 ps.

We give the top the larger share, because its side carries the long wires and
the slice's side does not. Each slice input and output gets 0.55 ns outside and
about 0.42 ns inside, after the 30 ps uncertainty. The top then keeps about 320
ps over its estimate for detours and for the slice's clock latency, and the
slice keeps its port registers next to its pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - every port except ``clk`` and ``scan_``
     - func, bist
     - 0.05, 0.55
     - 0.0, 0.55
   * - ``scan_in``, ``scan_out``
     - shift
     - 0.05, 4.0
     - 0.0, 4.0

The least input delay is the fast corner's clock to output of the top register
and one buffer, less the derate. The least output delay is zero, because the
top register's hold at FF is below any buffer's delay. The delays count from the
mean clock arrival at the slice's registers, and the registers on port paths
stay within 30 ps of that mean. We keep 5 ps of hold margin at the slice port
registers, because flat timing sees a few picoseconds less than the slice
alone.


Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Macros
   * - ``hpt_slice``
     - 22,000 at ``VICTIM_DEPTH`` 24 (estimate)
     - about 3,000
     - 4 x ``fakeregfile_128x64``
   * - spine, in ``hpt_top``
     - 14,000 (estimate)
     - about 4,000
     - 2 x ``fakeram7_64x256``
   * - whole design
     - about 102,000 placed
     - about 16,000
     - 18


Protocol models
---------------

Exactly-once counting is the block's main rule, so two small Murphi models are
checked before the S4 and spine RTL is relied on. The first covers the record
messages from a slice to host memory (link credits, markers, pads, bursts,
B responses, head and tail), and treats any message that a state does not
expect as an error. The second follows the slice pipeline cycle by cycle at two
sets and two ways, with both forwarding registers, pair merge, the sweep and a
two-record victim queue. Both check that each write is counted once, that a
slice's records stay in order, and that neither deadlocks. They run with
``make model``, outside CI. What they find, what each leaves out and the
decisions that writing them required are recorded in this section, and each
counterexample becomes a testbench case.
