Release 1.3.3
=============

Release 1.3.3 mends a BIST start that waits while ``bist_mode`` falls, in the
three tops that carry it: the 1.0 GHz top with the stray-response ECO
(``hpt_top_eco``), speed grade 8800 (``hpt_top_8800``) and S256
(``hpt_top_s256``). The slices of both grades and release 1.0's top keep
their layouts.

BIST start as the mode falls
----------------------------

A start that waits for the writer forms ``begin_run`` from the ARMED phase
and ``record_path_idle``. When the writer finished in the cycle in which
``record_stop`` had just fallen, the phase was still ARMED and
``record_path_idle`` still held, since ``bist_mode_late`` and the packer's
registered room lag the stop. The flush and a one-cycle ``bist_running``
then met a packer that took records again. The packer dropped what it took
in the flush cycle, a beat completed in that cycle escaped the flush while
the writer counted its line, and the registered test mode of the staging
collars took away the packer's next write. A line with a stale beat went to
the host, and records from the link buffers were lost uncounted.

The mend (``eco/wait_start.rtl.patch``, applied after the staging patches)
lets a run begin only in a cycle in which ``record_stop`` is still 1, so the
packer's room is 0 in the flush cycle. The other entry into ``begin_run``
(a start edge in IDLE) already needed ``record_stop``. A run that begins in
the last cycle of BIST mode still flushes in the cycle after, when the stop
has fallen, so the writer now issues no address in a flush cycle; otherwise
it could issue a line that the flush discards. No flop is added: 4,193 spine
flops at the ECO and the grade, 4,212 at S256. S256's RTL patch was
regenerated on top with its content unchanged.

Tests
-----

A new bench patch (``eco/wait_start.bench.patch``, written by a helper that
did not write the RTL) adds the issue's case to the BIST-with-traffic run,
after a restart, so the bench keeps its twelve runs. With ``REC_SIZE`` 4, a
full cache and W stalled, new pages at 40% to 100% per port for 40 to 80
cycles fill staging behind the three issued lines. ``bist_mode`` rises one
cycle after the last snoop, the start 30 cycles later, W opens 30 cycles
after that, and ``bist_mode`` falls at steps -3 to +3 around the last beat,
six trials a step. Step 0 makes the last beat's edge the first that samples
the mode low. The bench checks that each trial hit its edges, and compares
every record at the host with a model of the evictions: each slice's records
in order with at most one run missing, nothing unknown, stale or twice,
``LOST_COUNT`` unmoved, and the missing records the whole lines that
``REC_LOST_LINES`` counts (eight a line, four to seven for an open line).

Sign-off's new fault ``wait_start_unmended`` at the ECO and the grade leaves
the RTL patch out, and the BIST-with-traffic run must fail. S256 has no such
row, because its RTL patch applies only on top of the mend; S256's bench was
run once without the mend in a scratch copy.

.. list-table::
   :header-rows: 1

   * - Step (1.0 GHz ECO, six trials each)
     - Release 1.3.2
     - Release 1.3.3
   * - -3 to -1
     - start dropped, every record delivered
     - the same
   * - 0
     - 6 of 6 failed (stale beats, records missing in two places or more
       than the lines counted)
     - start dropped, 1,073 records made and delivered
   * - +1 to +3
     - run started and stopped, discarded lines counted whole
     - the same (84, 93 and 98 lines)

S256 gave the same pattern: step 0 failed 6 of 6 without the mend and passed
with it. The release 1.3.2 column comes from the new bench on the sources
without the new RTL patch, in the simulator. The BIST-with-traffic run takes
1.8 s (0.8 s before).

Scan stitch
-----------

S256's first new layout failed sign-off's crossings check: the ring_clk run
of chain 19 ended on ``u_regs.u_status_xfer.u_req_sync.first_stage``, whose
output then fed the chain's lockup latch. The stitch script kept only a
chain's end off a synchronizer's first stage. It now moves the last flop that
may end a chain to the end of each second clock's run, and the latch follows
``second_stage``. Every other order is unchanged, and ``make layout_digest``
shows the other layouts equal.

Layouts
-------

The mend changes the RTL of the spine, so the three tops are laid out again
from synthesis with release 1.3.2's settings and stages (the ECO's top by
``make ECO_TOP=1`` in release 1.0's die and pins), and sign-off runs again at
each and at the grade's slice, whose report lists the ECO's sources. The
figures come from sign-off runs with ``--record`` in the working build
(figures in ``runs/signoff.csv``). Spine flops stay at 4,193 (ECO and grade)
and 4,212 (S256).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off setup at SS, hold at FF (ps)
     - Release 1.3.2 (ps)
     - Placed cells at the top, SLVT share
   * - ``hpt_top_eco``
     - +109.8, +9.5
     - +106.2, +10.5
     - 25,866, 5.4%
   * - ``hpt_top_8800``
     - +92.5, +10.0
     - +74.5, +9.5
     - 25,489, 14.2%
   * - ``hpt_top_s256``
     - +118.0, +10.9
     - +124.4, +10.2
     - 26,058, 15.0%

