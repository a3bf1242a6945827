Fagersta-HPT design review
==========================

The plan was reviewed against the requirements before any design work. Each
finding was shown with a concrete failing case worked through the plan, and
the budgets were recomputed. The Fagersta-HPT plan carries every fix below.
A second review of the same kind followed before the RTL, on resets, the
writer's restart and BIST entry, and gave cases A to F. Rows M1 and M2 are
counterexamples that the protocol models found while the RTL was written (plan,
section Protocol models). Row T1 is a case that the testbench work found after
RTL freeze. Rows 15 to 19 come from a review of the same kind before speed
grade 8800 (``clk`` at 0.909 ns in the outline and pins of the 1.0 GHz grade),
and rows G1 to G9 are the risks that the grade's plan names (plan, section
Speed grade 8800). Rows V1 to V4 are the faults at the slice boundary that
release 1.2.1 mends. Their first build is the grade's first routed build at
commit 4e89b18. The grade's whole sign-off runs, with the ordinary bars, are
those of the slice at commit 9e6d4ff and of the top at commit 6d6b7ef. The own
checks of the grade (``make GRADE=8800 grade_own_checks``) ran at commit
8904409 on those two layouts, their flat timing with the make rule's command
on the sign-off runs' netlists and extraction. The release 1.2 run is
``make signoff`` from a clean checkout of commit d6d74aa with the release
bars (run record Release 1.2 at d6d74aa); it rebuilt both layouts of the
grade byte for byte and repeated these figures.

Rows 20 to 23 come from a review of the same kind before derivative S256, a
top with a staging buffer of 256 lines around the released slice (plan,
section S256). Its minor notes follow the table.

Rows W1 and W2 are the faults at the ports of ``hpt_top`` that releases
1.3.1 and 1.3.2 mend in the 1.0 GHz top with the stray-response ECO, in speed
grade 8800 and in S256. The slice is not involved.

