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
it. Cell and flop counts come from the first synthesis, and outlines and chain
lengths from the first placement and the routed layouts, each named where it is
used. Figures that still rest on estimates or on the typical-only RAM views are
marked as such.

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
     - ``VICTIM_DEPTH``, 28 by default, 16 to 28 allowed

Both RAMs have a typical-only view at 0.7 V and 25 C and no GDS. Sign-off
derates them by 10%, so we take 240 ps from clock to read data and 55 ps of
setup. We write our own models of both. A read and a write of one address at
the same edge return the old data, and the design relies on nothing else.


Slice
-----

Address split and entry
~~~~~~~~~~~~~~~~~~~~~~~

The tag and set follow the interface note (section Counting). The set folds the
whole tag into the low seven page bits, so the fold is its own inverse given
the tag and a record rebuilds the page from the set and the stored tag. Each
way RAM word is one entry.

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
     - writes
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
leave the parity stale.

Pipeline
~~~~~~~~

Edges are counted from the first edge after the snoop is presented at the top
port. S1 samples the slice port at edge 2.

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
       ``sts_lost`` and ``sts_parity`` registered, record into the record
       register
   * - queue
     - 6
     - record enters the victim queue
   * - link
     - 7
     - ``link_valid`` and ``link_data`` registered, with a credit and nothing
       queued ahead

The write-back lands at edge 5, one inside the limit of six. A snoop is tracked
only if ``sts_ready`` is 1 in the cycle it sits in S1. S4 is the only loop in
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

Two tracked snoops to the same page in consecutive cycles become one operation
with an increment of two and both segments. The second one never enters S2, so
its read slot is left free for the sweep. A third snoop to that page starts a
new operation, so a stream of writes to one page uses every second slot. The
merge decision is a 26-bit compare of the S1 and S2 page registers, made in
parallel with the hash.

Update rules
~~~~~~~~~~~~