Mutants 29 of 30 and 19 of 20 (19 and 93 survive, as before) and coverage
99.65% of lines and 99.48% of branches at all three tops.

Own checks in the working build
-------------------------------

``make eco_checks``, ``make GRADE=8800 grade_own_checks`` and ``make
VARIANT=s256 variant_own_checks`` exited 0 on these layouts, every bad case
failing.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Flat timing setup, hold (ps)
     - Least budget spare (ps)
   * - ``hpt_top_eco``
     - +77.31, +9.28
     - 22.20 (``u_slice0/link_credit`` least input at FF)
   * - ``hpt_top_8800``
     - +44.58, +10.01 (+3.22 in shift)
     - 22.27 (``u_slice1/bist_fail[0]`` least output in shift at FF)
   * - ``hpt_top_s256``
     - +77.31, +9.27
     - 9.35 (``u_slice2/link_credit`` least input at FF)

Longest chains 1,048, 1,048 and 1,052, all shifting clean; BIST 7,699,
7,699 and 15,379 cycles with all 18 RAMs passing on the routed netlists. The
scan and BIST port maps of the three tops were generated again
(``doc/generated``).

``make views`` in the working build at 89d3cc1 exited 0. The handed-off
constraints of all three tops agreed with the checkout's to 0.00 ps at every
port, and the view check compared each top's views with its layout within
the 4.0 ps tolerance:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Figures
     - Largest difference (ps)
     - Release 1.3.2 (ps)
   * - ``hpt_top_eco``
     - 20,680, with the 1.0 GHz top
     - 3.15 (``snoop0_addr`` at TT)
     - 3.25
   * - ``hpt_top_8800``
     - 13,573
     - 3.91 (``snoop0_addr`` at TT)
     - 2.77
   * - ``hpt_top_s256``
     - 13,573
     - 3.95 (``ring_out_valid`` at TT)
     - 3.66

The grade's and S256's tops pass with 0.09 and 0.05 ps to spare. S256's
``ring_clk`` ports read 2.6 to 4.0 ps later in the views than in the layout,
as its long ``ring_clk`` pin net makes them (integration notes, section
Derivative S256). The grade's ``snoop0_addr`` pins were not traced; the
buffers at the input pins that S256 places (``flow/hpt_top/s256_detail_place.tcl``)
are not used at the grade.

Release run
-----------

From a clean clone of 49b9876 with the lock's folder beside it, ``build`` an
empty link under ``/var/cache``, threads pinned::

  make signoff NUM_CORES=8 PNR_CPUS=0-14 SYNTH_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release

``make signoff`` exited 0 after 8,687 s. SIGNOFF PASS with the release bars
for all six configurations, ``signoff/pending`` empty, the record check
passing against the recorded figures and the faults check catching every
fault, ``wait_start_unmended`` included. Every own check passed and every bad
case failed::

  hpt_slice: SIGNOFF PASS (release bars)        29 passed
  hpt_top: SIGNOFF PASS (release bars)          30 passed
  hpt_top_eco: SIGNOFF PASS (release bars)      32 passed
  hpt_slice_8800: SIGNOFF PASS (release bars)   30 passed
  hpt_top_8800: SIGNOFF PASS (release bars)     32 passed
  hpt_top_s256: SIGNOFF PASS (release bars)     31 passed

The routed DEFs of the release run equal the working build's, from which the
figures above were recorded: ECO 367a3155a6c4, grade 59499e84939e, S256
b4e3e53241f6, and the slice, release 1.0's top and the grade's slice release
1.3.2's (a6e6bf952fee, b1603d4af7ce, 8c31428cafab). Later commits change
only documents and the port maps.
The release run's ``make views`` then exited 0 after 3,949 s, with the same
view check figures as the working build (3.15, 3.91 and 3.95 ps), and its
``make layout_digest`` exited 0. Its S256 port map equals the one committed
at 89d3cc1.

What failed or went unchecked
-----------------------------

* The bench infers the outcome from ``REC_LOST_LINES``: a trial with lines
  counted is taken as a run started and stopped, and ``BIST_STATUS`` is not
  read in those trials.
* An open line that is discarded holds four to seven records, so up to three
  more records lost beside it would pass the count check; the order and
  stale-data checks catch the faults that the issue names.
* The bench's model of the evictions restates the reference model's victim
  rule for pages written once; steps -3 to 0 matching every record in order
  are its only evidence.
* S256 has no sign-off fault for the mend, since its RTL patch applies only
  on top of it; S256's bench without the mend was run once in a scratch copy.
* The grade's view check at ``snoop0_addr`` (3.91 ps) was not traced.
* Release 1.0's top (``hpt_top``) keeps the fault.
* CI ran on a fresh clone of 89d3cc1 with HOME unset on two CPUs: 16 steps
  passed in 1,498 s.
