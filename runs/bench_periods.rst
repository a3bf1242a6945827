Testbench at other core clock periods
=====================================

The top-level testbench passed all twelve runs at the design file's 1.0 ns
clock, but with ``clk`` at 0.909 ns or 0.8 ns the bist run failed. Its RAM
faults were armed in windows of fixed nanoseconds (``tests/cases/bist.faults``)
and the three BIST runs started at fixed times, so both fitted the 1.0 ns
clock only. A BIST run takes 7,699 core cycles from ``bist_start``, so at
0.909 ns the second run ended at about 18,000 ns while its faults stayed on to
19,000 ns, and the traffic after it met faulty RAMs (run at 80a1abd)::

   t=18423.4ns BIST run from 11000.0 ns: BIST_STATUS 4b4b5, expected 4b4b5
   BENCH FAIL t=19211.4ns bist: after BIST: page 0700001 written 3 times (segments 0038), delivered 0 (0000), lost 0
   BENCH FAIL t=19319.4ns bist: after BIST: PARITY_COUNT2 is 2, expected 0

While on the bench we also looked at the clearing of the last-seen
``LOST_COUNT`` and ``REC_LOST_LINES`` values at ``negedge rst_n``, which
release 1.1 had found not to hold in one simulation. The stray run of the
ECO's patched bench cleared them again itself as a workaround.

Fault windows in cycles
-----------------------

The fault list now gives each window in rising edges of the core clock,
counted from time 0. Each RAM model counts the edges of its own clock pin
(``clk`` of the staging RAM, ``rclk`` and ``wclk`` of the way RAM, all the
ungated core clock in RTL and netlists) in a counter that starts at 0 in its
declaration, and a fault acts at an edge while the count of earlier edges lies
in its window. The testbench reads the same list with ``+ram_faults``. Its
distinct windows, in file order, belong to BIST runs 1 to 3, so the numbers
exist once. Each run starts at the first cycle of its window, and the run
fails when it is ready only after that cycle, when ``bist_done`` comes after
the window's last cycle, or when the list does not hold three ordered windows.
After ``bist_done`` nothing uses the RAMs until the window has closed. Without
a fault list (the netlist BIST log of ``make bist_log``) the runs start when
the test reaches them. Fault classes, places and every expected mask and check
are as before.

.. list-table::
   :header-rows: 1

   * - BIST run
     - Window (cycles)
     - Ready at 0.5 ns
     - Ready at 1.0 ns
     - Ready at 2.0 ns
     - Done
   * - 1
     - 4,000 to 12,000
     - 1,967
     - 1,380
     - 1,068
     - 11,700
   * - 2
     - 14,000 to 22,000
     - 12,823
     - 12,368
     - 12,232
     - 21,700
   * - 3
     - 26,000 to 34,000
     - 23,999
     - 23,072
     - 22,686
     - 33,701

A run needs more core cycles to get ready at a short period, because
``ring_clk`` stays at 4.0 ns and the register reads before each run take more
core cycles. At 0.5 ns the smallest margin is 1,177 cycles (run 2), and every
run is done at least 299 cycles before its window closes, at any period. The
margins also cover a RAM whose count differs from the bench's by an edge or
two, as a netlist's clock tree might give from a random start.

Reset clearing
--------------

The clearing failed in Verilator, which sign-off builds the bench with, while
the stray run passed without its workaround in the simulator of ``make bench``
at 0.5, 0.8, 0.909, 1.0 and 2.0 ns. Neither an ordering race nor a read in
flight across the reset edge was the cause. ``check_count`` took the last value
as an ``inout`` argument, and Verilator 5.046 then kept ``seen_lost``,
``seen_parity`` and ``seen_lines`` inside the ring process alone and dropped
their assignments from the ``always @(negedge rst_n)`` block. The generated
C++ of that block sets ``core_low_time``, ``counters_known`` and
``lines_expected`` but no ``seen`` value, and ``seen_lost`` appears as a local
variable of the ring process. A module of 50 lines shows the same: a value
passed as ``inout`` keeps its old value over the clearing block in Verilator,
while one written directly by the function is cleared. Adding a
``$display`` of the values to the clearing block hides the failure, since the
block then reads them as well.

``check_count`` now takes the last value by value, and the reading code stores
the new one. The axi_error run ends with the case that failed: both counts are
read above 0 (``REC_LOST_LINES`` 24, ``LOST_COUNT0`` 672), the core is reset,
and both must read 0. With the old ``check_count`` that run fails in Verilator
(here at 0.909 ns) and passes in the simulator of ``make bench``::

   BENCH FAIL t=10747.4ns axi_error: REC_LOST_LINES reads 0 after 24
   BENCH FAIL t=10783.4ns axi_error: LOST_COUNT0 reads 0 after 672
   BENCH FAIL t=10819.4ns axi_error: LOST_COUNT1 reads 0 after 672