In S4 each way is classed from its forwarded or RAM data as bad (parity fails),
invalid, old (valid with an epoch other than the slice's epoch) or current. A
hit needs a valid way with good parity and a matching tag.

* A hit on a current entry adds the increment to the count and ORs in the
  segments. If the sum would carry past 2^18 - 1, the entry is written out as a
  record at its present count and the way restarts at the increment with the
  new segments.
* A hit on an old entry writes it out as a record with its own epoch, and the
  way restarts at the increment in the current epoch.
* A miss takes the first bad way, then the first invalid way, then the first
  old way, then the way with the lowest count, with the lowest index on every
  tie. A valid victim with good parity becomes a record.
* Every lookup, snoop or sweep, clears each bad way (valid 0 with good parity)
  at the same write edge, and a miss puts its new entry into the first bad way
  instead. ``sts_parity`` pulses once for such a lookup, and the counts of the
  bad ways are lost.
* ``ctl_parity_inject`` inverts the parity of the next entry that an operation
  writes as its target. Bad-way clears, invalidation writes and dropped
  operations leave it pending.

An operation that needs a record is dropped when the queue and the record
register together hold ``VICTIM_DEPTH`` records at the start of its S4 cycle.
The entry stays as it was, nothing is written, and ``sts_lost`` carries the
writes dropped (one or two). A slice therefore holds ``VICTIM_DEPTH`` records,
plus six in flight on credits.

The slice takes ``ctl_epoch`` only with ``ctl_harvest`` and holds 0 after
reset. Operations whose S4 cycle starts after the harvest edge count in the new
epoch. The epoch is four bits and wraps. Every harvest flushes every entry of an
earlier epoch, and a harvest that is cut short by an AXI error or by BIST leaves
entries of at most a few epochs, so an entry never meets its own epoch number
again before it is flushed. If it did, its writes would be counted in a later
epoch, never lost or counted twice.

Invalidation and ready
~~~~~~~~~~~~~~~~~~~~~~

The valid bits live in the RAMs, so after a core reset and at the fall of
``bist_mode`` the slice sends 128 clear operations through the pipeline, one a
set, each writing the all-zero entry to all four ways. ``sts_ready`` is the
registered AND of ``ctl_enable``, invalidation done and BIST mode off. It rises
129 edges after the slice first samples ``rst_n`` high or ``bist_mode`` low.
BIST mode kills the operations in S2 and S3.

Harvest sweep
~~~~~~~~~~~~~

``ctl_harvest`` clears a 128-bit swept-set map and sets the sweep pointer to
set 0. The pointer skips marked sets at one a cycle without using a slot. At an
unmarked set a sweep pass enters S2 when all of these hold:

* S1 holds no snoop, or a snoop that merges.
* No invalidation runs and BIST mode is off.
* The queue, the record register and the valid operations in S2 and S3 add up
  to less than ``VICTIM_DEPTH``.

A pass clears the set's bad ways and flushes its lowest-index old way with the
all-zero entry, sending its record, so harvest records come in pointer order. A
set with several old ways is met again on the next round. A snoop that meets an
old entry flushes it in the same way, because a hit on an old entry writes it
out and a miss prefers an old victim. Both go through S4 with forwarding, so
every old entry is flushed once, by whichever operation reaches it first.

Any operation that leaves its set with no old way marks the set, and the mark
lands one edge after its S4 edge. A harvest voids marks in flight. Once every
set is marked and no sweep operation is in S2 or S3, the link takes the marker
after every record that was in the queue or record register at that moment. The
marker uses a link slot and a credit but no queue entry, and with nothing queued
``link_valid`` rises four edges after the last marking operation's S4 edge. The
slice sends page 0, count 0, dirty ``16'hFFFF`` and the harvest's epoch, and the
spine puts in the slice number. The sweep runs whatever ``ctl_enable`` is,
because it only empties the cache. A new ``ctl_harvest`` restarts the sweep, and
a marker that the link has not yet taken is then never sent.

A set with k old ways needs k passes, or one pass when k is zero, so a slice
needs at most four rounds and 512 passes. The sweep time then depends on how
many slots the traffic leaves. For refresh we take DDR5 all-bank refresh of a
16 Gb device at tREFI 3.9 us and tRFC 295 ns. At 1:4 gear a controller cycle is
1 ns, so each refresh leaves 295 cycles without a snoop in every 3,900.
Same-bank refresh, or ranks refreshed apart, leaves no such gap, and the sweep
then relies on the snoop duty alone.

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
uniformly drawn sets, computed from the set draws alone. The other rows follow
from the slot counts. To the sweep time the harvest adds the drain of the
victim queue, the pad and write of the closing line, its B latency and the
command and status crossings. The bench run harvest_streams measures
1,120 cycles from the harvest command to harvest_done under page streams and
1,708 under random misses on a full cache.

Victim queue and link
~~~~~~~~~~~~~~~~~~~~~

The victim queue is ``VICTIM_DEPTH`` records of flops behind a record register,
read in order into the link's send register, so records of one slice reach host
memory in the order in which the slice made them. The queue entries and
``link_data`` have clock gates.

The link starts with six credits after reset and ignores credit pulses sampled
during reset. A credit can be spent the cycle after it is sampled. A record sent
in cycle t can be packed in t+1, and its credit is on ``link_credit`` in t+2, so
the loop is four cycles at best, one more when the receive FIFO holds records.
Four credits would sustain one record a cycle only with the FIFO always empty,
so the link uses six credits and a six-entry FIFO, the loop plus two. Fewer
credits than the loop cap a slice below one record a cycle, and new-page traffic
on every snoop would then fill the queue and drop writes while the host accepts
every beat.


Spine
-----

Ready
~~~~~

A snoop is tracked when the spine's ready is 1 in its cycle. Ready needs the
copies valid (a bundle received since the last reset of either side),
``enable``, BIST mode off and all four ``sts_ready`` (registered at the spine),
which in turn need ``ctl_enable``. Ready falls one cycle after enable or the
copies drop and two cycles after the ``bist_mode`` pin rises. ``ctl_enable``
falls two cycles after ready, and the slices see BIST mode three cycles after
the pin.

Link receivers and packer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a receiver with a six-entry FIFO, placed next to that slice's pin
band. Each popped entry returns a registered ``link_credit`` pulse. The
receiver puts the slice number into the page of a marker (a record of count 0)
as it enters, and pads never cross the link.

Each cycle the packer takes the four FIFO heads in slice order 0 to 3 and
compacts them into the line register from its fill position, wrapping into the
next line. Beat k of a line (records 4k to 4k+3) is written to staging RAM k
the cycle after it completes. Four records complete at most one beat, so at most
one beat a cycle is written.

Staging buffer
~~~~~~~~~~~~~~

The buffer holds 63 complete lines and the open line, beat 0 in RAM 0 and beat
1 in RAM 1 at the line's index. At full rate the packer's writes alternate
between the RAMs and so do the writer's reads. A write beats a read to the same
RAM, since the line register moves on, and the read waits. A line is freed when
its last beat is accepted on W.

Reads go in line order, but both RAMs can start one in the same cycle. A beat
stays in its RAM's output until its collar register takes it, since a write
leaves a RAM's read data as it was. A read starts only if the output that it
overwrites at the end of the next cycle is empty by then, or its collar
register is free then, whatever W does in between. No beat is ever read twice
or lost. At full rate a read starts two cycles before its collar register
frees and may wait one cycle for a write. A RAM takes at most one write in two
cycles (four records complete at most one beat), so W carries a beat in every
ready cycle while issued lines wait, whatever the packer's rate. The exception
is a harvest's pad, which writes both beats in one cycle and can leave one
ready cycle empty.

There is no W register or skid. W data comes from the two collar registers
through a 2:1 mux. A W stall leaves the two oldest beats in the collar
registers and the next two in the RAM outputs, so W sends a beat in every
ready cycle from the end of the stall, and the read of the fifth beat starts
in the first cycle in which W is ready again. ``axi_wready`` reaches the
collar enables and the read grants in the same cycle. The other AXI inputs
enable output registers only, and B responses are registered on entry.

AXI writer
~~~~~~~~~~

The writer sends each complete line as one burst at the line's index, one ID,
with responses in order. It issues an address only while the ring rule of the
interface note (section Host memory ring) leaves a free line, ``REC_SIZE`` is
not zero, the copies are valid, no drain runs and BIST mode is off. Addresses go
back to back, no limit other than ring space applies to the bursts outstanding,
and a change of ``REC_SIZE`` takes effect at once. The last record of a line
packed in cycle c gives ``axi_awvalid`` from c+2, beat 0 from c+5 and
``axi_wlast`` from c+6. An error shows in ``axi_error`` and in the lost-line
count one cycle after its B handshake, and an OKAY moves the clk side's
``REC_HEAD`` one cycle after.

The B latency covered is therefore set by the host's free lines. At line rate r
(lines a cycle) and F free lines, the writer keeps r lines a cycle moving for a
response latency of up to F / r cycles. At the full rate of half a line a cycle
that is 2F cycles, so 32 free lines cover 64 cycles. A longer latency stops the
writer on ring space, and the staging buffer then fills as under any host stall
(section Host stalls and record capacity).

The writer drains after an error response, a ring reset or a core reset. It
stops issuing, finishes the W beats of the addresses already issued and keeps
accepting responses, none of which moves ``REC_HEAD``. It restarts when no error
is pending, the copies are valid, nothing is outstanding and the address slot is
empty. After a reset it takes the bank's ``REC_HEAD``, and after an error its
own copy, so the next line goes to the failed line's index. Without the wait for
every response, old OKAY responses would be taken for new lines and move the
head over lines whose data had not arrived. ``error_clear`` clears
``axi_error`` at any time but restarts the writer only after an error. A harvest
started while ``axi_error`` is set runs, and completes only after
``error_clear``.

Release 1.1 changes the writer by an ECO on the routed top of release 1.0.1
(``eco/stray_response.rtl.patch``), so that it takes only due responses
(interface note, section Stray responses). In the cycle of each B handshake
the writer counts the responses due: the outstanding bursts and the address
issued in the last cycle, less the response taken in the last cycle, less the
issued lines whose last beat is still in staging (``issue_line`` minus the
staging's ``free_line``, at most 64, so the outstanding count's bits above the
seventh need only a zero test). A flop records that none is due, and the
registered response that follows is dropped. Only the responses taken move the outstanding count,
``REC_HEAD``, ``axi_error``, the lost lines and the closing line's count. A
second flop holds stray_response, which crosses as the top bit of the status
bundle into one more bank copy. The patch adds four flops in all.

Releases 1.3.1 to 1.3.3 add four patches to the same sources:
``eco/w_beats.rtl.patch`` and ``eco/w_stall.rtl.patch`` for the read order of
section Staging buffer, ``eco/transfer_harvest.rtl.patch`` for the command
pulses of section Register ring stop and crossings, and
``eco/wait_start.rtl.patch`` for the BIST start of section BIST mode. The synthesis of the
patched RTL by the release's rule counts 4,193 flops in the spine. The second
staging patch changes the load enable of all 512 collar flops, so from release
1.3.2 the 1.0 GHz top with these sources is laid out again from synthesis in
release 1.0's die and pins, not changed on the routed database. The speed
grade and S256 take every patch with the ECO's sources.

Control
~~~~~~~

Control keeps the epoch, the harvest state, the per-slice lost and parity
counters, ``REC_LOST_LINES`` and ready, and drives the ``ctl_`` ports of all
four slices. The epoch lives on the clk side and is cleared only by a core
reset. The bank shows a copy.

A harvest command that finds ready set and no harvest running increments the
epoch and sends ``ctl_epoch`` with one ``ctl_harvest`` pulse to every slice in
the same cycle. A harvest command at any other time is refused, while
parity_inject always reaches the slices. While a harvest runs, control takes a
record of count 0 and the current epoch as one of its markers. A marker of any
other epoch is packed and written like any record and counts for nothing, so a
marker of an overtaken harvest cannot complete this one.

The line that holds the fourth marker closes the harvest. If that line is still
open, its remaining slots are zeroed in the next cycle with staging room, and
nothing else is packed in that cycle. No pad is written when the line filled in
the cycle of the marker, and records packed in that cycle after the marker share
its line. The closing line is found by a 24-bit count of the responses still
due ahead of it, loaded one cycle after the line is issued, so a line left
behind by an earlier harvest never ends this one. The closing line's own
response ends the harvest, with harvest_done one cycle after an OKAY and with
harvest_error after an error or when the line is lost in a drain. A harvest also
ends with harvest_error at the first error response while the writer runs
normally, and when ``bist_mode`` rises. A ring reset alone does not end a
harvest. If it comes before the closing line is issued, the harvest stays busy
until the host sets ``enable`` and ``REC_SIZE`` again.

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

The source loads its data register only when a new request starts and holds it
until the acknowledge returns, so the destination never captures a value in
change. The held data register has no reset, because a reset of the source in
mid-transfer would otherwise change the data while the destination captures it.
Request and acknowledge each pass a two-flop synchronizer. A transfer takes six
ring cycles (24 ns), and 34 ns at the worst phase of the two clocks. A
``REC_TAIL`` write reaches the clk side within 44 ns, and a read of ``REC_HEAD``
returns a value at most about 62 ns old.

Each ring write of 1 to a command bit adds one to that command's pending count
in the bank. A transfer carries the counts and its acknowledge subtracts them.
The count stays below 16 because only about 13 ring writes fit in the time of a
transfer and its acknowledge. Commands of different kinds in one transfer reach
control in the same clk cycle, and control applies error_clear first. They
pulse in the cycle after the update, while ``track`` still follows the copies
from before the transfer, so a harvest written before an enable of 0 in the
same transfer is taken as the ring order says. Repeats of one kind come out as
single pulses two cycles apart. The clk side sends
head_valid only while its head has been reloaded and its copies are valid, and
the bank takes ``REC_HEAD`` from the clk bundle only then.

Each side has a reset notice flop (``core_down`` on clk, ``ring_down`` on
ring_clk), set by its own reset and held until the other side has echoed it
back. Even a very short reset is therefore seen on the far side, and a side
reopens only after the far side has seen the release. Each side's handshake is
cleared while its closed signal is high. After ``rst_n`` rises the link reopens
in 16 to 18 ns. After ``ring_rst_n`` rises it reopens in 16 ns on the clk side
and 24 ns on the ring side.

Every path across the boundary, data and handshake alike, is bounded by one clk
period with ``set_max_delay -ignore_clock_latency`` and has no hold check. That
is far inside the two destination cycles that pass before captured data is
used.


Host stalls and record capacity
-------------------------------

Four slices can make four records a cycle, which is exactly one W beat a cycle,
so the record path has no spare capacity at the worst case. A host stall (W not
accepted, or no free line in the host ring) builds a backlog that does not drain
while that rate lasts, and a second stall adds to it. No fix fits inside the
fixed AXI width. We size what a stall costs and count every dropped write.

During a stall the staging buffer fills first (63 lines, 504 records), then each
slice's FIFO (six records, held by its credits) and then its victim queue
(``VICTIM_DEPTH`` records). Writes are dropped only when the queue is full.
Counting from an empty staging buffer and ignoring the open line, the stall
absorbed without a drop is as follows.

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
     - 148
     - 526
     - 592
     - 592
     - 296
     - 148
   * - 20
     - 152
     - 530
     - 608
     - 608
     - 304
     - 152
   * - 24
     - 156
     - 534
     - 624
     - 624
     - 312
     - 156
   * - 28
     - 160
     - 538
     - 640
     - 640
     - 320
     - 160

The four-slice stall is 126 + 6 + ``VICTIM_DEPTH`` cycles, the one-slice stall
504 + 6 + ``VICTIM_DEPTH``, and the largest backlog 504 + 4 (6 +
``VICTIM_DEPTH``) records. A backlog B drains at four records a cycle less the
rate R at which new records are made, in B / (4 - R) cycles, and at the
worst-case rate of four it never drains. A slice that keeps its own full rate
also keeps its own queue backlog until its rate falls, since its link carries
one record a cycle. Depth therefore sets how long a stall a slice absorbs, and
never the throughput. The bench run stall checks two host stalls at the
worst-case rate against this table and reconciles writes with records plus
counted losses.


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
port paths against the slice's insertion delay from its timing view, so that
registers at both ends of a slice port lie within 30 ps of the mean arrival.
The RAM clock pins of both levels are left off the tree builder's macro tree
and hung on the register tree afterwards. ``ring_clk`` drives the ring stop and
bank in the south strip. Clock gates are ``hpt_clock_gate`` around the kit's ICG, with the
test enable on ``scan_en``.

In shift both clocks come from the tester in phase and are timed as one
clock, across the lockup latch of chain 19 too. The clk side's copies of the
ring bundle, its command counts and the first stages of its four ring
synchronizers have no hold check from ``ring_clk`` on their D pins in shift,
since ``scan_en`` keeps every scan flop on its scan input (run record Top shift
hold at its cause). The top repairs setup to a 100 ps margin, because timed
flat its port budgets count from a mean clock arrival that takes in the
slices' earlier registers, which moved a slice's path to a top output 74 ps
(run record Clean rebuild at 52d2fab).

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-flop
synchronizer, which ``scan_mode`` bypasses. Every other flop has a synchronous
reset or none, because the kit's scan flops have no asynchronous reset. A
datapath register without reset is always qualified by a valid bit that has
one.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - slices
     - cleared, queues and links lost, way RAMs invalidated
     - entries and queued records kept, snoops ignored once ``ctl_enable``
       falls, a running sweep continues
   * - packer and staging
     - cleared with the open line, records in flight lost uncounted
     - kept with the open line
   * - writer
     - AXI valids and ``axi_bready`` drop at assertion, then drains and
       restarts at the bank's ``REC_HEAD``
     - drains, counts the responses of the drain in ``REC_LOST_LINES``, then
       takes ``REC_HEAD`` 0 from the bank
   * - control
     - epoch, counters, ``REC_LOST_LINES`` and sticky status bits cleared,
       head marked invalid to the bank until reloaded
     - epoch, counters, ``REC_LOST_LINES``, harvest state and ``axi_error``
       kept
   * - register bank
     - keeps every register and ``REC_HEAD``, sets core_reset_seen at the
       rise of the notice if the ring side is out of reset, reads ready 0
       while the link is closed
     - clears its registers, ``REC_HEAD``, core_reset_seen, status copies and
       pending commands, and drops requests at the first two ring_clk edges
       after release
   * - commands
     - those in flight, or written from about two ring cycles after ``rst_n``
       falls until about 15 ns after it rises, are dropped
     - those written while the ring side reconnects are kept and delivered
   * - crossings
     - handshake cleared on both sides while the notice is up
     - handshake cleared on both sides while the notice is up

BIST mode
~~~~~~~~~

When ``bist_mode`` rises, ready falls, snoops are ignored and the packer and
the writer stop. A rising edge of ``bist_start`` in BIST mode is remembered,
and the run starts once the slices are in BIST mode, the packer has stopped,
every issued line has been read and sent, and the address slot is empty. It
starts only in a cycle in which the spine is still in BIST mode, so the
packer takes nothing in the next cycle, and a start that still waits when the
mode falls is dropped. The start pulses a flush, which discards the complete
lines not yet issued and the open line if its first beat is stored, and counts
them in ``REC_LOST_LINES``. The writer issues no address in the flush cycle,
even if the mode has fallen by then.
An open line of fewer than four records is kept, as are the records in the
victim queues and link FIFOs. Entries in the way RAMs are overwritten by the
test, and when ``bist_mode`` falls the slices invalidate their RAMs before ready
can rise.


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
   * - drain of the last compares
     -
     -
     -
     - 16
   * - run, with ``bist_running``
     -
     -
     -
     - 7,696
   * - from the ``bist_start`` pin, with its synchronizer and edge detect
     -
     -
     -
     - 7,699

The elements of March C- are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
and up r0, ten operations a word. BIST is its own timing mode at 1.0 GHz, and the
collars sit on the same RAM pins as the functional paths. The bench run bist
measures the count from the pin.

Scan
~~~~

There are 20 chains, none over 1,100 flops. Chains 4n to 4n+3 are in
``u_slice<n>`` and chains 16 to 19 in the spine. Chain 19 takes the ring_clk
flops first and continues into clk flops through a lockup latch (``DLLx1``),
transparent while ``ring_clk`` is low, so that the four spine chains stay
balanced. The flow swaps flops for scan flops after the floorplan and stitches
by location after global placement. No chain ends on a synchronizer's first
stage, and the four reset synchronizer flops of the spine stay off the chains.
A shift at 100 MHz loads a chain in about 11 us.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Flops on chains
     - Flops a chain
   * - first placement
     - ``hpt_slice`` at ``VICTIM_DEPTH`` 24
     - 2,823
     - 706, 706, 706, 705
   * - first placement
     - ``hpt_top``
     - 4,303 (584 on ``ring_clk``)
     - 1,076, 1,076, 1,076, 1,075
   * - slice_route
     - ``hpt_slice`` at ``VICTIM_DEPTH`` 28
     - 3,079
     - 770, 770, 770, 769
   * - top_route
     - ``hpt_top``
     - 4,190 (584 on ``ring_clk``)
     - 1,048, 1,048, 1,048, 1,046

Each level may hold at most 4,200 flops, which keeps every chain at or below
1,050 when the stitch is balanced and leaves 50 flops a chain for an uneven
stitch. The first placement's top netlist predates the spine's last flop
savings, and its chains exceeded 1,050 while staying under 1,100.


Floorplan
---------

Slice
~~~~~

The outline was derived from the synthesized netlist. We took the cell area
with every flop as a scan flop, added 10% for growth in layout (clock tree,
repair, taps) and the four way RAMs (8.36 x 33.6 um each), and filled the core
to 53% at an aspect of 1:1.4 with a 0.54 um margin. At depth 28 the cells take
1,661.6 um2 as scan flops and 1,827.7 um2 with growth, and the RAMs
1,123.6 um2, so the core needs 5,568.5 um2. A core of 1,165 sites by 328 rows
(62.91 x 88.56 um) is the nearest that holds it at 1:1.4, which gives the die
of 63.99 x 89.64 um.

Since RTL freeze the die is a fixed setting of the floorplan (section RTL
freeze). The floorplan step now reports the utilization that the netlist gives
in that outline (52.97% with scan flops and growth, 45.96% as synthesized) and
stops when it leaves 53% by more than one point. The top's die of
198.45 x 185.22 um is fixed the same way, and the step stops when the spine
between the slice columns is narrower than its cells need at 50%.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement, ``VICTIM_DEPTH`` 24
     - slice_route, ``VICTIM_DEPTH`` 28
   * - core (um)
     - 61.668 x 86.670
     - 62.91 x 88.56
   * - die (um)
     - 62.748 x 87.750
     - 63.99 x 89.64
   * - channel between the RAM columns (um)
     - 44.9
     - 46.2
   * - band below the columns (um)
     - 19.5
     - 21.3
   * - reserved M6 bands
     - four of 7.36 um, 460 of 1,371 tracks (33.6%)
     - four of 7.49 um, 468 of 1,401 tracks (33.4%)
   * - M6 strap pair pitch (um)
     - 17.55
     - 17.93
   * - signal pins on the east edge, M4 (y in um)
     - 2.65 to 16.38
     - 3.56 to 17.29

Each queue record adds 64 flops and about 24 um2 of cells in the trial
syntheses, so a step of four records moves the core by about 4%.

* Two way RAMs stand in a column flush with the west and north core edges (MY,
  pins facing east), and two in a column flush with the east and north edges
  (R0, pins facing west). Each column is 67.2 um tall. The mirrored column
  stands 28 nm in, so that its pins fall between M5 tracks. S2 to S4, the
  collars and the forwarding registers fill the channel between the columns.
  Each RAM keeps a 2 um halo, because its inputs need about five hold buffers
  each at the fast corner.
* The band below the columns holds the input register, the victim queue and the
  link. The slice pins sit on the east edge of that band.
* Over the slice the top reserves one third of the M6 tracks for the channel
  controllers' buses to the DDR PHYs. We lay them as horizontal bands of at
  most 10 um between M6 strap pairs, so every RAM and every row is within 10 um
  of a strap. The floorplan script blocks the bands on M6 and the slice LEF
  leaves them open.
* Power runs on M1 and M2 rails, M5 straps over the RAMs' M4 supply pins and M6
  straps between the bands. The supply pins are the M6 straps.

All 139 signal pins are on the east edge (in R0), on M4, at most three tracks
apart in six groups. From north to south the groups are snoop, control and
status, clock and reset, link, BIST and scan.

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

The slices stand in two columns with a channel of about 5 um between the north
and south slice, and the spine is the vertical strip between the columns. The
floorplan step takes the spine width as the larger of 60 um, which leaves room
for logic beside a 33.25 um RAM, and the width that the spine's cells need at
50% with 10% growth, RAMs included.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - top_route
   * - die (um)
     - 197.64 x 181.71
     - 198.018 x 185.22
   * - slice origins, north-west and south-west in R0 (um)
     - (0.54, 93.312), (0.54, 0.576)
     - (0.54, 95.04), (0.54, 0.576)
   * - slice origins, north-east and south-east in MY (um)
     - (134.352, 93.312), (134.352, 0.576)
     - (133.488, 95.04), (133.488, 0.576)
   * - spine width (um)
     - 68.7
     - 66.5

* The two staging RAMs are stacked in R0 against the spine's east side, with
  their pins facing west, about the middle of the die (y 43.8 to 141.4 um in
  top_route), with both halos between them. The packer and the writer's read
  side sit beside their pins.
* The south slices' receivers sit below the stack, level with their pin bands.
  The stack reaches past the north slices' pin bands, so their receivers sit
  above it and their link wires are a few tens of um longer, well inside the
  port budget.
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

Power and IR drop
~~~~~~~~~~~~~~~~~

Static drop is limited to 3% of 0.7 V on each rail. The drops of the two levels
add, so the slice holds 0.75% (5.25 mV) and the top 2.25% (15.75 mV). The
figures below use the outlines of slice_route and top_route and still rest on
the RAMs' typical-only power and on a logic estimate.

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
     - die, 0.0367 mm2
     - 3.1 W/mm2
   * - one slice, RAMs only
     - 24 mW
     - core, 5,571 um2
     - 4.3 W/mm2
   * - one slice with logic (estimate, 5.1 mW)
     - 29 mW
     - core, 5,571 um2
     - 5.2 W/mm2

The logic estimate takes about 1.5 fJ a cycle for each of the 3,079 flops with
its share of the clock tree and 0.1 fJ a cycle for each of the other cells at
1 GHz. The workload's power run replaces it.

In the slice the worst point is a way RAM between two M6 strap pairs. The RAM
draws its current along its height (0.255 mA per um), and only the M5 straps
over it carry that current up to M6. With strap pairs s apart, a current i per
um of RAM height and M5 of total width w per rail over the RAM, the drop at the
midpoint is i s^2 R / (8 w), with R the M5 sheet resistance of 0.46 ohm a
square (19.3 ohm per um at 24 nm). We sized the RAM straps at s = 20 um for
3.0 mV, which needs w of at least 2.0 um per rail over each 8.36 um RAM. The
flow lays 0.504 um straps at a 2.0 um pitch over the RAMs, which gives that
width, and the built strap pair pitch (table above) brings the path to about
2.4 mV. An even M5 pattern of 0.12 um straps at a 2.7 um pitch would give
0.36 um per rail and about 16 mV, so the RAMs need their own straps. Rails, vias
and the logic's M5 straps add about 1 mV, so the slice's worst drop is about
3.4 mV (0.49%).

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
   * - 4.3 W/mm2 (RAMs only)
     - 2.2%
     - 40 um
     - 1.8%
   * - 5.2 W/mm2 (with logic)
     - 2.7%
     - 36.4 um
     - 2.2%

We place each rail's bumps 36 um apart, VDD and VSS on grids offset by half a
pitch, about 36 bumps a rail. With the smaller slice of the first synthesis this
meets the top's share by a margin of about 0.05%, so the sign-off check matters
here. The top's power sources are points on the M9 straps under each bump. The
sign-off layout checks of the slice, with its bands blocked, and of the top,
with these sources, replace this estimate.


Timing budget at SS
-------------------

Figures are for the slow corner with 30 ps of setup uncertainty and 5% OCV, and
the RAM figures include their 10% derate. Gate delays are from the kit's SS
Liberty at ordinary loads, about 40 to 70 ps a gate in RVT and 20% less in LVT.
The table is the estimate that set the design. The routed slice meets 1.0 ns at
SS with 19.2 ps of worst slack, on a path from an S3 match flag to a forwarding
register (slice_route, setup report after final extraction).

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - S4 loop
     - 715 ps in RVT, about 590 in LVT (below)
   * - way RAM read to S3 registers
     - 240 + 60 for the data, and the parity tree (six XOR levels, about
       270 ps) fits before the collar register, so the flag is a flop at
       about 570 ps
   * - S1 to the read address through hash and collar
     - about 200 for the hash and collar mux, and about 460 with the merge
       select, the wire to four RAMs and RAM setup
   * - staging RAM read to AXI W data
     - 240 + 60 to the collar register, then the 2:1 mux and the wire to the
       W pins
   * - P0 to the farthest slice input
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
555 ps and stays off the critical path. In LVT the gates are about 20% faster.
An early RAM clock or a row of hold buffers at the RAM inputs costs up to
another 150 ps, which leaves 135 ps in RVT and about 260 ps in LVT. The loop is
therefore built in LVT with SLVT where needed, within the limit of 35% SLVT
cells. The first synthesis uses 5.3% SLVT in the slice and 4.5% in the top.


Slice port budgets
------------------

Every slice port is registered at both ends. At the top the launching and
capturing registers are P0, the receivers, control, the BIST controller and the
reset synchronizer. The longest wire is P0 to the south slices' snoop pins,
which takes the top register's clock to output (57 to 85 ps), two buffers and
the wire (section Timing budget at SS). The longest output wire,
``bist_fail`` of a north slice to the BIST controller, is about 150 um, about
180 ps with the capturing register's setup. Inside the slice a port needs only
the hop between pin and register, about 60 to 150 ps.

We give the top the larger share, because its side carries the long wires and
the slice's side does not. Each slice input and output got 0.55 ns outside and
about 0.42 ns inside, after the 30 ps uncertainty. The top then kept about 320
ps over its estimate for detours and for the slice's clock latency, and the
slice keeps its port registers next to its pins. Since release 1.2.1 the data
ports get 0.68 ns outside and 0.29 ns inside (section Budgets that both sides
meet).

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - every port except ``clk`` and ``scan_``
     - func, bist
     - 0.05, 0.68
     - -0.02, 0.68
   * - ``scan_in``, ``scan_out``
     - func, bist
     - -0.01, 0.75
     - -0.02, 0.70
   * - every port except ``clk``
     - shift
     - 0.05 (``scan_in`` -0.01), 4.0
     - -0.02, 4.0

The least input delay is the fast corner's clock to output of the top register
and one buffer, less the derate. The least output delay was zero, because the
top register's hold at FF is below any buffer's delay. It is -20 ps since
release 1.2.1 (section Budgets that both sides meet). The delays count from the
mean clock arrival at the slice's registers, and the registers on port paths
stay within 30 ps of that mean. We keep 10 ps of hold margin at both levels,
because flat timing sees a few picoseconds less than the slice alone.

These are the 1.0 GHz grade's budgets. Section Speed grade 8800 derives them
again at 0.909 ns.

Budgets that both sides meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing measures on every run how the top meets each slice pin's budgets,
at SS and FF in every mode: how early and how late each input changes after
the slice's mean clock arrival, and when the top needs each output for setup
and for hold. On the layouts of release 1.2 the register-launched pins met
them, but the scan pins and shift did not:

* ``u_slice3/scan_in[3]`` changed 31.23 ps after its slice's mean at FF,
  under the 50 ps least input delay.
* In func and bist at SS ``scan_in`` arrived up to 707 ps after the mean
  against 550 ps, and the top needed ``scan_out`` 666 ps before the next
  edge against 550 ps.
* In shift the top bypasses the reset synchronizer and drives ``rst_n`` up to
  1.2 ns after the slices' mean, and ``link_valid`` takes 608 ps outside.

These paths held flat only because the slice used less than its share. The
50 ps came from a register launch, but the top drives ``scan_in`` straight
from its test pins, which may change at the top's mean arrival (least input
delay 0). The top's input buffer and wire add at least 25 ps, and a slice's
mean trails the top's by up to 26 ps at FF, so the pin may change just before
the slice's mean. We fix the budgets at the slice rather than pad the top.
Delay cells on the sixteen ``scan_in`` nets in a scripted stage of the top
would have to be made again in every top and its ECO, while the slice repairs
its four inputs once for all four copies, as the grade already does. The
table above gives the new budgets:

