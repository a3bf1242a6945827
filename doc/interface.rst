Fagersta-HPT interface
======================

Fagersta-HPT counts snooped writes per 4 KB page on the four channels of the
expander and writes the counts as 64-bit records into a ring in host memory.
This note gives what is seen at the ports of ``hpt_top`` and ``hpt_slice`` and
on the register ring, fully enough to verify the design from. The
architecture, the derivations of sizes and margins and the floorplan are in
the specification (Fagersta-HPT plan).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 1.0 GHz (1.1 GHz in speed grade 8800); every port below
       is timed to it except the register ring
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously; also ARESETn of the
       AXI port
   * - ``ring_clk``
     - in
     - register ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - register ring reset, active low, asserted asynchronously

Each reset is asserted asynchronously and released inside the design through
a two-flop synchronizer. Both clocks must run while either reset is asserted.
A reset of any width is seen by the other domain, because each side holds its
notice until the other side has answered it.

No port accepts a transfer while the logic behind it is in reset:
``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low, snoops are
ignored, and the ring stop neither answers nor forwards requests. The ring
side drops requests sampled at the first and second ``ring_clk`` edges after
``ring_rst_n`` rises and serves those from the third edge on.

The core leaves reset in the steps below. Edges count from the rise of
``rst_n``, and the times are the latest at which each step can come, at
1.0 GHz and at the 0.909 ns period of speed grade 8800.

.. list-table::
   :header-rows: 1

   * - After ``rst_n`` rises
     - Edge
     - 1.0 GHz
     - 1.1 GHz
   * - The synchronizer releases the core reset.
     - second ``clk`` edge
     - 2 ns
     - 1.8 ns
   * - The spine's clk-side registers leave reset, and ``axi_bready`` is 1
       at this edge.
     - third ``clk`` edge
     - 3 ns
     - 2.7 ns
   * - The slices leave reset, because they register the reset again.
     - fourth ``clk`` edge
     - 4 ns
     - 3.6 ns
   * - The bank keeps register commands sampled on ``ring_in`` from this
       edge on, once the spine's release has passed a two-flop synchronizer
       on ``ring_clk``. Earlier commands are dropped (section Harvest).
     - second ``ring_clk`` edge after the third ``clk`` edge, at most three
       ``clk`` and two ``ring_clk`` cycles after the rise
     - 11 ns
     - 10.7 ns
   * - Tracking starts at the earliest, with ``enable`` set and the copies
       reloaded. Each slice clears its 128 sets, one a cycle, and reports
       ready at the 132nd edge. A snoop sampled at the 135th edge is the
       first that is tracked.
     - 135th ``clk`` edge
     - 135 ns
     - 122.7 ns

The bank's step holds when ``rst_n`` was low for at least two ``clk`` and two
``ring_clk`` cycles (about 10 ns). After a shorter pulse the spine holds its
reset notice until the ring side has answered it, so the step comes later.

Snoop ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``snoop<n>_valid``
     - in
     - one snooped write on channel n in this cycle (n = 0 to 3)
   * - ``snoop<n>_addr[31:0]``
     - in
     - line address of the write, in units of 64 bytes

A snoop port accepts one write in every cycle and has no back-pressure. The
address splits into the page ``addr[31:6]`` (26 bits), the dirty segment
``addr[5:2]`` (one of 16 segments of four lines) and the line within the
segment ``addr[1:0]``, which is not recorded.

A write is tracked when it arrives while tracking runs (``HPT_STATUS.ready``
shows this state about 50 ns late). Writes that arrive while the design is in
reset, initializing, disabled or in BIST mode are ignored and are not counted
anywhere. Around a change of that state each write is either tracked and
accounted, or ignored as a whole. A tracked write ends in exactly one of
these:

* the count of exactly one record written to host memory;
* ``LOST_COUNT<n>`` (the write found the victim queue full);
* the count of an entry that failed its parity check (``PARITY_COUNT<n>``
  counts the event, not the writes);
* the records or lines that a reset, an AXI error, BIST start or the start of
  BIST mode discards, as given below.

Counting
--------