With the change it passes in both (``after a core reset: REC_LOST_LINES 0,
LOST_COUNT total 0``). The stray run's own clearing is taken out of
``eco/stray_response.bench.patch``, and the ECO's stray run passes without it.
Without the change, that stray run failed in Verilator in the same way at 0.8,
0.909 and 1.0 ns.

Make targets
------------

``make bench PERIOD_NS=0.909`` runs the twelve runs of ``designs/hpt_top.json``
at that period and ``make eco_bench PERIOD_NS=0.909`` those of
``designs/hpt_top_eco.json`` on the patched sources of ``make eco_src``, with
the patched copies of the RAM models. Without ``PERIOD_NS`` both take the
design file's period. The runs are redone when the period differs from that of
the last runs.

Results
-------

All runs below are at commit 86db449. The simulator of ``make bench`` ran
every run of both benches at three periods, through ``make bench`` and
``make eco_bench`` in a clean clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0.1 bench, 0.8 / 0.909 / 1.0 ns
     - ECO bench, 0.8 / 0.909 / 1.0 ns
   * - workload
     - pass / pass / pass
     - pass / pass / pass
   * - bist (``+ram_faults=bist``)
     - pass / pass / pass
     - pass / pass / pass
   * - bist_traffic
     - pass / pass / pass
     - pass / pass / pass
   * - harvest_streams
     - pass / pass / pass
     - pass / pass / pass
   * - harvest_hot
     - pass / pass / pass
     - pass / pass / pass
   * - blatency
     - pass / pass / pass
     - pass / pass / pass
   * - stall
     - pass / pass / pass
     - pass / pass / pass
   * - core_reset
     - pass / pass / pass
     - pass / pass / pass
   * - ring_reset
     - pass / pass / pass
     - pass / pass / pass
   * - axi_error (ECO: ``+stray`` as well)
     - pass / pass / pass
     - pass / pass / pass
   * - parity
     - pass / pass / pass
     - pass / pass / pass
   * - model
     - pass / pass / pass
     - pass / pass / pass

Sign-off ran the same benches in Verilator with ``--only design,bench``. The
runs at 1.0 ns used the configurations of the checkout. For 0.8 ns and
0.909 ns we ran copies of ``designs/hpt_top.json`` and
``designs/hpt_top_eco.json`` with the clock's ``period_ns`` changed, named by
copies of the two configurations, all in the build folder, which sign-off
accepted.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Period (ns)
     - design
     - bench
     - Simulation (s)
     - ``bench_cycles``
   * - ``signoff/hpt_top.toml``
     - 1.0
     - pass
     - pass, 12 of 12
     - 8.5
     - 6,360
   * - copy of ``signoff/hpt_top.toml``
     - 0.909
     - pass
     - pass, 12 of 12
     - 7.5
     - 6,449
   * - copy of ``signoff/hpt_top.toml``
     - 0.8
     - pass
     - pass, 12 of 12
     - 7.9
     - 6,540
   * - ``signoff/hpt_top_eco.toml``
     - 1.0
     - pass
     - pass, 12 of 12
     - 9.3
     - 6,360
   * - copy of ``signoff/hpt_top_eco.toml``
     - 0.909
     - pass
     - pass, 12 of 12
     - 8.2
     - 6,449
   * - copy of ``signoff/hpt_top_eco.toml``
     - 0.8
     - pass
     - pass, 12 of 12
     - 10.6
     - 6,540
   * - ``signoff/hpt_slice.toml``
     - 1.0
     - pass
     - pass, 12 of 12
     - 9.3
     - 6,360

Sign-off applies 0.909 ns as 0.91 ns, the nearest step of the bench's 1 ps
time precision, which is within its 1% tolerance.

At 1.0 ns every bench figure is that of release 1.1 (``bench_cycles`` 6,360,
``bench_bist_cycles`` 7,699, ``bench_harvest_random_cycles`` 1,708), and the
simulation time of the twelve runs fell from 10.0 s to 8.5 s. At the shorter
periods ``bench_cycles`` (and so ``bench_min_cycles`` and
``bench_max_cycles``) and the harvest figures grow, for example
``bench_harvest_random_cycles`` to 1,982 at 0.909 ns and 2,123 at 0.8 ns,
because the register ring stays at 4.0 ns. They move only if a design file's
period changes. ``bench_bist_cycles`` stays 7,699.