* ``scan_in`` takes a least input delay of -10 ps in every mode.
* In func and bist ``scan_in`` keeps 750 ps outside (43 ps over the top's
  707 ps) and ``scan_out`` 700 ps (34 ps over 666 ps). Inside, the slice keeps
  220 ps and 270 ps, and its scan paths used about 100 ps and 215 ps at SS.
* In shift every port keeps 4.0 ns outside, as the scan pins did, so the top's
  bypassed reset and its slower shift paths fit.
* The least output delay is -20 ps at both grades. On the first build with
  these budgets the top needed ``u_slice1/sts_lost[1]`` held 7.63 ps after the
  slice's mean at FF, 0.37 ps short of the 8 ps that a least output of zero
  promises with the hold uncertainty. A slice output changes no earlier than
  its register's clock to output, and the slices' own output hold had 49.6 ps
  or more to spare, so the slice can promise 20 ps more at no cost.

The 1.0 GHz slice is built again with these constraints, and with it the
1.0 GHz top and the ECO's top.

The first clean run of the release (at 46ed3fa) rebuilt the top over that
slice, and its own check of the budgets failed on two register-launched pins
that had met 550 ps on release 1.2's layouts. The top delivered
``ctl_parity_inject`` 609.6 ps after ``u_slice2``'s mean at SS: its control
register is clocked 64 ps after that mean and drives a chain of eight buffers
across the die. It needed ``link_valid`` 577.9 ps before the next edge at
``u_slice0``, where the link receiver's enables fan out. The top's layout
times the slices through their views and does not see the budgets, and with
over 200 ps of slack on these paths its repair does not shorten them. The
grade's top met its 600 ps with 70.8 ps to spare in the same run. We therefore
give the 1.0 GHz top 680 ps outside each way on the data ports: the grade's
600 ps scaled to 1.0 ns (660 ps) and 20 ps more. The slice keeps 290 ps
inside, where its port paths used up to 136 ps (inputs) and 241 ps (outputs)
at SS on that build. The slice, the top and the ECO's top are built again, and
the grade's top takes the new top's pins.