Bench runs are named by their test (``+test=`` of the testbench). Layout runs
are named by their make target (slice_place, slice_cts, slice_route,
top_place, top_route), and sign-off runs by level. A check that no run makes
yet is listed as open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With a new page on every snoop a slice makes one record a cycle, but four
       credits over a registered loop of four to six cycles carry at most 0.8 a
       cycle. The queue fills in about 120 cycles and one write in five is
       dropped while the host takes every beat.
     - serious
     - Six credits and a six-entry receive FIFO, the loop plus two, with the
       loop counted as built.
     - workload: a new page on every snoop of all four channels for at least
       5,000 cycles with AXI always ready, every ``LOST_COUNT`` at zero and
       four lines tracked a cycle.
   * - 2
     - With a snoop in every cycle the sweep never gets a slot, so no marker is
       sent and harvest_done never comes.
     - serious
     - Pair merge of same-page snoops, a swept-set map that any operation can
       mark, and misses that prefer an old-epoch victim. The sweep time is
       stated against snoop duty and refresh gaps.
     - harvest_streams: page streams and random misses at full rate finish
       within the plan's times with each old count delivered once.
       harvest_hot: the alternating two-page case waits, then finishes in the
       refresh gaps.
   * - 3
     - At a line every two cycles and 64 cycles of B latency, 16 outstanding
       bursts carry a quarter line a cycle. Staging fills in 256 cycles and
       writes are dropped although the host refuses no beat.
     - serious
     - Staging lines are freed at their last beat, and outstanding bursts are
       bounded only by the host ring's free lines (case B).
     - blatency: 64 cycles of B latency under new-page traffic on every
       channel, with no lost write.
   * - 4
     - Four records a cycle are exactly one W beat a cycle, so a backlog from a
       host stall never drains while that rate lasts and a second stall adds
       to it.
     - serious
     - None inside the fixed AXI width. The plan derives the stall that each
       ``VICTIM_DEPTH`` absorbs and the drain time, and every dropped write is
       counted.
     - stall: two host stalls at the worst-case rate, logging staging
       occupancy and ``LOST_COUNT``, with writes reconciled against records
       plus counted losses.
   * - 5
     - A core reset between a burst's first beat and WLAST, with bursts
       outstanding, left the slave waiting for a beat. Old responses were then
       taken for new lines, and the head passed lines whose data never
       arrived.
     - serious
     - ``rst_n`` is also ARESETn of the AXI port, the writer resumes at the
       ``REC_HEAD`` kept in the register bank, and core_reset_seen reports the
       loss.
     - core_reset: that reset between the beats of a burst with 16 bursts
       outstanding, under the bench's AXI checks, with every AW inside the
       ring, no line exposed twice, the first snoop after the release ignored
       and the first ring access served.
   * - 6
     - With toggle crossings a core reset reloaded only the registers written
       an odd number of times, so lines went to a stale base or tracking stayed
       off, and a held harvest bit started a harvest. A ring reset after an
       even number of writes gave no edge at all.
     - serious
     - Each reset also clears the other side's crossing state, the clk side
       reloads every copy by request and acknowledge, and commands cross as
       one pulse per ring write.
     - core_reset and ring_reset: each reset alone in mid-traffic, after odd
       and after even numbers of writes to each register.
   * - 7
     - SLVERR on line 10 with lines 11 to 25 OKAY either exposed line 10's
       stale records or hid 120 good ones, and a running harvest waited for
       ever.
     - serious
     - The writer stops at the first error with ``REC_HEAD`` at the failed
       line, that line and every later one are counted in
       ``REC_LOST_LINES``, the harvest ends with harvest_error, and
       error_clear restarts the writer (case C).
     - axi_error: SLVERR on the first of 16 outstanding bursts during a
       harvest.
   * - 8
     - After March C- every word holds the last background, so tracking starts
       with phantom valid entries or 2,048 false parity events.
     - serious
     - An invalidation sweep when ``bist_mode`` falls.
     - bist: two runs, exit, then 100 pages and a harvest give exactly 100
       page records and no parity event.
   * - 9
     - The head moves every 2 ns at full rate while a held copy takes 8 to
       12 ns to be captured, so a read as the head went from 0x1F to 0x20
       could return 0x3F.
     - serious
     - Request and acknowledge, with the data held until the acknowledge
       returns.
     - Every bench run: the host model fails a ``REC_HEAD`` read that exposes
       a line without its OKAY, and every register read is held against the
       value that the last writes predict. In every run the assertion
       held_stable of the handshake crossing checks that each capture of both
       crossings takes the bundle held when the request reached the
       destination, and cdc_assert_bad shows it firing when the source alone
       is cleared for one cycle. The sign-off crossing check.
   * - 10
     - The RAMs alone draw about 3 W/mm2. Held to 2.0%, the top needed 2.6 to
       5.4% at a 50 um bump pitch, and one 31 um reserved M6 band over a RAM
       column left that RAM 2.0% of drop inside the slice.
     - serious
     - Shares of 0.75% in the slice and 2.25% at the top, reserved bands of at
       most 10 um between M6 straps, and a bump pitch derived in the plan
       (36 um on each rail).
     - Slice sign-off with the bands blocked, and top sign-off with the bump
       sources that top_route prints on M9.
   * - 11
     - The spine's clk-domain flops, about 3,370, put 1,125 on each of three
       chains, over the limit of 1,100.
     - serious
     - Chain 19 continues from the ring_clk flops into clk flops through a
       lockup latch, and each level holds at most 4,200 flops.
     - Chain lengths from the stitch in slice_place and top_place (plan,
       section Scan), and the shift simulation of all 20 chains on the routed
       netlists (scan_shift: 770 flops a slice chain, 1,048 at most in the
       spine).
   * - 12
     - In RVT the S4 loop is about 720 ps, and an early RAM clock or a row of
       hold buffers at the RAM inputs costs up to 150 ps more.
     - minor
     - Parity checked before the S3 collar register, the four increments in
       parallel with the compare, RAM clocks on the register tree, and LVT and
       SLVT on the loop.
     - slice_cts (setup at SS to the RAM write pins, hold at FF),
       slice_route, and the slice's sign-off timing.
   * - 13
     - In a 50 um spine only 12.75 um remain beside the staging RAMs after
       their halos, too little for two receivers and the line register.
     - minor
     - A 60 um spine with the north receivers above the stack.
     - top_place. The spine came out wider than 60 um, set by its cell area
       (plan, section Floorplan).
   * - 14
     - A sweep that cleared only the valid bit left the parity stale, so the
       entry failed its check, or came back with good parity after one more
       flipped bit and was counted twice.
     - minor
     - Every RAM write writes the whole entry with its parity.
     - harvest_streams: a full cache harvested with no injected error leaves
       ``PARITY_COUNT`` at zero. parity: injected errors are counted once per
       lookup, on the next written entry and on a swept entry.
   * - A
     - A reset of one side in mid-transfer cleared the held bundle while the
       other side captured it, so base and size arrived as a mix of old bits
       and zeros. A foreign reset that cleared handshake flops asynchronously
       could release them out of step with their clock.
     - serious
     - Held crossing data has no reset, and each side's handshake state is
       cleared by the other domain's reset synchronized on assertion and
       release.
     - core_reset and ring_reset: each reset alone in mid-traffic, with every
       register read checked. The sign-off crossing check.
   * - B
     - A fixed limit of 32 bursts covers 64 cycles of B latency only. At 100
       cycles the writer carries 0.32 lines a cycle against 0.5 made, and
       staging fills in about 360 cycles while the host ring has room.
     - serious
     - No limit on outstanding bursts other than ring space, so the latency
       covered at full rate is twice the free lines.
     - blatency: 64 and 200 cycles of B latency with enough free lines and
       no lost write.
   * - C
     - error_clear with 15 bursts still outstanding restarted the writer at the
       failed line, and their late OKAY responses then moved ``REC_HEAD`` over
       new lines whose data had not arrived. A ring reset did the same.
     - serious
     - After error_clear or a ring reset the writer issues again only when no
       burst is outstanding, and late responses never move ``REC_HEAD``.
     - axi_error: error_clear written while responses are held. ring_reset:
       a ring reset with every burst in flight answering after it.
   * - D
     - With the epoch in the bank, a ring reset during the harvest of epoch 6
       set it to 0. The slices took the entries counted since the harvest for
       old ones, their markers carried epoch 0, and the harvest never
       completed.
     - serious
     - The epoch is kept on the clk side through a ring reset and cleared only
       by a core reset. The bank shows a copy.
     - ring_reset: ``HPT_EPOCH`` keeps its value through a ring reset in
       mid-traffic, and the next harvest completes. A third ring reset falls
       inside the harvest of a full cache, with the sweep under way, every
       victim queue full and 50 bursts outstanding. The harvest keeps its
       epoch and ends with harvest_done after the ring is programmed again,
       with one marker per slice in host memory and every write delivered or
       in a line counted in ``REC_LOST_LINES``.
   * - E
     - A harvest ended with harvest_error while one slice was still sweeping.
       After error_clear the next harvest started, and that slice's marker for
       the earlier harvest completed the new one before its new sweep had run.
     - serious
     - Markers carry the harvest's epoch and only matching markers count. A new
       ``ctl_harvest`` restarts a running sweep.
     - axi_error: an error during a harvest, then error_clear and a new harvest
       at once, with harvest_done only after every old-epoch record of the new
       sweep.
   * - F
     - BIST started while a burst's second beat was still to be read from
       staging RAM 1. March C- overwrote it, the host received a beat of test
       pattern as records, and after BIST the staging pointers still offered
       lines of pattern data.
     - serious
     - In BIST mode the writer finishes its issued bursts before the run
       starts, and the staging content is discarded at the start and counted
       in ``REC_LOST_LINES``.
     - bist_traffic: BIST mode entered in mid-traffic with bursts in flight,
       every issued burst completing with its own data, ``REC_LOST_LINES``
       equal to the lines that waited, and no pattern in host memory.
   * - M1
     - Record path model: a line left by a failed harvest ended a later
       harvest when the closing line was tagged with a bit. An epoch tag would
       alias after 16 failed harvests.
     - serious
     - The closing line is found by a count of the responses due ahead of it.
     - model: ``record_path``. axi_error and harvest_streams.
   * - M2
     - Slice pipeline model: the marker went out while a sweep operation was in
       S3, and a harvest pulse in the next cycle let that operation reach S4
       under the new epoch and find the queue full.
     - serious
     - The marker waits while a sweep operation is in S2 to S4, and a sweep
       operation enters only while the free queue slots exceed the operations
       in S2 to S4.
     - model: ``slice_pipeline``. No bench run covers it.
   * - T1
     - The host sends a B response while no burst is outstanding, which AXI
       forbids. An OKAY moved ``REC_HEAD`` over a line that had not been
       written, and the writer, now a line behind the head, took the ring for
       full and issued nothing more. An error response set axi_error, and
       after error_clear the writer never issued again, because its count of
       outstanding bursts had wrapped. Only a core reset frees the writer.
     - minor
     - Fixed in release 1.1 by an ECO on the routed top of release 1.0.1
       (patch ``eco/stray_response.rtl.patch``). A response is due only for a
       burst whose WLAST handshake came in an earlier cycle. In the cycle of
       each B handshake the writer takes the outstanding bursts, adds the
       address issued in the last cycle, takes off the response accepted in
       the last cycle and the issued lines whose last beat is still in staging
       (``issue_line`` less ``free_line``), and drops the registered response
       when none is due. A stray response moves neither ``REC_HEAD`` nor the
       outstanding count, sets neither axi_error nor ``REC_LOST_LINES``, does
       not end a harvest, and sets the sticky ``HPT_STATUS[8]``
       stray_response, which error_clear and a core reset clear. Four flops
       are added, for 4,198 in the spine. Release 1.0.1 keeps the behaviour
       above.
     - ``test=axi_error,stray`` (the axi_error run with ``+stray``, in the
       patched bench of the ECO's sign-off): stray OKAY,
       SLVERR, DECERR and wrong-ID responses while idle, between bursts, with
       last beats held back, in the cycle of a WLAST handshake, in an error
       drain and a ring-reset drain, during a harvest, with the ring full and
       in the first cycle after a core reset. The run fails on the RTL of
       release 1.0.1.
   * - 15
     - Under the release bars nothing may be open, so one pending item of the
       grade gives SIGNOFF FAIL for its configuration, the top's check of its
       levels fails with it, and a listed miss stops the whole release run.
     - serious
     - ``make signoff`` runs the grade with the release bars only while
       ``signoff/pending`` holds none of its items, and otherwise with the
       ordinary bars (SIGNOFF OPEN). It reports every configuration's verdict
       and goes on past each one.
     - Whole sign-off runs with the ordinary bars: ``hpt_slice_8800`` SIGNOFF
       PASS (commit 9e6d4ff), ``hpt_top_8800`` SIGNOFF PASS (commit 6d6b7ef),
       with nothing pending. The release 1.2 run at d6d74aa, with
       ``signoff/pending`` empty, ran both of the grade's configurations with
       the release bars and reported all five verdicts: SIGNOFF PASS for each
       (hpt_slice_8800 30 checks, hpt_top_8800 31). The case of a listed miss
       did not arise. ``make -n signoff SIGNOFF_ARGS=--release`` in a clone of
       d6d74aa with a row ``hpt_top_8800:`` added to ``signoff/pending``
       lists both of the grade's runs without ``--release`` and the 1.0 GHz
       runs with it; such a run was not made whole.
   * - 16
     - Resynthesis at 0.909 ns, upsizing and hold buffers must fit in the
       frozen slice outline, where the floorplan step stops once utilization
       leaves 53% by more than a point, so setup bought with area overflows
       the outline.
     - serious
     - Setup is bought with Vt first, because the kit's Vt flavours share
       footprints, and then with sizing and buffering within the area left.
       Every run of the grade reports utilization per level, and an overflow
       is listed as a miss.
     - Utilization per level in each run record of the grade in ``runs/``.
       First build, floorplan step: slice 53.06%, spine 50.08%. Sign-off of the
       slice at 9e6d4ff: 53.59%. Layout targets of the own checks at 8904409:
       slice 53.59%, spine 52.23% of the core between the slice columns (51%
       planned).
   * - 17
     - A scan path in func and bist runs from a top pin through the top's wire
       and a slice's hop, and with the pins and slice places frozen the
       1.0 GHz grade's 0.5 ns at the pins leaves it little or no slack at
       0.909 ns.
     - serious
     - The plan derives each path from a top pin through a slice as the chip's
       budget, the top's wire and the slice's hop against 879 ps. The grade
       gives every test pin 0.40 ns outside in every mode, which the chip meets
       with its test registers within about 60 um of the south edge. Since
       commit 91e4902 the slice's scan pins get 0.65 ns outside in func and
       bist, the test pin's 400 ps and up to 221 ps of top wire, so the slice's
       own sign-off covers its part.
     - Flat setup through the slices' scan ports in func and bist at SS (``make
       GRADE=8800 grade_own_checks``, flat timing lines). First build: +151.9
       ps (``scan_in[11]``) and +157.6 ps (``scan_out[11]``). The own checks at
       8904409, func and bist alike: +143.8 ps (``scan_in[3]`` into
       ``u_slice0``) and +108.8 ps (``u_slice0`` to ``scan_out[3]``).
   * - 18
     - The slice's least input delay was derived from a top register and one
       buffer at FF, and SLVT on the cells that drive slice inputs in the
       grade's own top could bring the real least below it while the slice's
       hold margin is a few picoseconds.
     - serious
     - The least input delay is measured on the grade's own launch cells at FF
       (plan, section Speed grade 8800). On the first build the least
       register-launched input is 51.65 ps at ``u_slice3/snoop_valid`` from an
       RVT ``SDFHx1``, and the top clocks the launch register of
       ``u_slice0/snoop_valid`` 31.5 ps ahead of that slice's mean, so commit
       91e4902 sets the least input delay to 0.02 ns. The ``scan_in`` ports,
       driven from the chip's pins at a least delay of 0, reach the slices
       24.77 ps later, while the slices' means trail the top's by up to 25.7
       ps, so they get -10 ps. SLVT on the launch cells with the same clock
       lead would not be covered, and flat hold guards that case. Ideas on
       clock latency are judged after the clock tree at SS and FF, not at
       placement.
     - Flat hold at FF into every slice input in func, bist and shift (``make
       GRADE=8800 grade_own_checks``, flat timing lines). First build, func and
       shift: +9.9 ps at ``u_slice1/scan_in[1]``, +33.6 ps at
       ``u_slice0/snoop_valid``. The own checks at 8904409, func, bist and
       shift alike: +20.96 ps at ``u_slice3`` (from ``scan_in[14]``), +41.94 ps
       at ``u_slice1`` (``scan_in[4]``), +42.74 ps at ``u_slice0`` and +57.20
       ps at ``u_slice2`` (both ``snoop_addr`` from P0). The slice's own
       sign-off at 9e6d4ff holds its inputs with +2.0 ps at SS and +7.4 ps at
       FF. Least input delay into every slice input at FF against the slice's
       own (flat timing line ``least_input``, added at 23a9df6 and run on the
       release 1.2 build of d6d74aa): data inputs arrive at least 47.48 ps
       after the slice's mean clock arrival (``u_slice0/ctl_harvest``), 27.48
       ps over the 20 ps, and ``scan_in`` at least 7.24 ps after it
       (``u_slice3/scan_in[2]``), 17.24 ps over the -10 ps, in func, bist and
       shift alike.
   * - 19
     - Sign-off's crossing check is structural and passes alike at 1.0 and
       0.909 ns, while the 1.0 GHz constraints bound each ring crossing path
       by 1.0 ns, more than one clk period of the grade.
     - minor
     - The grade's constraints bound every path between ``clk`` and
       ``ring_clk``, and those from ``rst_n`` and ``bist_start``, by 909 ps,
       timed in func and bist. The bench's ring runs stay, and the interface
       restates the crossing latencies at 0.909 ns.
     - The max-delay paths' slack in sign-off's timing report of
       ``hpt_top_8800`` (row G5).
   * - G1
     - The S4 loop (read data, forward, compare, select and write back at the
       way RAM) must close in one cycle of 879 ps in func and in bist, where
       the BIST collars sit on the same RAM pins.
     - serious
     - The loop keeps its one cycle, built in LVT with SLVT where needed and
       with the RAM clocks on the register tree. The first build's slice
       routes at +42.4 ps in the router's own timing.
     - Sign-off of ``hpt_slice_8800`` at 9e6d4ff, setup at SS: +35.9 ps in func
       and in bist, both on the loop itself (``g_way[0].u_way.read_data[22]``
       to way RAM 0's ``wdata_in[0]``). Flat in the own checks at 8904409:
       +35.88 ps on the same path in ``u_slice0``.
   * - G2
     - In the cycle of each B handshake the writer adds and subtracts on its
       24-bit outstanding count, and it loads the closing line's 24-bit count
       of the responses due ahead of it, so at 0.909 ns either carry chain
       may not settle in one cycle.
     - minor
     - Above the seventh bit the outstanding count needs only a zero test,
       because staging holds at most 64 issued lines (plan, section AXI
       writer). Both counts are resynthesized and timed at 0.909 ns. First
       build, top timed with the slice's view at SS: +261.7 ps into
       ``u_axi_writer.outstanding`` and +159.5 ps into
       ``u_axi_writer.target_ahead``.
     - Sign-off of ``hpt_top_8800`` at 6d6b7ef gives no figure for the count
       alone. Its worst setup at SS, +113.0 ps in func and bist, is on
       ``axi_wready`` into the staging RAMs' read register, so the count has at
       least that. Flat in the own checks at 8904409: +193.46 ps into
       ``u_axi_writer.outstanding[23]`` at SS, func and bist. The load of
       ``target_ahead`` was not probed on this build. The bench runs blatency
       and ``axi_error,stray`` at 0.909 ns (run record Testbench at other core
       clock periods).
   * - G3
     - Resynthesis at 0.909 ns puts more LVT and SLVT cells and new buffers on
       short paths, so hold at FF can fail in func, bist or shift, at the
       slice, at the top or only flat.
     - serious
     - Hold is repaired at FF in every mode at both levels with the 8 ps
       uncertainty and 10 ps of margin. The shift mode's ring-to-core
       exceptions of the 1.0 GHz top stay.
     - Sign-off's timing of ``hpt_slice_8800`` and ``hpt_top_8800``, hold at FF
       in func, bist and shift: slice +7.4 ps (9e6d4ff), top +9.5 ps (6d6b7ef),
       and at SS +2.0 and +28.6 ps. Flat hold in the own checks at 8904409,
       every mode: +9.62 ps at FF, +28.34 ps at SS.
   * - G4
     - RAM power scales to 6.6 and 9.9 mW at 1.1 GHz, so every static drop on
       the frozen grid grows by 10%, and the plan's estimate at the 36 um bump
       pitch reaches 2.4% with the logic, over the top's share of 2.25%.
     - serious
     - The shares stay at 0.75% and 2.25%. Release 1.1.1's sign-off figures
       scaled by 1.1 give 0.56% and 1.93% (plan, section Speed grade 8800),
       so the frozen grid and bump pitch are kept and the layout checks
       decide.
     - IR drop in the whole sign-off runs: slice 0.558% on VDD and 0.456% on
       VSS (9e6d4ff, share 0.75%), top 1.797% on VDD and 1.925% on VSS
       (6d6b7ef, share 2.25%).
   * - G5
     - A ring crossing path that takes longer than 909 ps breaks no
       structural check and passes the 1.0 GHz bound.
     - minor
     - The 909 ps bound of row 19, with its slack read in func and bist.
       First build, top timed with the slice's view at SS: +549.8 ps from
       ``clk`` to ``ring_clk`` (212 endpoints), +521.2 ps from ``ring_clk``
       to ``clk`` (149), +200.5 ps from ``scan_in[19]`` into the ring_clk
       chain.
     - Flat in the own checks at 8904409, func and bist at SS: +574.39 ps from
       ``clk`` to ``ring_clk`` registers, +163.42 ps from ``scan_in[19]`` into
       the ring_clk chain and +512.34 ps from ``ring_clk`` to ``clk``. Sign-off
       of ``hpt_top_8800`` at 6d6b7ef gives no separate figure for the
       max-delay paths, and its worst setup in func and bist (+113.0 ps) takes
       them in.
   * - G6
     - The host frees lines over the 250 MHz ring, so at 0.909 ns the writer
       sends about 10% more lines while a ``REC_TAIL`` write crosses (up to
       50 ns, 55 cycles), and a host ring sized for 1.0 GHz stops the writer
       after a stall and drops writes.
     - minor
     - The host ring is sized as one over the core period. The testbench's
       stall run takes the smallest power of two of at least 128 lines times
       1.0 ns over the period (256 lines at 0.909 ns), and the integration
       notes ask the chip's host to size ``REC_SIZE`` the same way.
     - stall at 0.909 ns (run record Testbench at other core clock periods).
       The bench of ``hpt_top_8800``'s sign-off at 0.909 ns (6d6b7ef): all
       twelve runs pass, stall among them.
   * - G7
     - The paths from top pins through a slice of row 17, at SS for setup in
       func and bist and at FF for hold in every mode.
     - serious
     - As row 17, with the test pins' least delay of 0 also checked for hold
       into the slices (row 18).
     - Flat timing in the own checks at 8904409: setup at SS in func and bist
       +143.8 ps into the slices' ``scan_in`` and +108.8 ps from their
       ``scan_out``. Hold at FF: +20.96 ps into ``scan_in`` (``u_slice3``) in
       every mode, and +97.14 ps from ``scan_out`` in func and bist, where
       alone the scan pins are probed.
   * - G8
     - The area headroom of row 16 on every run, not only on the first.
     - serious
     - As row 16.
     - Utilization per level and run in ``runs/``. Whole sign-off run of the
       slice at 9e6d4ff: 53.59%. Spine 52.23% in the own checks at 8904409.
   * - G9
     - Hold into every slice input flat, including the ``scan_in`` ports that
       the chip drives through the top (row 18).
     - serious
     - As row 18. Since commit 91e4902 the slice's 0.02 ns covers the first
       build's least launch with its clock lead, and the ``scan_in`` ports' -10
       ps covers the top's input buffer and wire with the slices' later clock.
     - Flat hold at FF into every slice input in func, bist and shift, in the
       own checks at 8904409: worst +20.96 ps (``u_slice3/scan_in``), and
       +41.94 ps at the next slice. 58 of each slice's 62 inputs carry a path,
       the rest being the clock and constants. Against the derived least input
       delays themselves (row 18): 17.24 ps to spare at worst, at
       ``u_slice3/scan_in[2]``. The same measurement on the 1.0 GHz layouts
       found two ``scan_in`` pins under that grade's 50 ps
       (``u_slice3/scan_in[3]`` at 31.23 ps, ``u_slice1/scan_in[3]`` at
       49.75 ps). Closed in release 1.2.1 by row V2.
   * - V1
     - The slice's timing views, by which the top is signed off and the chip
       is timed, stand far from flat timing: with the SS view in the top the
       slice's outputs read up to 126 ps early for setup and its inputs up to
       60 ps easy for hold (release 1.2's layouts). The view generator ran
       the extraction but never read it, so the timer saw no wires, and it
       kept a case analysis on ``bist_mode``, which the top drives from a
       register.
     - serious
     - The views read the SPEF of sign-off's extraction, the slice's leaves
       ``bist_mode`` free, the tops' views are written flat, and the views'
       timer times a gate's tied inputs one at a time as sign-off's does
       (integration notes, section Timing views against the layout).
     - ``make views``, view check of both grades, within 4.0 ps derived from
       the views' tables and the lumped pins; bad case with two arcs moved
       by 10 ps. Release 1.2.1's run, run record Release 1.2.1.
   * - V2
     - The tops do not give every slice pin the budgets that the slice is
       signed off with: at 1.0 GHz ``scan_in`` changed 31.23 ps after the
       slice's mean against 50 ps and arrived 707 ps after it against
       550 ps, ``scan_out`` was needed 116 ps before its budget, in shift the
       bypassed reset came 1.2 ns late, and later the top needed an output
       held 0.37 ps beyond what a least output of zero promises. The first
       clean run of the release rebuilt the top, which then delivered
       ``ctl_parity_inject`` 609.6 ps after the slice's mean and needed
       ``link_valid`` 577.9 ps before the next edge, against 550 ps.
     - serious
     - Budgets derived again at the slice (plan, section Budgets that both
       sides meet): ``scan_in`` least -10 ps and 0.75 ns outside, ``scan_out``
       0.70 ns, 4 ns for every port in shift, least output -20 ps, at both
       grades where they apply; at 1.0 GHz the data ports 0.68 ns outside
       each way, since the top's layout does not see the budgets.
     - Flat timing against every slice pin's four budgets at SS and FF in
       every mode, an own check of both grades and the ECO, with bad cases
       that fail all four at every slice. Release 1.2.1's run.
   * - V3
     - The grade slice's input hold rests on which register a session takes
       as the budgets' reference: sign-off read +1.97 ps at SS and a plain
       session -1.15 ps, because 479 registers lie within 0.5 ps of the mean
       with early arrivals 4.5 ps apart.
     - moderate
     - Input hold repaired on the routed slice, one corner a stage as
       sign-off times it, against the earliest of those registers with their
       spread and 1 ps (plan, section Hold at the slice inputs on the routed
       slice). Hand-off constraints resolved on sign-off's own database.
     - Grade slice sign-off in release 1.2.1's run: hold at SS and FF; the
       hand-off constraint check of ``make views``, each file timed alone
       within 0.5 ps of sign-off's slacks.
   * - V4
     - The 1.0 GHz top's input hold rests on its reference register as
       well: on release 1.2.1's first record build sign-off read +1.93 ps
       at ``snoop3_addr[21]`` at FF and flat timing -8.97 ps, whose session
       counts the top's budgets from a register inside a slice, 10.9 ps
       earlier.
     - serious
     - The same input hold stages on the routed 1.0 GHz top, on its clk
       inputs, with the spread near the mean and 16 ps more, and a third in
       shift at FF for ``bist_start`` and the reset (plan, section Hold at the
       slice inputs on the routed slice). The grade's top, which read
       -2.29 ps flat at ``snoop1_addr[30]``, takes the two func stages.
     - Flat timing at FF in every mode (own check) and the top's sign-off,
       in release 1.2.1's run.
   * - W1
     - After a host stall, a packer write takes its RAM and the writer's read
       of that RAM waits a cycle, and no read can start ahead of W. Once the
       packer's writes follow W's pace (staging full after a stall, or a
       steady rate under a beat a cycle), every read meets a write and W runs
       at the packer's rate: two beats in three cycles after a 132-cycle stall
       at four records a cycle, with 960 writes dropped, and a backlog that
       never drains at two or three records a cycle. With reads allowed one
       beat ahead of W, a read that reaches a full collar register in a
       stall is dropped and read again, and W leaves up to two ready cycles
       empty after each stall: 53 two-cycle stalls every 32 cycles at four
       records a cycle leave 104 and drop 252 writes.
     - serious
     - Reads go in line order, and both RAMs can start one in the same
       cycle. A beat waits in its RAM's output until its collar register
       takes it, and a read starts only if the output that it overwrites is
       free by then whatever W does, so a W stall loses no beat and nothing
       is read twice (plan, section Staging buffer).
       ``eco/w_beats.rtl.patch`` and ``eco/w_stall.rtl.patch``; the spine
       counts 4,193 flops, five fewer than before the second patch.
     - The stall run with ``+w_after_stall`` in the ECO's, the grade's and
       S256's benches: a beat in every ready cycle while an issued line
       waits, from the end of each stall, after stalls of 100 to 134 cycles
       (484 to 518 in S256) and after 53 two-cycle stalls every 32 cycles
       at four records a cycle (181 in S256), no write dropped, and the
       backlog drained within the plan's B / (4 - R) and 16 cycles at four,
       two and three records a cycle. Sign-off's faults ``w_beats_unmended``
       and ``w_stall_unmended`` leave the patches out and the run fails.
   * - W2
     - ``HPT_CTRL`` = 0x3 and then 0x0 one to five ring cycles apart reach
       the clk side in one transfer. The copies take enable 0 at the update,
       but the harvest pulses one cycle later and meets tracking already off,
       so it is refused (20 of 92 pairs in the bench's sweep).
     - serious
     - Every command that a transfer carries pulses in the cycle of the
       update, while tracking still follows the copies from before the
       transfer (plan, section Register ring stop and crossings).
       ``eco/transfer_harvest.rtl.patch``, no flop added. The shift
       constraints drop the hold check from ``ring_clk`` into the pulse
       registers, as for the copies and counts.
     - The harvest_hot run with ``+harvest_then_disable``: every pair at gaps
       of 1 to 12 ring cycles, with and without requests for other stops
       between, at four phases, starts its harvest and then stops tracking.
       Sign-off's fault ``transfer_harvest_unmended`` leaves the patch out
       and the run fails.
   * - W3
     - A BIST start waits for the writer, whose last beat goes at the first
       edge that samples ``bist_mode`` low. The start still fires in the
       next cycle, with the stop gone, and its flush meets a packer that
       takes records again: a line goes to the host with a stale beat, and
       records from the link buffers are lost uncounted (all six trials of
       the bench's step 0).
     - serious
     - A run begins only in a cycle in BIST mode, and the writer issues no
       address in a flush cycle (plan, section BIST mode).
       ``eco/wait_start.rtl.patch``, no flop added.
     - The bist_traffic run: ``bist_mode`` falls at steps -3 to +3 around the
       last beat of the issued lines, six trials a step, and every record at
       the host matches a model of the evictions apart from whole lines that
       ``REC_LOST_LINES`` counts. Sign-off's fault ``wait_start_unmended``
       leaves the patch out and the run fails.
   * - 20
     - The host ring is full with every issued line sent, and staging holds
       255 complete lines and beat 0 of the open line. BIST starts, and the
       flush discards 256 lines. A count as wide as the line index (8 bits)
       wraps to 0, so ``REC_LOST_LINES`` gains nothing while 2,044 records
       are thrown away, and their writes are counted nowhere.
     - serious
     - The flush count is 9 bits through the writer and the adder into
       ``REC_LOST_LINES`` (plan, section S256).
     - S256's bench run bist_traffic enters BIST behind a full host ring
       with staging full and checks that ``REC_LOST_LINES`` moves by exactly
       256 and that the writes missing from the records are those of the
       discarded lines. With an 8-bit flush count in a copy of S256's RTL the
       case fails: ``REC_LOST_LINES`` moves by 0 and 2,044 writes are
       unaccounted.
   * - 21
     - The released bench's stall runs are sized to the base design. In S256
       the first write under merged pairs is dropped after about 1,088
       cycles, so the check that an 800-cycle stall drops fails. A 130-cycle
       and a 400-cycle stall make 2,120 records, under the 2,176 that S256
       holds, so the check that drops are counted fails too. The released
       bench prints no stall figure, so S256's stall goal would fail for want
       of one.
     - serious
     - A bench patch for S256, applied by make, sizes these stalls from the
       staging depth and adds the stall measurement, and every other check of
       the bench stands as written (plan, section S256).
     - S256's bench with the patch. The locked sizing failed on S256 at the
       800-cycle stall under merged pairs, the BIST limit of 8,000 cycles and
       the drops that the axi_error run needs before its core reset, while
       the 130 and 400-cycle stalls still dropped 588 writes. The run
       blatency measures the stall before the first drop, 545 cycles (544
       derived), against the goal of at least 512. Sign-off's fault
       ``s256_base_depth`` runs the same bench on the base design's sources,
       161 cycles (160 derived), and must fail the goal.
   * - 22
     - The base floorplan step stops unless the spine's cells with 10% growth
       and its RAMs take at most 50% of the spine. With 5,586 um2 of RAM that
       asks for a spine of about 94 um and a die of about 41,670 um2, over
       the limit of 40,800 um2, although the cells would fill only about a
       third of the area beside the RAMs.
     - serious
     - S256's spine is sized by the cells' density beside the RAM column,
       about the base's (33%), which comes to about 58% of the spine with
       the RAMs counted at the base's cell area. The settings give the reason
       (plan, section S256).
     - S256's floorplan step under the settings of ``flow/hpt_top/s256.tcl``
       (spine 80.784 um, 32.9% beside the RAMs with release 1.3.2's logic,
       die 39,267 um2) and its placement and global route (S256 layout runs):
       after the pins moved off the RAM column, global route overflow of 1
       track in release 1.3 and 6 tracks in release 1.3.2, and 0 route
       markers in both.
   * - 23
     - The wider line pointers, RAM addresses and BIST counter bring the
       spine over the limit of 4,200 flops a level. The review estimated
       about 14 more flops, and the patched RTL widens registers by 19 bits
       over release 1.1's 4,198.
     - serious
     - S256's spine may hold 4,240 flops, four chains of at most 1,060, 40
       under the 1,100 of the targets. Synthesis's flop check takes that
       limit for S256.
     - Synthesis gives the spine 4,212 flops, and the stitch 4,208 in four
       chains of 1,052 (S256 layout runs). The scan shift simulation
       of S256's routed netlist shifts all 20 chains (make VARIANT=s256
       scan_shift).

The S256 review also made five minor notes, which the plan's section S256
settles:

* East-west wires cross the RAM column on M6, since M5 and M7 run vertically.
* The slice pin bands lie at y 4.1 to 17.9 um and 98.6 to 112.3 um.
* The RAM column's power density makes the bump pitch a risk, so the pitch is
  derived again and the layout's IR check decides.
* The 20.3 mW of a staging RAM is a bound, not a fit to like macros.
* The count of issued lines still in staging reaches at most 255 and needs
  8 bits.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic at each level, and a second draw (``--seed 2``) was run as a review.
The counts below are those of release 1.1.1 at commit 1e8ac3b, after the
testbench's fault windows moved to core clock cycles and its reset clearing
and period limits were fixed. The sign-off draws come from the release run
(``make signoff`` with the release bars, run record Release 1.1.1 at
1e8ac3b), and the second draws from ``signoff run CONFIG --only mutants
--seed 2`` on the three configurations at the same commit. Every count
equals that of release 1.1 (top and slice at commit f9af8a9, the ECO's
sign-off draw at 2ae0ffb; its second draw is new), and every survivor is one
of those in the table below.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Draw
     - All modules
     - Control logic
   * - top
     - sign-off
     - 29 of 30
     - 19 of 20
   * - top
     - second
     - 27 of 30
     - 17 of 20
   * - ECO top
     - sign-off
     - 29 of 30
     - 19 of 20
   * - ECO top
     - second
     - 27 of 30
     - 17 of 20
   * - slice
     - sign-off
     - 29 of 30
     - 19 of 20
   * - slice
     - second
     - 29 of 30
     - 17 of 20

The ECO's draws fall on the same mutants as the top's, with the same
survivors (sign-off draw 19 and 93, second draw 15, 16, 18, 90, 98 and 108).

The RAM models now take faults from a list that the run names
(``+ram_faults``) in windows of core clock cycles, and the bist run makes
three BIST runs, each starting at its window's first cycle. The
first two put stuck-at, transition, word and bit coupling and pattern faults
into complementary halves of the 18 RAMs, and the third, whose start rises
with ``bist_mode``, a stripe pattern fault into way RAM 3 of slice 0.
``BIST_STATUS``, ``bist_fail`` and ``bist_done`` must match the expected fail
bits exactly. These runs catch the survivors of the BIST compare, fail flags,
read enables, inversion and backgrounds (top 103, slice 14 and 27, and the
second draw's top 6 and 22 and slice 2, 11, 24, 27 and 97). The pattern
faults are needed because every stuck or coupling fault is found by more than
one background, so a RAM with one wrong background pair still fails. The
harvest_hot run now packs the last marker of slice 2 past the open line, which
catches the second draw's top 91. On the RTL the bist run now takes 0.57 s of
CPU (0.30 s before) and harvest_hot 0.34 s (0.09 s), and all twelve runs
10.4 s, well inside the 40 s that sign-off allows.

Every draw meets the bar of 26 of 30 and 14 of 20. The survivors below change
nothing that a port shows under a legal input sequence, so no test can catch
them.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Level, No.
     - Mutant
     - Why no port shows it
   * - top 19
     - ``u_core_reset_sync.functional_mode`` stuck at 1 at the bypass cell
     - With ``scan_mode`` at 0, as in functional use, the pin is 1 anyway. With
       ``scan_mode`` at 1 the reset output becomes ``raw_rst_n`` or the second
       synchronizer stage, and that stage is cleared asynchronously while
       ``raw_rst_n`` is low, so the output is still ``raw_rst_n``. Only a scan
       shift of a netlist could load the stage, and the RTL has no chain.
   * - top 93, top 98 (second), slice 24
     - The collar's ``test_write`` of way RAM 3 at 1 in every cycle out of reset
     - The collar mux passes the flag only in BIST mode. There the extra writes
       at a read put the word that March C- expects back into the word that is
       read, after the read has returned the old word, so a faulty cell reads
       the same as without them. Between runs and in the staging phase they go
       to words that are written again before the next read, and the
       invalidation sweep rewrites every word when BIST mode ends.
   * - slice 93
     - The slice's ``enable`` register at 1
     - The spine passes a snoop only while tracking runs, which needs
       ``ctl_enable`` and every slice ready, and keeps ``ctl_enable`` two
       cycles past the end of tracking. The stuck register only lets tracking
       start three cycles sooner after enable is written. The interface leaves
       that latency free (``HPT_STATUS.ready`` shows the state about 50 ns
       late), so no check can hold the design to a cycle.
   * - top 15 (second)
     - A victim queue entry's clock gate on the inverted clock
     - The entry loads the same registered record half a cycle later, before it
       is read.
   * - top 16 (second)
     - ``u_core_reset_sync.scan_mode`` stuck at 0 at the mode inverter
     - The bypass then passes ``raw_rst_n`` or the second synchronizer stage
       when ``scan_mode`` is 1. That stage is cleared asynchronously while
       ``raw_rst_n`` is low, so the output is still ``raw_rst_n``, and with
       ``scan_mode`` at 0 the inverter output is 1 anyway. Only a scan shift of
       a netlist could load the stage, as for top 19.
   * - top 18 (second)
     - The staging collar's ``test_read`` at 1 in the chip enable of staging
       RAM 1
     - The collar's mode is the registered ``bist_running``, so the extra
       reads happen only in a BIST run, in the way RAM phase and the drain,
       where the staging collars are idle. The staging phase has a write or a
       read in every cycle, so no compared read is followed by an extra one,
       and element 0 writes every word before the first compared read. Reads
       change no word, in the model and in any fault class that a later write
       clears.
   * - top 90 (second)
     - ``bist_mode_late && packer_idle`` at 1 in ``record_path_idle``
     - Both terms follow ``record_stop`` (the packer stops taking one cycle
       after it, ``bist_mode_late`` two cycles after), while the start pin's
       synchronized edge counts only with ``record_stop`` set and arrives two
       edges after the pin. A start that rises with ``bist_mode`` (third BIST
       run of the bist run) therefore begins one cycle sooner, after the
       packer's last take, and the first March write reaches a way RAM four
       edges later, when every slice is in BIST mode. Only the run time moves,
       by one cycle, and the interface gives no cycle for it. A start that
       rises before the mode is not in BIST mode, which the interface leaves
       undefined.
   * - top 108 (second)
     - The ring side's clear of the status crossing's acknowledge at 0
     - A core reset drops the request and raises ``core_down`` at one clk
       edge, and both reach the ring side through two-flop synchronizers at
       the same ring edge, so the acknowledge falls at the same edge as before.
       At a ring reset the acknowledge falls when the dropped request arrives,
       at most one ring cycle after ``ring_down`` falls and before
       ``ring_closed`` ends. The next status transfer then starts up to one ring
       cycle later and the copies reappear up to 4 ns later, which the
       interface's renewal of about every 50 ns leaves free.
   * - slice 8 (second)
     - The slice input's ``ready`` at 1 in ``valid_q & ready``
     - The spine passes a snoop only while tracking runs, which already needs
       every slice ready.
   * - slice 99 (second)
     - ``credit`` at 0 in ``(credits != 3'd0) | credit``
     - A record that finds no credit and meets a credit pulse leaves one cycle
       later, and the credit waits in the counter. Throughput under a steady
       credit return is unchanged, records keep their order within the slice,
       and the interface leaves both the latency and the order between slices
       free. No run can hold a record to a cycle or a line position.
   * - slice 104 (second)
     - ``active`` at 1 in ``active & ~pointer_swept`` of the sweep request
     - Between harvests the swept-set map is full, except after a reset,
       because it has no reset. The pointer stays at set 0, so at most one
       extra operation reads set 0. It is granted only after the invalidation,
       which every reset starts, has written set 0, so it finds every way
       invalid with good parity, writes nothing, makes no record and uses no
       pending parity injection. Its mark then fills set 0 and the request
       falls before tracking starts.
   * - slice 105 (second)
     - ``~bist_mode`` at 1 in ``s3_valid``
     - S4 gates every operation with ``~bist_mode`` again, so an operation in
       S3 at the mode change writes nothing in both cases.