The bist run with faults also passed on the routed netlists of release 1.1
(the top's and the ECO's, with the four slice netlists), gate level at zero
delay from an unknown start, at 0.8, 0.909 and 1.0 ns. Sign-off's gatesim
check ran it at 0.909 ns on the synthesized and routed netlists of the
release's top, from a copy of the configuration whose design file holds that
run alone and whose files name the build of release 1.1. It passes from seeds
1 to 3 and from all ones on both netlists. Without a fault list, the BIST log
check of ``make bist_log`` passes on the RTL and on the release's routed
netlists with the new bench (7,699 cycles, 18 of 18 macros passing, runs made
by hand with the commands of that target).

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - bist run at 80a1abd (fault windows in ns), 0.8 and 0.909 ns
     - fails (8 errors: page 0700001 not delivered, PARITY_COUNT2 2 and PARITY_COUNT3 1); passes at 1.0 ns
   * - ``+bist_expect=34b48:4b4b4:00010`` (bit 1 of the first mask cleared), 0.909 ns
     - fails: ``BIST_STATUS 34b4b shows fail bits 34b4a, expected 34b48``
   * - ``+bist_expect=34b4a:4b4b4:00012``, 0.909 ns
     - fails on the third run
   * - mutant 103 of the top's sign-off draw (``u_slice2.g_way[0].u_way.rst_n``
       stuck at 0, read enable of way RAM 1), 0.909 and 1.0 ns
     - fails: ``BIST_STATUS 4b0b5 after a run, expected 4b4b5``; the same build passes with no mutant on
   * - a list whose first window ends at cycle 11,000
     - fails: ``BIST run 1 done at cycle 11700, after its fault window closed at cycle 11000``
   * - a list whose third window overlaps the second
     - fails: the window is refused and the list has 2 windows
   * - old ``check_count`` (``inout``), axi_error run in Verilator, 0.8, 0.909 and 1.0 ns
     - fails: ``REC_LOST_LINES reads 0 after 24``

The mutant was run by rebuilding sign-off's mutant bench of release 1.1
(``mutated.v``, which selects a mutant with ``+signoff_mutant``) in Verilator
with the new bench and RAM models, in the build folder. The wrong masks and the
lists were run in the simulator of ``make bench``, with the lists in a scratch
folder.

Period range
------------

The bist run passes from 0.3 ns to 10 ns (tried at 0.3, 0.5, 0.8, 0.909, 1.0,
2.0, 4.0 and 10 ns). At 0.25 ns the third run is ready at cycle 26,206, after
its window opened, and at 0.2 ns all three are late, each with a clear
``BENCH FAIL``. At 12 ns the bist run reaches the watchdog at 400 us. Outside
the bist run, two other runs have period limits of their own, unchanged by
this work and the same at 80a1abd: at 0.5 ns the stall run drops 6 writes in a
stall of 130 cycles that it expects to be absorbed, and at 2.0 ns the model
run reaches the watchdog. The other runs passed at 0.5 and 2.0 ns.

Both limits came from the bench, not from the design. We timed them at
86db449 in the simulator of ``make bench``, with a copy of the bench in the
build folder that printed the AXI handshakes, the host's ``REC_TAIL`` and the
spine's lost counters in every cycle of the stall run.

The model run met a watchdog of a fixed 400,000 ns. Most of the run is counted
in clk cycles (the saturation phase alone sends 262,200 writes to one page),
and at 1.0 ns it ends at 283,883 ns. At 2.0 ns it was still in the saturation
phase when the watchdog fired::

   t=6727.4ns model stream: 1239 records compared with the model, 0 differ
   BENCH FAIL t=400000.0ns model: watchdog after 400000 ns

The watchdog now allows 400,000 ns or 400,000 clk cycles, whichever is longer.
A run takes its clk cycles times the period plus its time in fixed ns (the
register ring and fixed delays), so a run that ends within 400,000 ns at
1.0 ns ends within the limit at any period. The model run ends at 566,451 ns
at 2.0 ns against a limit of 800,000 ns. With ``+watchdog_ns=100000`` the run
fails at 2.0 ns as before (``watchdog after 200000 ns``).