Sizes
-----

The plan estimated 22,000 cells for the slice. The first synthesis gives about
a third of that at every depth, so we set ``VICTIM_DEPTH`` to 28, the depth
nearest the estimate, which also absorbs the longest host stall that the range
allows.

.. list-table::
   :header-rows: 1

   * - ``VICTIM_DEPTH``
     - Slice cells
     - Slice flops
   * - 16
     - 6,863
     - 2,309
   * - 20
     - 7,255
     - 2,567
   * - 24
     - 7,914
     - 2,823
   * - 28
     - 8,041
     - 3,079

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (first synthesis)
     - Flops
     - Macros
   * - ``hpt_slice`` at ``VICTIM_DEPTH`` 28
     - 8,041
     - 3,079
     - 4 x ``fakeregfile_128x64``
   * - spine, in ``hpt_top``
     - about 17,000 (estimate 14,000)
     - 4,194
     - 2 x ``fakeram7_64x256``
   * - whole design
     - about 49,000
     - 16,510
     - 18

The spine's flops are in the link buffers (1,580), the ring stop and bank
(951), staging (575), the packer (536), control (185), the writer (170), the
snoop register (124), BIST (67) and the reset synchronizers (4). They sit just
under the flop limit of section Scan, so a spine change that adds flops needs a
saving elsewhere.


Protocol models
---------------

Exactly-once counting is the block's main rule, so two Murphi models check the
protocols behind it. Both run with ``make model``, outside CI, in about 3 min
50 s on four threads. ``make model-faults`` runs 14 copies of the models with a
planted fault each, and each copy fails with its named error.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
   * - ``record_path``
     - 2,727,648
     - 50 to 57 s
   * - ``slice_pipeline``
     - 811,389
     - 162 s