The page ``addr[31:6]`` has the tag ``page[25:7]`` and is kept in set
``page[6:0] ^ tag[6:0] ^ tag[13:7] ^ {2'b00, tag[18:14]}`` of its slice's
4-way, 128-set cache. An entry holds a page's count and dirty map for one
epoch.

* A write to a page that has an entry of the current epoch adds one to its
  count and sets its segment bit. When the count would pass 262,143 the entry
  is written out as a record at its value, and restarts with this write alone.
* A write to a page whose entry is of an older epoch writes that entry out as a
  record with its own epoch and restarts it with this write in the current
  epoch.
* A write to a page with no entry takes a way in this order: a way whose entry
  fails parity, an invalid way, a way of an older epoch, the way with the
  lowest count. The lowest way index wins every tie. A valid entry that is
  replaced is written out as a record.
* Two writes to one page in consecutive cycles may be merged into one
  operation of count two. The outcome is the same as two single writes, except
  that a merged pair that passes 262,143 restarts the entry at two.
* A write that needs a record while the slice's victim queue is full is
  dropped. The entry stays as it was and ``LOST_COUNT<n>`` counts the write.
* A lookup that meets one or more entries with bad parity counts one
  ``PARITY_COUNT<n>`` event and clears those entries. Their counts are lost.
  ``HPT_CTRL.parity_inject`` makes each slice invert the parity of the next
  entry that it writes for a write or a harvest. A second inject before that
  entry is written has no further effect.
* A way of an old epoch is flushed exactly once, by a write that meets it or
  by the harvest sweep.

Records
-------

Every record is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:38
     - page
     - ``addr[31:6]`` of the writes
   * - 37:20
     - count
     - number of writes, 1 to 262,143
   * - 19:4
     - dirty
     - bit s set when a write hit segment s
   * - 3:0
     - epoch
     - epoch in which the writes were counted

A record with count zero carries no writes. A pad is all zeros. A marker has
page ``{24'h0, n}`` for slice n, count 0, dirty ``16'hFFFF`` and the epoch of
the harvest that it completes. A slice sends one marker per harvest, and none
for a harvest that a later one overtook before its sweep ended. A marker that
the slice has already passed to its link is still sent, with its own
harvest's epoch, and never completes the later harvest. Within a slice the
marker follows every record that the slice queued before it.

A page's writes can be split over several records, because an entry is
evicted, saturates, or is flushed by a harvest. The host adds them up. Two
records of one page from one slice reach host memory in the order in which the
slice made them. The order of records from different slices is free.

Host memory ring
----------------

Records are packed eight to a 64-byte line. Record k of a line (k = 0 to 7)
is at byte offset 8k, little-endian. Line i of the ring is written at
``REC_BASE + 64 * i`` with one AXI4 burst of two 32-byte beats (beat 0 holds
records 0 to 3).

The ring holds ``REC_SIZE`` lines, and indices run from 0 to ``REC_SIZE - 1``.
``REC_HEAD`` is the next line to be made visible and ``REC_TAIL`` the next line
that the host will read. Lines ``REC_TAIL`` up to ``REC_HEAD - 1`` (modulo the
size) hold records that the host has not read. The writer issues line i only
while ``(i + 1) mod REC_SIZE`` differs from ``REC_TAIL``, so one line always
stays empty and a full ring holds ``REC_SIZE - 1`` lines. ``REC_HEAD`` advances
by one for each due OKAY response (section Stray responses), in line order. A
``REC_SIZE`` of zero stops the writer. Any size from 2 to 2^24 works; a power
of two is expected.

The ring must grow with the core clock. After a stall the writer sends its
backlog at one line every two ``clk`` cycles, while the host's read of
``REC_HEAD`` and write of ``REC_TAIL`` over the register ring take the same
time in ns at any core clock. ``REC_SIZE`` must therefore be at least the
size that serves the host at 1.0 GHz times the core clock in GHz, rounded up
to a power of two. A smaller ring makes the writer wait for space, and
staging fills as under a host stall. The testbench's host runs with 128 lines
at 1.0 GHz and needs 256 lines at 1.1 GHz, since 128 x 1.1 = 140.8
(Fagersta-HPT integration notes, section Host ring and the core clock).

The host writes ``REC_TAIL`` after it has read lines, with a value between its
old value and ``REC_HEAD``. Any other value corrupts the free-space count. A
new tail reaches the writer at most 50 ns after the ring write, so the writer
may wait on an old tail for that long, never longer.

The host may change ``REC_BASE_*`` and ``REC_SIZE`` only while
``HPT_CTRL.enable`` is 0 and ``REC_HEAD`` has stopped moving; otherwise lines
may go to the old or the new place.

Lines become visible only through ``REC_HEAD``. Between harvests a line is
written when its eight records are complete, so the last few records can wait
in the design. Each cycle the records of the four slices are packed in slice
order. A harvest fills the rest of the line that holds its last marker with
pads, and ends only when that line's response has returned. Records packed in
the same cycle after the marker share its line.

AXI4 write port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Value or use
   * - ``axi_awid[3:0]``
     - out
     - always 0
   * - ``axi_awaddr[63:0]``
     - out
     - ``REC_BASE + 64 * index``
   * - ``axi_awlen[7:0]``
     - out
     - always 1 (two beats)
   * - ``axi_awsize[2:0]``
     - out
     - always 5 (32 bytes)
   * - ``axi_awburst[1:0]``
     - out
     - always 1 (INCR)
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - address handshake
   * - ``axi_wdata[255:0]``
     - out
     - beat data
   * - ``axi_wstrb[31:0]``
     - out
     - always all ones
   * - ``axi_wlast``
     - out
     - second beat of each burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - data handshake
   * - ``axi_bid[3:0]``
     - in
     - a due response with an ID other than 0 is taken as an error
   * - ``axi_bresp[1:0]``
     - in
     - OKAY (0) of a due response advances ``REC_HEAD``; any other value is an
       error
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - response handshake; ``axi_bready`` is 1 whenever the core is out of
       reset

The port serves any slave that keeps the AXI4 rules, including one that
raises a ready only after the matching valid. The design sends the write data
of a burst with or after its address. The
writer has no limit on outstanding bursts other than the free lines of the
host ring, so any B latency is covered while the ring has room. At the full
rate of four records a cycle a line leaves every two cycles, and a response
latency of L cycles then needs L/2 free lines.

At the first due error response the writer stops issuing, keeps accepting
responses, and leaves ``REC_HEAD`` at the failed line. ``HPT_STATUS.axi_error``
is set. The failed line and every line issued after it are counted in
``REC_LOST_LINES`` as their responses return, whatever those responses are. A
running harvest ends with ``harvest_error``. After ``HPT_CTRL.error_clear``
the writer waits until every issued burst has its response, and then issues
again from ``REC_HEAD``. Responses that return during that wait never move
``REC_HEAD`` and never end a harvest that started after the error. Records
that wait in the design are kept, so only the lines counted in
``REC_LOST_LINES`` are lost.

Stray responses
~~~~~~~~~~~~~~~

Responses return in issue order under one ID, and a response is due only for
a burst whose WLAST handshake came in an earlier cycle. A B handshake in cycle
t is due when the WLAST handshakes before cycle t outnumber the due B
handshakes before cycle t. Every other B handshake is stray, which AXI4 does
not allow. That covers a response while no burst is outstanding, and one while
every issued burst still has W beats to send. The rule counts W beats only, so
a response between a burst's WLAST handshake and its AW handshake, which AXI4
also forbids, is taken as due. Bursts issued before a core reset are never due
after it.

A stray response is dropped, whatever its ``axi_bresp`` and ``axi_bid``:

* ``REC_HEAD`` does not move, and the responses still due are taken exactly
  as if the stray one had not come.
* axi_error is not set, and nothing counts in ``REC_LOST_LINES``.
* A running harvest does not end, and the response does not count towards its
  closing line.
* The writer goes on issuing, and a drain ends as before, once every due
  response is in.
* ``HPT_STATUS.stray_response`` is set.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A response in the first cycle after a core reset ends (the cycle that
       ends at the third ``clk`` edge after ``rst_n`` rises, the first with
       ``axi_bready`` 1)
     - Stray, because no burst has been issued since the reset.
       stray_response, which the reset cleared, is set again, and
       ``REC_HEAD`` keeps the bank's value.
   * - A response during a ring-reset drain
     - A due response counts in ``REC_LOST_LINES`` and leaves ``REC_HEAD`` as
       it is, as before. A stray one counts nowhere, and the writer takes the
       bank's ``REC_HEAD`` once every due response is in.
   * - A response during the drain after an error response
     - A stray one counts nowhere and is not waited for. After error_clear
       the writer issues again once every due response is in.
   * - A response during a harvest
     - A stray one ends the harvest neither with harvest_done nor with
       harvest_error. The harvest ends at the due response of the line with
       its last marker.

This holds from release 1.1, which makes the change as an ECO. In release
1.0.1 a stray OKAY moves ``REC_HEAD`` over a line that was never written, and
the writer, now a line behind the head, takes the ring for full and issues
nothing more. A stray error response there sets axi_error and wraps the
writer's count of outstanding bursts, so after error_clear the writer never
issues again. Only a core reset frees it there, and ``HPT_STATUS[8]`` always
reads 0 in that release.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - a request in this ``ring_clk`` cycle
   * - ``ring_in_write``
     - in
     - 1 for a write, 0 for a read
   * - ``ring_in_addr[15:0]``
     - in
     - register address
   * - ``ring_in_data[31:0]``
     - in
     - write data; for a read, passed on unchanged unless this stop answers
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr[15:0]``,
       ``ring_out_data[31:0]``
     - out
     - the same request, two ``ring_clk`` cycles later

Every request that enters on ``ring_in`` leaves on ``ring_out`` exactly two
cycles later, with its valid, write and address bits unchanged. The stop owns
addresses ``0x0100`` to ``0x013F``. A write to one of its registers takes
effect, and a read to one replaces the data with the register's value. Reads of
unused addresses in that range return 0, and writes to them do nothing.
Requests to other addresses pass unchanged, and so does the data of a write. Back-to-back requests are allowed
in every cycle. While the ring side is in reset, ``ring_out_valid`` is 0 and
requests are dropped.

Registers
---------

Addresses are register addresses on the ring. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - ``HPT_CTRL``
     - RW
     - 0
     - [0] enable; [1] harvest, [2] parity_inject, [3] error_clear: write 1 to
       act, read 0
   * - 0x101
     - ``HPT_STATUS``
     - RO
     - 0
     - [0] ready, [1] harvest_busy, [2] harvest_done, [3] harvest_refused,
       [4] harvest_error, [5] axi_error, [6] core_reset_seen, [7] bist_active,
       [8] stray_response
   * - 0x102
     - ``HPT_EPOCH``
     - RO
     - 0
     - [3:0] current epoch
   * - 0x103
     - ``REC_BASE_LO``
     - RW
     - 0
     - [31:6] base address bits 31 to 6
   * - 0x104
     - ``REC_BASE_HI``
     - RW
     - 0
     - [31:0] base address bits 63 to 32
   * - 0x105
     - ``REC_SIZE``
     - RW
     - 0
     - [24:0] ring size in lines; a written word of 2^24 or more reads and
       acts as 2^24
   * - 0x106
     - ``REC_HEAD``
     - RO
     - 0
     - [23:0] next line to be made visible
   * - 0x107
     - ``REC_TAIL``
     - RW
     - 0
     - [23:0] next line that the host will read
   * - 0x108 to 0x10B
     - ``LOST_COUNT0`` to ``LOST_COUNT3``
     - RO
     - 0
     - [15:0] writes dropped by slice n, saturating
   * - 0x10C to 0x10F
     - ``PARITY_COUNT0`` to ``PARITY_COUNT3``
     - RO
     - 0
     - [15:0] lookups in slice n that found an entry with bad parity,
       saturating
   * - 0x110
     - ``REC_LOST_LINES``
     - RO
     - 0
     - [23:0] lines lost after an AXI error or a ring reset, or discarded at
       BIST start, saturating
   * - 0x111
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] done, [16:1] fail of way RAM w of slice n at bit 1 + 4n + w,
       [17] and [18] fail of staging RAM 0 and 1, [19] running

Status bits:

* ready: tracking runs. It needs enable, both resets released, the copies of
  the bank reloaded on the clk side, every slice past its invalidation sweep,
  and BIST mode off.
* harvest_busy: a harvest runs. harvest_done, harvest_refused and
  harvest_error are sticky and clear when a harvest is accepted. A harvest ends
  with harvest_error at the first error response, when the line that would end
  it is lost, or when BIST mode starts.
* axi_error: set at a due error response while no drain runs, cleared by
  error_clear. A due response in a drain only counts in ``REC_LOST_LINES``.
* core_reset_seen: set when a core reset begins while the ring side is out of
  reset, cleared by error_clear. It tells the host that counts were lost. A
  core reset that begins before the ring side leaves reset, as at power-up,
  does not set it.
* bist_active: BIST mode is on.
* stray_response: set one cycle after the handshake of a stray response
  (section Stray responses), cleared by error_clear and by a core reset. A
  stray response in the cycle in which error_clear acts leaves it set. It is
  kept on the clk side like axi_error, so a ring reset alone clears only the
  bank's copy, which shows the bit again once it is renewed. The copy reads 1
  at most 100 ns after the stray handshake, and 0 at most 200 ns after the
  ring write of error_clear, unless another stray response came in between.

The counters, the epoch and ``REC_LOST_LINES`` are kept on the clk side and
clear with a core reset. The bank shows copies that are renewed about every
50 ns. ``REC_HEAD`` is kept in the bank and survives a core reset.

Harvest
-------

A write of 1 to ``HPT_CTRL.harvest`` while ready is 1 and no harvest runs
starts a harvest. Otherwise it is refused and harvest_refused is set. A write
of harvest 1 with enable 0 may start the harvest or be refused. So may a
write of harvest 1 with enable 1 that follows a write of enable 0 within four
ring cycles. Commands
written while the clk side is in reset, or before the bank has seen it leave
reset (section Clocks and resets), are dropped without effect. Commands of
different kinds that arrive
together act in the order error_clear, harvest, parity_inject. A harvest
increments the epoch (modulo 16) and makes every slice flush each entry of an
older epoch as a record. Writes from then on count in the new epoch. Each slice
sends its marker when its sweep has covered every set. When all four markers
of this harvest have been packed, the open line is filled with pads, and
harvest_done is set once that line's response has returned. Markers of an
earlier harvest are written to host memory like other records but never
complete a harvest.

A harvest started during full-rate traffic finishes under page streams and
random misses. Traffic that neither merges nor misses leaves the sweep no slot
and it then waits for idle cycles. The specification gives the sweep time
against snoop duty and refresh gaps.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Writes to one page in consecutive cycles
     - Merged into one operation of count two when the second arrives while
       the first is one stage ahead; otherwise the second sees the first's
       result. Both are counted once.
   * - Writes to one set in consecutive cycles, different pages
     - Each sees every earlier write of its set, through forwarding.
   * - A snoop and the sweep on one set
     - Each old-epoch entry is flushed once, by whichever reaches it first.
   * - A harvest requested while one runs
     - Refused, harvest_refused set, nothing else changes.
   * - ``REC_TAIL`` written while the writer waits on a full ring
     - The writer issues the next line within 50 ns.
   * - ``HPT_CTRL`` written with harvest and error_clear together
     - error_clear acts first. The harvest runs while the writer drains, and
       ends normally once its last line has been written after the restart.
   * - A read of ``REC_HEAD`` while it moves
     - Returns a value that the head held in the last 100 ns; never a torn
       value, never one ahead of the writer.
   * - Two writes to one register in successive ring cycles
     - Both take effect in order; the second is the value kept.
   * - A read of an RW register in the ring cycle after a write to it
     - Returns the written value.
   * - A B response in the cycle of the WLAST handshake of the only burst
       that has no response
     - The response is stray and is dropped. The burst's own response is due
       from the next cycle.

Resets
------

* ``rst_n`` alone: the slices, the record path and the writer are cleared, and
  the records in them are lost. The way RAMs are invalidated in 128 cycles.
  The bank keeps its registers, including ``REC_HEAD``, and sets
  core_reset_seen. When the reset ends, the clk side reloads every copy from
  the bank and the writer resumes at ``REC_HEAD``, so no line is exposed
  twice. A crossing in flight at the reset delivers either the old or the new
  value of ``REC_HEAD``, never a mix.
* ``ring_rst_n`` alone: the bank clears, so enable, base, size and tail are 0
  and tracking stops. The writer finishes its current burst, issues no more,
  and accepts the outstanding responses without moving ``REC_HEAD``. It takes
  the bank's ``REC_HEAD`` (0) only when no burst is outstanding. With an error
  pending, the writer restarts at the bank's ``REC_HEAD`` after error_clear.
  The lines whose responses come back after the reset are counted in
  ``REC_LOST_LINES``, and so are the few lines issued before the reset reaches
  the clk side. Lines answered before the reset that ``REC_HEAD`` had not yet
  shown stay in host memory past the last head that the host read, and are
  neither shown nor counted. The epoch and the counters are kept on the clk
  side and reappear in the bank. Entries in
  the way RAMs are kept; the next harvest moves to a new epoch and flushes
  them. A harvest that runs at the reset keeps running with its epoch, and
  ``HPT_STATUS`` shows it busy again once the copies are renewed. Its sweep
  goes on as the queues drain, and it ends with harvest_done when the line
  with its last marker has its OKAY after the ring has been programmed again.
* The first ring access after the ring side leaves reset (sampled at the
  third ``ring_clk`` edge after ``ring_rst_n`` rises) is served normally. The first
  snoop after ``rst_n`` rises is ignored, as is every snoop until tracking
  runs.

BIST
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bist_mode``
     - in
     - BIST mode; static while BIST runs
   * - ``bist_start``
     - in
     - a rising edge in BIST mode starts a run, with the pin high for at
       least two ``clk`` cycles and low for at least two before the next start
   * - ``bist_done``
     - out
     - the run has finished; cleared at start
   * - ``bist_fail``
     - out
     - some macro failed in the last run; valid with ``bist_done``

In BIST mode tracking stops, a running harvest ends with harvest_error, and
the writer finishes the bursts that it has issued. The counts held in the way
RAMs are lost, so the host harvests before it enters BIST mode. A rising edge
of ``bist_start`` in BIST mode is kept, and the run starts once the writer has
finished. A start that still waits when the fall of ``bist_mode`` reaches the
clk side starts no run and discards nothing. A run that begins in the last
cycle before then stops at once, with its discarded lines counted,
``BIST_STATUS`` and ``bist_done`` cleared and no result. The lines waiting in the staging RAMs, and an open line whose first half is
stored, are discarded at the start and counted in ``REC_LOST_LINES``. Behind a
full host ring the start discards every complete line, and the open line when
its first half is stored, which the traffic decides (63 or 64 lines, 255 or
256 in S256). Records in the victim queues and link buffers are kept. A run
tests the 16 way RAMs in
parallel and then the two staging RAMs with March C- and four data
backgrounds, in under 8,000 cycles. When ``bist_mode`` falls, the way RAMs are
invalidated before tracking resumes. ``BIST_STATUS`` and ``bist_done`` keep
the result of the last run until the next run starts or a core reset clears
them.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - shift enable
   * - ``scan_mode``
     - in
     - test mode: bypasses the reset synchronizers
   * - ``scan_in[19:0]``
     - in
     - chain inputs; chains 4n to 4n+3 are in slice n, 16 to 19 in the spine
   * - ``scan_out[19:0]``
     - out
     - chain outputs

Both are held at 0 in functional use.

Slice ports
-----------

``hpt_slice`` is hardened once and placed four times. Every input is
registered where it enters and every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronized core reset (used as a synchronous reset)
   * - ``snoop_valid``, ``snoop_addr[31:0]``
     - in
     - snoop from the spine's input register
   * - ``link_valid``, ``link_data[63:0]``
     - out
     - one record per cycle
   * - ``link_credit``
     - in
     - one pulse per free entry in the spine's receive buffer; six credits
       after reset
   * - ``ctl_enable``
     - in
     - tracking allowed
   * - ``ctl_epoch[3:0]``
     - in
     - current epoch
   * - ``ctl_harvest``
     - in
     - one-cycle pulse: start a sweep for ``ctl_epoch``
   * - ``ctl_parity_inject``
     - in
     - one-cycle pulse: invert the parity of the next entry written
   * - ``sts_ready``
     - out
     - invalidation done and ``ctl_enable`` set
   * - ``sts_lost[1:0]``
     - out
     - writes dropped in this cycle
   * - ``sts_parity``
     - out
     - a lookup found an entry with bad parity in this cycle
   * - ``bist_mode``
     - in
     - BIST mode
   * - ``bist_clear``
     - in
     - clear the fail flags
   * - ``bist_write``, ``bist_read``
     - in
     - March operation on every way RAM
   * - ``bist_addr[6:0]``
     - in
     - word address
   * - ``bist_pattern[1:0]``, ``bist_invert``
     - in
     - data background and polarity
   * - ``bist_fail[3:0]``
     - out
     - sticky fail flag of each way RAM
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan

The data background for word address a is, before inversion: 0, all zeros;
1, ``0xAAAA...`` at even addresses and ``0x5555...`` at odd ones; 2, all ones
at odd addresses and all zeros at even ones; 3, ``0xAAAA...``. The staging
RAMs use the same backgrounds on 256 bits.


Speed grade 8800
----------------

Speed grade 8800 runs ``clk`` at 1.1 GHz (0.909 ns). Its ports, registers and
behaviour are those of release 1.1, every latency that this note gives in
``clk`` cycles holds as given, and ``ring_clk`` stays at 250 MHz.

The register ring's crossings take ``ring_clk`` cycles on the ring side and
``clk`` cycles on the core side. Only the core side's part is shorter at
0.909 ns, so every bound below holds in ns as given, while the same time spans
about 10% more ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Crossing latency
     - Bound (ns, both grades)
     - ``clk`` cycles at 1.0 GHz
     - ``clk`` cycles at 1.1 GHz
   * - ``HPT_STATUS.ready`` behind the tracking state
     - about 50
     - about 50
     - about 55
   * - ``REC_TAIL`` write to the writer, and a full ring's next line after it
     - 50
     - 50
     - 55
   * - renewal of the bank's copies
     - about 50
     - about 50
     - about 55
   * - age of a ``REC_HEAD`` read
     - 100
     - 100
     - 110
   * - stray_response in the bank after the stray handshake
     - 100
     - 100
     - 110
   * - stray_response cleared in the bank after the error_clear write
     - 200
     - 200
     - 220

Section Clocks and resets gives the steps after ``rst_n`` rises at both
grades.


S256
----

S256 is ``hpt_top`` at 1.0 GHz with a staging buffer of 256 lines (255
complete lines and the open line) in place of 64, around the released slice.
Its ports, registers, timing and behaviour are those of release 1.1, and
every latency that this note gives in ``clk`` cycles holds as given. The
pins keep their edges, groups and order on a wider die. Only the figures
below differ, with ``VICTIM_DEPTH`` at 28, and the specification derives them
(Fagersta-HPT plan, section S256).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz top
     - S256
   * - host stall absorbed from an empty staging buffer, four slices at four
       records a cycle in all
     - 160 cycles
     - 544 cycles
   * - the same, four slices at two records a cycle in all (merged pairs)
     - 320 cycles
     - 1,088 cycles
   * - the same, one slice at one record a cycle
     - 538 cycles
     - 2,074 cycles
   * - records held in the design when writes start to drop
     - 640
     - 2,176
   * - lines discarded at BIST start, at most
     - 64 (508 records)
     - 256 (2,044 records)
   * - BIST run from the ``bist_start`` pin
     - under 8,000 cycles
     - under 16,000 cycles

A host stall is either W not accepted or no free line in the host ring. A
longer stall than these drops writes, which ``LOST_COUNT<n>`` counts as
before. The backlog drains only while the slices make fewer than four records
a cycle in all.

At BIST start ``REC_LOST_LINES`` moves by the number of lines discarded, up
to 256 at one start, and it saturates at 2^24 - 1 as before.