The stall run dropped no write in its 130-cycle stall at 0.5 ns. The stall
ran from cycle 1,183 to 1,312, as the plan's 148 cycles for the smallest
victim queue allow. The writer then sends the backlog at one line every two
clk cycles, which is one line a nanosecond at 0.5 ns. The host frees lines
with a ``REC_HEAD`` read and a ``REC_TAIL`` write over the register ring,
whose cycle stays at 4 ns, and the interface lets a new tail reach the writer
up to 50 ns after the ring write. The run's ring of 128 lines covers that at
1.0 ns, where by the host's tail at least 8 lines stayed free after the
stall. At 0.5 ns the writer filled the ring twice and stopped on ring space
from about cycle 1,590 (795 ns). The host wrote ``REC_TAIL`` 103 at 811 ns, and the writer issued
again at cycle 1,699 (849.8 ns), 38.6 ns later and so within the interface's
50 ns. The staging buffer, FIFOs and queues still held the first stall's
backlog, so this second stall of about 110 cycles dropped writes from cycle
1,668 on, 356 cycles after the 130-cycle stall had ended. The check read 6 of
them from the bank, and more followed::

   LOG t=735ns stall of 130 cycles lost=0 head=31 outstanding=52 okay_lines=75
   BENCH FAIL t=859.4ns stall: 6 writes dropped in a stall of 130 cycles, which staging, FIFOs and queues absorb
   LOG t=1147ns backlog kept at full rate lost=205 head=100 outstanding=14 okay_lines=417

The design did what the plan says (a longer wait for free lines stops the
writer on ring space, and the staging buffer then fills as under any host
stall). What failed was the check's premise that the 130 cycles were the only
stall, because the bench's ring size fitted its host at 1.0 ns only. The lines
that the host needs in flight grow as the period shrinks, since its service
time is fixed in ns and any size up to 2^24 lines is allowed. The run keeps
128 lines at 1.0 ns and longer periods, and below 1.0 ns takes the smallest
power of two of at least 128 / period lines (256 from 0.5 ns up to 1.0 ns, 512
from 0.25 ns up to 0.5 ns). At 0.5 ns at least 76 of 255 lines then stay free
by the host's tail after the 130-cycle stall, nothing is dropped until the
400-cycle stall, and the run passes::

   LOG t=735ns stall of 130 cycles lost=0 head=31 outstanding=63 okay_lines=75
   LOG t=1147ns backlog kept at full rate lost=0 head=135 outstanding=63 okay_lines=487

The full-ring check takes the run's ring size (255 lines wait at 0.5 ns). At
1.0 ns and longer periods the run is unchanged, and the 128-line ring of
86db449 still fails at 0.5 ns as shown above. Single runs in the same
simulator went further: the stall run passes at 0.3 ns (512 lines), the model
run at 4.0 ns (ending at 1,131,551 ns), and the bist run at 12 ns, which now
ends at 409,919 ns within its limit of 4,800,000 ns.

All runs below are at commit 91260a6, through ``make bench`` and
``make eco_bench`` in clean clones. ``eco/stray_response.bench.patch`` is
regenerated for the new bench with the same content and applies with no fuzz
or offset.

.. list-table::
   :header-rows: 1

   * - Bench
     - 0.5 ns
     - 0.8 ns
     - 0.909 ns
     - 1.0 ns
     - 2.0 ns
   * - release 1.0.1 (``make bench``)
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ECO (``make eco_bench``)
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12

Sign-off's design and bench checks (Verilator) at the configurations' 1.0 ns
pass on the same commit, with every figure as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Configuration
     - design
     - bench
     - Simulation (s)
     - ``bench_cycles``
     - ``bench_bist_cycles``
     - ``bench_harvest_random_cycles``
   * - ``signoff/hpt_top.toml``
     - pass
     - pass, 12 of 12
     - 8.7
     - 6,360
     - 7,699
     - 1,708
   * - ``signoff/hpt_top_eco.toml``
     - pass
     - pass, 12 of 12
     - 13.5
     - 6,360
     - 7,699
     - 1,708
   * - ``signoff/hpt_slice.toml``
     - pass
     - pass, 12 of 12
     - 11.7
     - 6,360
     - 7,699
     - 1,708

The simulation times were taken while other sign-off runs shared the machine.
We did not rerun sign-off's copies at 0.8 ns and 0.909 ns, nor its coverage,
mutants and gatesim checks, with this bench. At 1.0 ns the changed code
leaves every run as it was, and the watchdog that ends a hung mutant run is
still 400,000 ns there.

Not run
-------

- Sign-off's coverage and mutants checks with the new bench and RAM models,
  and its gatesim check for the other eleven runs and for the ECO. The next
  whole sign-off runs them. The edge counters start at 0 in their
  declarations, so random starts leave them alone.
- The slice's configuration at 0.8 ns and 0.909 ns.
- ``make bist_log`` itself. Without a fault list its runs now start when the
  test reaches them instead of at 2,000, 11,000 and 22,000 ns, and the cycle
  count that the log check and the port maps read is unchanged.