``record_path`` follows the records of one slice as messages to host memory. It
covers a two-record link FIFO with its credits and their return, lines of two
records, two staging lines, a host ring of three lines and two outstanding
bursts. The packer sends markers with the harvest's epoch (one bit, with
harvests unbounded in number) and pads at the end of a harvest. AW and W free a
line at its last beat, and B returns OKAY or SLVERR. The model moves
``REC_HEAD``, takes ``REC_TAIL`` through a delayed copy, drains before the
restart after error_clear, and takes a ring reset alone with late responses. Any
message that a state does not expect is an error (a record to a full FIFO, a
credit beyond the depth, W with no address, a response with nothing
outstanding, a late response after the head reload). It checks that a staging
line is written only when free, that a burst never overwrites an unread host
line, that each record is held once and leaves once (visible or counted lost),
that a slice's records stay in order, that only the head line gets its OKAY and
lines become visible only through ``REC_HEAD``, and that every harvest ends and
every queued record reaches the ring or is counted lost once the host stops
injecting errors and resets. It leaves out a second slice (over 28 million
states after five minutes), victim-queue drops, core reset, the BIST flush,
wrong B IDs, W ahead of AW and changes of base or size, and a slice makes at
most six data records a run.

``slice_pipeline`` follows S1 to S4 cycle by cycle at two sets and two ways,
with the read at S2, data at S3, the write at S4 and old data from a read and
write at one edge. It has both forwarding registers with their match flags as
flops, pair merge, hits, victim choice, old-epoch hits and saturation (counts
saturate at 2). The swept-set map takes the sweep set freely among unmarked
sets, with the queue reservation, and a two-record queue drops on its count at
the start of the cycle. A harvest pulse or a pop may come in any cycle. It
checks exactly-once counting per page in every cycle (offered equals recorded,
held and dropped), that the marker goes only when every set is marked and no
old-epoch entry is left, that a sweep record never finds the queue full, that a
page sits in at most one way, and that the sweep ends given idle cycles. It
leaves out parity, dirty segments, the hash, full sizes, the invalidation sweep
and enable, and its three pages all map to set 0.

The models found two faults, which the review record lists as design findings.

* In ``record_path`` a line left by a failed harvest ended a later harvest when
  the closing line was tagged with a bit, and an epoch tag would alias after 16
  failed harvests. We settled it by finding the closing line by a count of the
  responses ahead of it. The bench runs axi_error and harvest_streams cover it.
* In ``slice_pipeline`` a late sweep operation found the queue full. A sweep
  operation for set 0 entered, the snoop ahead of it flushed and marked set 0,
  and the marker went out with the sweep operation still in S3. A harvest pulse
  in the next cycle let that operation reach S4 under the new epoch, find the
  snoop's entry old and need a record. We settled it by holding the marker while
  a sweep operation is in S2 to S4, and by letting a sweep operation in only
  while the free queue slots exceed the operations in S2 to S4. The RTL checks
  S2 and S3 and takes the full map a cycle after the last mark, which covers
  S4. No bench run covers this case, and only the model does.

The models also settled these rules, which the RTL keeps:

* Responses after a ring reset never move ``REC_HEAD`` and count in
  ``REC_LOST_LINES``, and the head is reloaded only with nothing outstanding.
* After error_clear the writer restarts only when every response is in.
* Credits equal the FIFO depth with one back per pop, and staging is written
  only into a free line, freed at its last beat.
* Both forwarding registers and both match flags are needed, and a merge
  carries an increment of two.
* A harvest pulse takes effect at the end of its cycle.

The RTL differs from the models in two places. The record path model keeps a
failed harvest busy until its markers are in, so the epoch never aliases. The
RTL instead lets a new harvest overtake a failed one, counts only the markers
of the running harvest, never sends the marker of an overtaken harvest, and
finds the closing line by count. The model does not cover an overtaken harvest,
and the bench run axi_error does. The slice model sends the marker only in a
cycle with no S4 record, which never finishes under full-rate random misses
(4,084 cycles, well past the sweep-time table), so the RTL lets the link
take the marker after the records queued ahead of it. The bench run
harvest_streams covers that rule under random misses at full rate.


RTL freeze
----------

The RTL was frozen at commit 5ddc27c, after the first whole sign-off of the
slice and the first routed top. The last changes before the freeze were the
victim queue depth of 28, the marker's slice number at the link receiver, the
harvest end on a lost closing line, and the reset synchronizers' test bypass
built from kit cells. Each followed a failing bench run or sign-off check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen value
   * - slice die (``hpt_slice``)
     - 63.99 x 89.64 um (core 62.91 x 88.56 um, 1:1.4)
   * - top die (``hpt_top``)
     - 198.45 x 185.22 um
   * - ``VICTIM_DEPTH``
     - 28

From the freeze on, every RTL change needs a reason from a report, a review or
a failing test, and CI runs the coverage check with the bench.



Speed grade 8800
----------------

Grade 8800 serves DDR5-8800 controllers at 1:4 gear, so ``clk`` runs at
1.1 GHz (0.909 ns) in func and bist. ``ring_clk`` stays at 4.0 ns and shift at
10 ns. The function is release 1.1's (the RTL with
``eco/stray_response.rtl.patch`` applied), synthesized again at 0.909 ns. The
slice outline, the top die, the slice places and orientations, the pins, the
channels and the reserved M6 bands are those of the 1.0 GHz grade, so either
grade drops into the same chip floorplan. ``make GRADE=8800`` builds the grade
from ``constraints/grade_8800`` into ``build/grade_8800``, and it signs off as
``hpt_slice_8800`` and ``hpt_top_8800``.

A path inside one clock has 879 ps after the 30 ps of setup uncertainty. The
measured figures below come from the grade's first routed build at commit
4e89b18 (``make GRADE=8800 slice_route top_route``). We timed it with OpenSTA on
both routed netlists and the router's own extraction, under the grade's
constraints with their 5% derate, setup at SS and hold at FF. That build had
0.50 ns outside and 0.379 ns inside at every slice port and a least input delay
of 0.04 ns. The budgets of commit 91e4902, derived below, are set from its
figures. The sign-off runs of ``hpt_slice_8800`` and ``hpt_top_8800`` and the
grade's flat timing replace these figures.

Setup is bought with Vt first, because the utilization must stay at 53% in the
fixed outline and the kit's Vt flavours share footprints. Sizing and buffering
come next, within the area left. The floorplan step of that build reports
53.06% for the slice, with scan flops and growth, and 50.08% for the spine.

Slice port budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split follows section Slice port budgets, but we set it from the routed
paths of the first build (commit 4e89b18) rather than from estimates. For every
slice pin we took the worst flat setup path through it at SS and split it where
it crosses the slice edge. The outside part counts from the mean clock arrival
at that slice copy's registers, as the constraints do, and so takes in the
offset between the top's registers and the slice's. The inside part counts to
the same mean. Outside and inside add up to 879 ps less the slack.

.. list-table::
   :header-rows: 1

   * - Group
     - Most used outside (ps)
     - Most used inside (ps)
     - Worst flat setup slack (ps)
   * - snoop in
     - 355.5 (``u_slice1/snoop_addr[22]``)
     - 118.3
     - +414.1
   * - control in
     - 528.5 (``u_slice3/ctl_epoch[2]``)
     - 119.8
     - +244.3
   * - status out
     - 378.9 (``u_slice2/sts_lost[1]``)
     - 212.2
     - +317.5
   * - link out
     - 583.6 (``u_slice0/link_valid``)
     - 185.9
     - +139.0
   * - link credit in
     - 257.1
     - 104.5
     - +517.6
   * - BIST in
     - 391.9
     - 167.8
     - +402.3
   * - BIST out
     - 432.3
     - 186.7
     - +269.5

Two paths of the top set the outside share:

* ``link_valid`` is the receive FIFO's write enable. At the top it passes an
  AND4, an inverter and eight buffers to the entries' enable logic, and that
  fan-out, not the wire, uses 583.6 ps.
* ``ctl_epoch`` leaves the control block and crosses to ``u_slice3`` through
  an inverter and nine buffers, which takes 528.5 ps.

No slice port uses more than 212.2 ps inside. Every slice input and output
therefore gets 0.60 ns outside, 16.4 ps over ``link_valid``, and 0.279 ns
inside, 66.8 ps over the worst inside part, so the slice keeps its port
registers at its pins. The least input delay is 0.02 ns (section Least input
delay at the slice pins), the least output delay is -20 ps as at 1.0 GHz, and the scan pins
have budgets of their own in func and bist (section Paths from top pins through
a slice).

The first build's 0.50 ns outside did not hold for these two paths. They closed
flat (+139.0 and +244.3 ps) only because the slice used less than its share,
and a slice that used its full 379 ps on ``link_valid`` would have missed by 84
ps. With 0.60 ns a slice that meets its own 279 ps leaves ``link_valid`` at
least 16.4 ps flat, so the slice's sign-off guards these paths. Both groups are
still timed flat on every run, because the top's side of them can grow.

Timed with the slice's SS timing view in place of its netlist, the top shows
+232.3 ps on the ``link_valid`` path where flat timing shows +139.0 ps. The
view gives about 220 ps from the slice's clock pin to ``link_valid``, and the
flat path takes 305 ps (a clock insertion of 167 ps, the register and two
cells). The view was written without the extraction's wires, which release
1.2.1 mends (integration notes, section Timing views against the layout), and
flat timing still judges the slice's outputs on every run.

Paths from top pins through a slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan data enters at the top's ``scan_in`` pins and goes straight to the
slices' ``scan_in`` ports, and the slices' ``scan_out`` ports go straight to
the top's ``scan_out`` pins. In func and bist these pins stay timed at the core
clock, so each such path is the chip's budget, the top's wire and the slice's
hop, and all three must fit in 879 ps. At 0.909 ns the top gives every test
pin 0.40 ns outside in every mode, where the 1.0 GHz grade gives 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Path (func, bist)
     - Chip side (ps)
     - Top wire, most (ps)
     - Slice hop, most (ps)
     - Worst flat setup slack (ps)
   * - ``scan_in`` pin to a slice's first scan flop
     - 400
     - 221.0 (``scan_in[11]`` to ``u_slice2``)
     - 109.3
     - +151.9 (``scan_in[11]``)
   * - a slice's last scan flop to a ``scan_out`` pin
     - 400
     - 210.3 (``u_slice2`` to ``scan_out[8]``)
     - 144.4
     - +157.6 (``scan_out[11]``)

The top wire runs from the south-edge pin to the slice's pin band, about
110 um up the spine to the north-east slice, with the input or output buffer.
The remainder of each sum is the offset between the pin's reference register
and the slice's registers (13.8 ps at SS). Flat timing counts the pins from a
mean arrival that takes in the slices' registers, and the top timed alone
counts them from its own registers, 29.0 ps earlier at SS. The top timed alone
therefore sees these paths about 29 ps tighter.

The slice's scan pins get 0.65 ns outside in func and bist, so that the slice's
sign-off covers these paths. The chip's 400 ps, up to 221.0 ps of top wire and
the 13.8 ps offset (first build, commit 4e89b18) put a slice's ``scan_in`` at
up to 634.7 ps after its mean arrival, and the ``scan_out`` side needs about
624 ps. That leaves 229 ps inside for the scan hop, which needs at most 144.4
ps. With the 1.0 GHz grade's 0.5 ns at the chip the worst path would keep only
+51.9 ps in flat timing and about +23 ps with the top timed alone, too little
for the next builds, since the pins and slice places are frozen and the wire
cannot shrink.

The BIST pins cross no slice. The ``bist_mode`` pin is constant in func and
bist and is timed in shift only, where it enters a control register. The
slices see BIST mode through a control register, three cycles after the pin.
``bist_done`` and ``bist_fail`` come from registers of the BIST controller and
pass a few buffers to their pins (+248.6 and +234.3 ps in func and bist, top
timed with the slice's view).

The 0.40 ns rests on one assumption about the chip, the same for every test
pin. Its test controller keeps the registers that drive and capture these pins
within about 60 um of our south edge and clocks them within 30 ps of our mean
arrival. At SS such a register's clock to output (about 85 ps), 60 um of wire
with a buffer (about 70 ps) and the pin's 20 fF load fit in 400 ps with room,
and so do the wire, a buffer and the register's setup of an output.

Least input delay at the slice pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The least input delay is the shortest time from a launching clock edge to a
change at a slice pin. We measured it on the grade's routed top at FF (top
timed alone with the slice's view, then flat for the clock offsets), with the
FF Liberty of all three Vt flavours, the staging RAM's view and the slice's FF
timing view, under the grade's constraints with the 0.95 early derate. For
every slice input we took the earliest path to it and measured from the
launching register's clock pin to the slice pin, so each figure is the
register's clock to output, the cells after it and the wire. The clock pins
of the slices and the inputs that carry no path (``scan_en``, which is constant
in every mode, and ``snoop_addr[1:0]``, which the slice does not read) are left
out. The slice's view has no check on ``bist_mode``, so we took its earliest
arrival without one. Func, bist and shift give the same figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Least (ps)
     - Pin
     - Launching cell
     - Cells after it
   * - snoop in
     - 51.65
     - ``u_slice3/snoop_valid``
     - ``u_snoop_reg.p0_valid[3]``, ``SDFHx1_ASAP7_75t_R``
     - ``INVx1_ASAP7_75t_R``
   * - link credit in
     - 62.78
     - ``u_slice3/link_credit``
     - ``g_link[3].u_link_rx.link_credit``, ``SDFHx1_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``, ``INVx1_ASAP7_75t_R``
   * - control in (``ctl_``)
     - 83.33
     - ``u_slice1/ctl_parity_inject``
     - ``u_control.ctl_parity_inject``, ``SDFHx1_ASAP7_75t_R``
     - three
   * - BIST in
     - 83.41
     - ``u_slice0/bist_read``
     - ``u_bist_ctrl.bist_read``, ``SDFHx1_ASAP7_75t_R``
     - three
   * - ``bist_mode``
     - 92.64
     - ``u_slice1/bist_mode``
     - ``u_control.bist_mode_late``, ``SDFHx1_ASAP7_75t_R``
     - three
   * - ``rst_n``
     - 85.95
     - ``u_slice1/rst_n``
     - ``u_core_reset_sync.second_stage``, ``DFFASRHQNx1_ASAP7_75t_SL``
     - six

The least over every register-launched slice input is 51.65 ps at
``u_slice3/snoop_valid``. Its launching register is
``u_snoop_reg.p0_valid[3]``, an RVT ``SDFHx1``, with 41.24 ps from clock to
output, then 10.08 ps in one RVT inverter and 0.34 ps of wire. Every register
that drives a slice input is an RVT ``SDFHx1`` except the reset synchronizer's
second stage, an SLVT ``DFFASRHQNx1``, which reaches ``rst_n`` only through six
cells.

The constraints count the least input delay from the mean clock arrival at the
slice's registers, so the top's clock lead comes off these figures. On the
first build, flat timing at FF puts the top's registers 19 to 26 ps ahead of
the slices' means (140.9 ps against 160.1 to 166.6 ps). The launch register of
``u_slice0/snoop_valid`` is clocked 31.5 ps ahead of ``u_slice0``'s mean,
beyond the 30 ps that section Slice port budgets allows, so that pin changes
only 21.8 ps after the mean and holds flat with +33.6 ps. The least input delay
is the least register launch less that lead, 51.65 ps less 31.5 ps, and the
grade takes 0.02 ns. That allows a lead of up to 31.65 ps on the least path.
Note that it rests on RVT launch cells, since an SLVT register and buffer
(about 42 ps with the derate) with the same lead would come to about 10 ps, and
nothing in the flow keeps SLVT off these cells. Flat hold at FF into every
slice input guards them on every run.

The ``scan_in`` ports are driven from the top's ``scan_in`` pins, which the
chip may change at the top's mean clock arrival (least delay 0), and the top's
input buffer and wire add only 24.77 to 109.47 ps. The least is 24.77 ps at
``u_slice1/scan_in[1]``, from pin ``scan_in[5]`` through ``BUFx3_ASAP7_75t_SL``
and ``BUFx2_ASAP7_75t_R``. The slices' means trail the top's by up to 25.7 ps,
so such a pin can change up to about 1 ps before the slice's mean. The
``scan_in`` ports therefore get a least input delay of -10 ps in every mode,
which allows a trail of up to 34.77 ps. Flat at FF that pin changes 11.0 ps
after ``u_slice1``'s mean and holds with +9.9 ps, the worst flat hold into any
slice input in func and shift.

Hold at the slice inputs on the routed slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register nearest the mean clock arrival, but
that register is not well defined. At SS 479 of the slice's registers lie
within 0.5 ps of the mean (867 at FF), and their early arrivals spread over
4.5 ps (2.3 ps at FF), since their late and early arrivals part by different
amounts. Sessions that differ only in rounding therefore take different
references: release 1.2's sign-off took one whose early arrival lay 3.1 ps
after a plain timing session's, and the flow, which times both corners at
once, one 12 ps later still. Its slice held its inputs with +2.0 ps at SS in
sign-off and read -1.15 ps in the plain session.

The grade's slice therefore repairs hold at its inputs on the routed
database, as sign-off times it: one corner in a stage of its own
(``5_4_input_hold_slow``, ``5_5_input_hold_fast``), the kit's extraction rules,
the SEQ libraries that let the clock gates' edges through, and the slice's own
constraints. The stage takes as reference the earliest of the registers
within 0.5 ps of the mean and asks of every input the spread of their early
arrivals and 1 ps more (5.5 ps at SS, 3.3 ps at FF on the first build), so
that any of them as reference leaves at least 1 ps. The buffers that it adds
are placed and routed with every other cell held in place. The hand-off
constraints, resolved on sign-off's own database, then time as sign-off does
(integration notes, section Hand-off constraints).

The 1.0 GHz top met the same trouble at its own inputs in release 1.2.1. On
its first record build sign-off read +1.93 ps of hold at ``snoop3_addr[21]``
at FF, though the flow had repaired to 10 ps against its own reference, and
flat timing read -8.97 ps there: its session counts the top's budgets from
the mean over the slices' registers as well, and took a register inside
``u_slice3`` whose arrival lay 10.9 ps before sign-off's reference. The
1.0 GHz top therefore runs the same two stages on its clk inputs, with the
spread near the mean and 16 ps more (about 17 ps), which covers flat timing's
reference with about 5 ps to spare, and a third at FF in shift
(``5_6_input_hold_shift_fast``), since shift times the test and reset inputs
that func leaves to the crossings' bounds: with the func stages alone flat
timing read -1.31 ps at FF in shift from ``bist_start`` to its synchronizer.
The ring inputs keep their own budgets. On that build the fast stage added
162 buffers (12.5 um2) and resized 46, three of which were legalized next to
where they stood. The grade's top, rebuilt with the new 1.0 GHz top's pins,
read +7.3 ps in sign-off and -2.29 ps in flat timing at ``snoop1_addr[30]``
at FF, and takes the same two stages in func with the same settings.

Register ring crossings
~~~~~~~~~~~~~~~~~~~~~~~

Every path between ``clk`` and ``ring_clk`` is bounded by one clk period, now
909 ps, with ``set_max_delay -ignore_clock_latency`` and no hold check, and so
are the paths from ``rst_n`` and ``bist_start`` to their synchronizers. The
bound keeps each path well inside the two destination cycles that pass before
the captured data is used. That is 1.8 ns on the clk side and 8 ns on the ring
side, so the clk side sets the bound. Sign-off's crossing check looks at
structure only and passes alike at either period, so these bounds are checked
by timing alone, in func and bist.

.. list-table::
   :header-rows: 1

   * - Paths under the 909 ps bound (func and bist, SS)
     - Endpoints
     - Worst slack (ps)
     - Worst path
   * - ``clk`` registers to ``ring_clk`` registers
     - 212
     - +549.8
     - ``u_regs.u_status_xfer.held_data[35]`` to ``u_regs.head[22]``
   * - ``ring_clk`` registers to ``clk`` registers
     - 149
     - +521.2
     - ``u_regs.u_config_xfer.held_data[132]`` to ``u_regs.count_harvest[3]``
   * - ``scan_in[19]`` (clk, 0.40 ns) to ``ring_clk`` scan flops
     - 1
     - +200.5
     - ``scan_in[19]`` to ``u_regs.stage1_addr[9]``
   * - ``rst_n`` to its synchronizer
     -
     - +757.0
     -
   * - ``bist_start`` to its synchronizer
     -
     - +783.2
     -

These figures are from the top's own timing with the slice's view. Note that
the worst ``ring_clk`` to ``clk`` path is not a plain capture. The command
counts are subtracted on the clk side straight from the held bundle, through
three full adders.

A crossing takes ring_clk cycles on one side and clk cycles on the other. The
ring side's part is unchanged and the clk side's part is 9% shorter in time,
so each crossing latency in ns is at most its figure at 1.0 GHz (section
Register ring stop and crossings), and the same latency takes up to 10% more
clk cycles. The interface note (section Speed grade 8800) restates them.

RAM power and IR drop at 1.1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RAM power scales with the clock. The grade's limits take 6.6 mW for a way RAM
and 9.9 mW for a staging RAM, and the IR-drop shares stay at 0.75% of 0.7 V in
the slice (5.25 mV) and 2.25% at the top (15.75 mV). The logic estimate of
section Power and IR drop is scaled the same way.

.. list-table::
   :header-rows: 1

   * - Load
     - Power at 1.1 GHz
     - Area
     - Density
   * - way RAM
     - 6.6 mW (9.4 mA)
     - 281 um2
     -
   * - staging RAM
     - 9.9 mW (14.1 mA)
     - 1,556 um2
     -
   * - all 18 RAMs
     - 125.4 mW
     - die, 0.0367 mm2
     - 3.4 W/mm2
   * - one slice, RAMs only
     - 26.4 mW
     - core, 5,571 um2
     - 4.7 W/mm2
   * - one slice with logic (estimate, 5.6 mW)
     - 32.0 mW
     - core, 5,571 um2
     - 5.7 W/mm2

A static drop grows in proportion to the current, so every drop is 10% larger
than at 1.0 GHz on the same grid. In the slice the RAM strap path goes from
2.4 to 2.6 mV and the whole estimate from 3.4 to 3.7 mV (0.53%), inside the
slice's share. At the top the estimate of section Power and IR drop gives
2.0% at our 36 um bump pitch over the RAMs alone and 2.4% with the logic,
which would need a pitch of 34.7 um. At 1.0 GHz the same estimate gave 2.2%
with the logic, above what sign-off measured. Release 1.1.1's sign-off gave
0.51% for the slice and 1.75% for the top (run record Release 1.1.1 at
1e8ac3b, both resting on the RAMs' typical power), which scale to 0.56% and
1.93%. The die and grid are frozen, so the layout checks of ``hpt_slice_8800``
and ``hpt_top_8800`` decide. The top's figure is the one to watch.

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

* The S4 loop stays one cycle. Its estimate of about 590 ps in LVT, with up to
  150 ps for an early RAM clock or hold buffers, fits 879 ps. The grade's slice
  routes with +42.4 ps of worst setup slack in the router's own timing, on an
  S3 match flag to a forwarding register (flow setup report of that build).
* The pipeline, the credit loop, the sweep, the queue depth and every latency
  that this plan gives in cycles are unchanged, and so are the BIST run of
  7,699 cycles (7.0 us at 0.909 ns) and the scan chains.
* Refresh keeps its share of the cycles. At 0.909 ns tREFI is 4,290 cycles and
  tRFC 324, so the sweep times of section Harvest sweep stand, except that the
  row with a snoop in every cycle becomes 4,478 to 8,444 cycles (4.1 to
  7.7 us, as before).
* The snoop, AXI and ring budgets (0.45, 0.5 and 1.6 ns), the ring and shift
  clocks, the 30 ps and 8 ps uncertainties and the SLVT limit of 35% are the
  specification's and do not change.
* The 10 ps hold margin at both levels and the scan pins' 4.0 ns outside in
  shift are unchanged.
* The floorplan, the bump pitch of 36 um, the IR shares and the flop limit of
  4,200 a level are unchanged.
* The host ring grows as one over the core period, because the host frees
  lines over the 250 MHz register ring (Fagersta-HPT integration notes,
  section Host ring and the core clock). At 0.909 ns the testbench's ring
  takes 256 lines.


S256
----

S256 serves expanders whose host write path stalls longer than the base design
absorbs, for example behind a switch. It is release 1.1's function at 1.0 GHz
(the RTL with ``eco/stray_response.rtl.patch``) with a staging buffer four
times as deep. The buffer holds 255 complete lines and the open line in two
``fakeram7_256x256``, beat 0 in RAM 0 and beat 1 in RAM 1 at the line's index.
Make applies S256's RTL patch to a copy after the ECO's, so the released
sources stay as they are. ``make VARIANT=s256`` builds the top from
``constraints/s256`` into ``build/s256``, and it signs off as ``hpt_top_s256``
with top module ``hpt_top``.

The four slices are the released ``hpt_slice``. Its layout, abstract and
views are read byte for byte from the 1.0 GHz build, and S256's build has no
rule that could remake them. The clocks, modes, uncertainties, port budgets,
IR shares, SLVT limit, scan and BIST targets and the register map are those
of the 1.0 GHz top, and the layouts of the released configurations stay
those of release 1.2.1. The 256x256 RAM's Liberty gives the same timing as
the 64x256's, with the same 10% derate, so the figures that rest on it are
estimates as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz top (release 1.1)
     - S256
   * - staging RAM
     - ``fakeram7_64x256``, 33.25 x 46.8 um
     - ``fakeram7_256x256``, 33.25 x 84.0 um
   * - staging lines
     - 63 complete and the open line
     - 255 complete and the open line
   * - staging RAM power for the IR check
     - 9 mW
     - 20.3 mW, a bound
   * - spine flops, limit
     - 4,198, 4,200
     - about 4,217, 4,240
   * - top die
     - 198.45 x 185.22 um (36,757 um2)
     - at most 40,800 um2 (220.3 x 185.22 um)

Widths that follow from the depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range in S256
     - Bits (base design)
   * - line index, the staging RAMs' address
     - 0 to 255
     - 8 (6)
   * - line pointers of the packer, staging and writer (write, free, read,
       issue and closing line)
     - modulo 512
     - 9 (7)
   * - lines in staging, and so free lines
     - 0 to 256
     - 9 (7)
   * - lines discarded by the flush at BIST start
     - 0 to 256
     - 9 (7)
   * - issued lines whose last beat is still in staging
     - 0 to 255
     - 8 (7)
   * - BIST address
     - 0 to 255
     - 8 (7)

The flush at BIST start discards the complete lines not yet issued and the
open line if its first beat is stored (section BIST mode). Behind a full host
ring with every issued line sent, at four records a cycle, staging holds 255
complete lines and beat 0 of the open line, so the flush discards 256 lines,
or 2,044 records. The
count therefore keeps 9 bits through the writer and the adder into
``REC_LOST_LINES``. At the line index's 8 bits it would wrap to 0, and the
writes in those records would be counted nowhere.

The reference model counts records and pages and holds no staging depth, and
the protocol model ``record_path`` keeps its two staging lines, the smallest
size at which writes and responses collide (section Protocol models), so
neither changes for S256.

The stray-response logic subtracts the issued lines whose last beat is still
in staging (``issue_line`` minus ``free_line``) to find the responses due.
Only complete lines are issued, so that count reaches 255 and needs 8 bits.
With the response taken in the last cycle the writer subtracts up to 256, so
it sums the low nine bits of the outstanding count and needs only a zero test
above the ninth bit, where the base design's test starts above the seventh
(section AXI writer).

Host stalls in S256
~~~~~~~~~~~~~~~~~~~

We count as section Host stalls and record capacity does, from an empty
staging buffer and ignoring the open line. The staging buffer takes 2,040
records before the FIFOs and queues start to fill. The four-slice stall is
2,040 / 4 + 6 + ``VICTIM_DEPTH`` cycles, the one-slice stall 2,040 + 6 +
``VICTIM_DEPTH``, and the largest backlog 2,040 + 4 (6 + ``VICTIM_DEPTH``)
records. A backlog B still drains only while fewer than four records a cycle
are made, in B / (4 - R) cycles at R records a cycle. The base design's
figures are in parentheses.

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
     - 532 (148)
     - 2,062 (526)
     - 2,128 (592)
     - 2,128 (592)
     - 1,064 (296)
     - 532 (148)
   * - 20
     - 536 (152)
     - 2,066 (530)
     - 2,144 (608)
     - 2,144 (608)
     - 1,072 (304)
     - 536 (152)
   * - 24
     - 540 (156)
     - 2,070 (534)
     - 2,160 (624)
     - 2,160 (624)
     - 1,080 (312)
     - 540 (156)
   * - 28
     - 544 (160)
     - 2,074 (538)
     - 2,176 (640)
     - 2,176 (640)
     - 1,088 (320)
     - 544 (160)

The deeper buffer lengthens the stall absorbed and the drain alike, and the
throughput stays at four records a cycle. Under merged pairs (two records a
cycle from four slices) the first write is dropped after 2,176 / 2 = 1,088
cycles at depth 28, against 320 in the base design.

The released bench is sized to the base design. An 800-cycle stall under
merged pairs must drop writes, a 130-cycle stall followed by a 400-cycle one
must count drops, BIST must end within 8,000 cycles, and the axi_error run
needs dropped writes before its core reset. S256 therefore takes a bench
patch, applied by make as the ECO's is, that sizes these from one staging
depth (at 64 it gives back every released figure):

* the first stall is the four-slice capacity less 30 cycles (514), so that
  only the backlog that it leaves makes the 400-cycle stall drop;
* the stall under merged pairs is 1,088 + 480 = 1,568 cycles;
* BIST must end within 40 x (128 + 256) + 320 = 15,680 cycles, and the fault
  windows of the RAM models grow to 16,000 cycles;
* the hot-page jam of harvest_hot (534 pages), the new pages during the
  ring reset's stall and the axi_error run's traffic (2,268 pages) grow, so
  that queues fill and writes drop as in the base design.

The patch adds the stall measurement to the run blatency. With
``axi_awready`` and ``axi_wready`` low from one cycle on, four slices make a
record every cycle from an empty staging buffer, and the bench finds the
first dropped write from the records once the host resumes. It prints the
cycles between as ``FIGURE stall_before_drop_cycles`` (545 on S256, 161 on
the base design). S256's goal is at least 512 cycles. The run bist_traffic
gains the case of review finding 20, a BIST start behind a full host ring
with staging full, which must move ``REC_LOST_LINES`` by exactly 256. The
run stall gains a harvest whose last marker waits at its slice's link head
while staging is full: the line that the pads close must hold that marker,
which a packer that counts a marker before it is packed breaks. Every other
check of the bench stands as written.

BIST, scan and flops in S256
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller runs March C- as in section Memory BIST, with 256 words in the
staging phase.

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
     - 256
     - 10
     - 4
     - 10,240
   * - drain of the last compares
     -
     -
     -
     - 16
   * - run, with ``bist_running``
     -
     -
     -
     - 15,376
   * - from the ``bist_start`` pin
     -
     -
     -
     - 15,379

That is 15.4 us at 1.0 GHz, under the 50,000 cycles of the BIST target. S256's
bench run bist measures the count.

The slices keep their chains, 770 flops at most. In the spine the five line
pointers, the two functional RAM addresses, the test address that both collars
share and the BIST controller's staging address each gain two bits, and the
BIST counter one. These add 19 flops to release 1.1's 4,198, about 4,217
before synthesis. S256's spine limit is therefore 4,240, which keeps each of
the four spine chains at 1,060 or less when the stitch is balanced, 40 under
the 1,100 of section Scan. Synthesis's flop check holds S256 to that limit,
and the count is read from S256's synthesis summary.

Floorplan in S256
~~~~~~~~~~~~~~~~~

The die height stays 185.22 um, set by the two slice rows and their channel.
The west slices keep their origins, (0.54, 95.04) and (0.54, 0.576), and the
east slices move east by the spine's growth. The M6 bands over the slices,
the 4.824 um channel between the slice rows and the orientations are
unchanged.

A staging RAM with its halos is 88 um tall. The south slices' pins lie at y
4.1 to 17.9 um and the north slices' at 98.6 to 112.3 um, only 80.7 um apart,
so a RAM cannot stand beside a slice edge without covering a pin band. The
RAMs are therefore stacked in a column in the middle of the spine, RAM 0
south and RAM 1 north, both R0 with their pins facing west. The column is
centred in y with both halos between the RAMs (4.032 um), 172 um of RAM and
gap in the 184.14 um core, so about 6.6 um is left above and below it. The logic sits in two columns beside it:

* The west column holds the west slices' receivers, the packer, the collars,
  the W mux and the AXI writer.
* The east column holds the east slices' receivers, the BIST controller and
  control.

The RAMs block M1 to M4 only. M5 and M7 run vertically, so the east
receivers' records cross the RAM column on M6, which the spine keeps for
signals, and the snoop buses run down over it on M5 and M7.

The base floorplan step stops unless the spine's cells with 10% growth and its
RAMs take at most 50% of the spine. That rule cannot serve S256. With the
5,586 um2 of RAM and the base's cells it asks for a spine of 93.6 um
(93.744 um on the eight-site grid) and a die of 224.96 x 185.22 um
(41,668 um2), over the limit. The rule counts the RAMs as if they needed the
same free room as the cells, while the base design's cells fill only about a
third of the area beside its RAMs. S256's spine is instead sized by the cells'
density beside the RAM column. On release 1.2.1's netlist the 1.0 GHz top's
floorplan step gives 49.80% of its spine (66.96 x 184.14 um, 12,330 um2) with
scan flops and growth. Less its RAMs (3,112 um2), the cells take 3,028 um2 of
the 9,218 um2 beside them, or 32.9%. S256 takes 33%, so its spine width in um
is (cells / 0.33 + 5,586) / 184.14, rounded up to eight sites (0.432 um), and
the die follows from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz top
     - S256's netlist
     - S256 at the die limit
   * - cells with scan flops and growth (um2)
     - 3,028
     - 3,054
     - 3,564
   * - staging RAMs (um2)
     - 3,112
     - 5,586
     - 5,586
   * - spine width (um)
     - 66.96
     - 80.784
     - 88.992
   * - cell density beside the RAMs
     - 32.9%
     - 32.9%
     - 33.0%
   * - spine utilization with the RAMs
     - 49.8%
     - 58.1%
     - 56.0%
   * - east slices' x origin (um)
     - 133.92
     - 147.474
     - 155.682
   * - die (um)
     - 198.45 x 185.22
     - 212.004 x 185.22
     - 220.212 x 185.22
   * - die area (um2)
     - 36,757
     - 39,267
     - 40,788

S256's column is the floorplan step's figures from S256's synthesized netlist
(cells 2,470 um2, 2,777 um2 with scan flops). The limit of 40,800 um2 allows a
die of up to 220.3 um, and so a spine of up to 88.992 um, which holds cells of
up to 3,564 um2 at 33%, 17% over S256's. S256's sign-off checks the die
against the limit.

Top pins keep their edges, groups and order. Each pin keeps the edge, layer
and shape of the 1.0 GHz top's routed pin, and the pins keep their order along
each edge and layer. The RAM column blocks M1 to M4 from 6.6 um above the
south edge to 6.6 um below the north edge, so a pin below it could reach the
logic only through that strip or over the RAMs on M6. The first S256 layout
stretched the 1.0 GHz pin places over the whole spine and its global route
ended with 77 tracks of overflow on 71 edges, nearly all in the south strip
under the column. The pins are therefore laid along the two logic columns
only (21.76 um each), at the 1.0 GHz top's spacing of two tracks on each
layer, which left one track of overflow. A pin can then stand 50 um from the
logic that it feeds, so the buffer on each input pin is placed at its pin
after detailed placement, and the long wire runs behind it, where the top's
timing view holds it, not on the pin's net, which the view lumps.

RAM power and IR drop in S256
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty gives the 256x256 RAM the 64x256's energy per access, which
would understate a RAM four times as large. We therefore fit the requirements'
6 mW at 8 Kbit (the way RAM) and 9 mW at 16 Kbit (the staging RAM) as a power
of the bit count, an exponent of log2(1.5) = 0.585, and take 9 x 4^0.585 =
20.3 mW (29.0 mA) for each 64 Kbit RAM. This is a bound, not a fit to like
macros, and S256's limits take it for the IR check. The column of two RAMs
draws 40.6 mW in about 6,560 um2 with halos, more than the base's column
(18 mW in about 3,780 um2), and the die's 18 RAMs draw 136.6 mW.

The top's drop follows the estimate of section Power and IR drop, 1.3% x (J /
1.6) x (p / 50)^2 at density J (W/mm2) and bump pitch p (um), and its share
stays 2.25%. The spine logic is estimated as in that section, with 4,217
flops and the 13,117 other cells of the 1.0 GHz top's synthesis in release
1.2.1, which come to 7.6 mW.

.. list-table::
   :header-rows: 1

   * - Region
     - Density
     - Drop at 36 um
     - Largest pitch for 2.25%
   * - a slice with its logic (both designs)
     - 5.2 W/mm2
     - 2.2%
     - 36.4 um
   * - base design's RAM column
     - 4.8 W/mm2
     - 2.0%
     - 38.2 um
   * - S256's RAM column
     - 6.2 W/mm2
     - 2.6%
     - 33.4 um
   * - S256's spine at 80.784 um, RAMs and logic
     - 3.3 W/mm2
     - 1.4%
     - 46.1 um

Taken alone, the RAM column asks for a pitch of at most 33.4 um, where the
36 um of the 1.0 GHz top gives 2.6%. The estimate treats the density as
uniform over an area larger than a pitch, while the column is 37.25 um wide,
about one pitch, with logic of low density on both sides. Averaged over the
spine the same estimate gives 1.4%. The drop over the column therefore lies
between these figures. Note that for the 1.0 GHz top the estimate gave 2.2%
with the logic where release 1.2.1's sign-off measured 1.75%. S256's power
sources keep the 36 um pitch of the 1.0 GHz top, and the IR check of S256's
sign-off decides. Should it read over 2.25%, the pitch over the spine goes to
33 um.
