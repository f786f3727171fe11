Release 1.4: handshake, drain, BIST, DRAM disable, spill choice and throughput
===============================================================================

Release 1.4 mends eight defects found by driving the block at its ports, restores the workload's
measurement to the documents' DRAM latency, and lays the block out again from the RTL. The
first-error change of release 1.3, which was an ECO on release 1.2's database, is now part of
``rtl/`` and ``tb/``, so the layout is a new run of the whole flow rather than another ECO. The
change stage and the base rebuild (``eco/``, ``flow/change/apply.tcl``) stay in the tree and run
at ``269d329``.

Each defect has a test in the bench that failed on the RTL of ``40d15e8`` (release 1.3's design)
and passes after the mend, at 12 queues and at 20 (a copy of the top with ``QUEUES`` 20, built as
``make bench-q20`` builds it).

Defects and tests
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - test (run), before
   * - spill applied after the drain began; command and first staged beat taken twice at
       power-up
     - ``S_LOOKUP_WAIT`` went on to ``S_APPLY`` without looking at ``drain``; the region left reset
       at a' + 17, one edge before its clamps opened, and took the command and beat that the
       always-on side presented again
     - ``S_LOOKUP_WAIT`` returns to ``S_IDLE`` while ``drain`` is high; the command and staging
       valids into the region are gated by the isolation enable
     - ``power_cycles_in_spill`` (``power``): ``AW ID 0 to 680fda3400 issued while a write with
       that ID is outstanding``, then ``no pwr_ack 4000 cycles after pwr_req``
   * - request first sampled at k + 1 never acknowledged
     - ``pwr_ack`` was loaded from the request only while ``rst_n_sync`` was low
     - ``pwr_ack`` is also set in ``OFF`` while the request is high
     - ``request_at_release`` (``power``): ``no pwr_ack in 100 cycles``, ``STATUS`` 0x4001
   * - BIST restarted by ``rst_n`` reads 0xC005
     - March C- started while the region was still powering up, its wrappers in reset
     - the start waits until the region is powered, or off with the request high
     - ``bist_after_reset`` (``mbist``): status c005 in four cases, ``test_mode`` 0 and 1
   * - DRAM used after ``dram_enable`` 0, with a ``PT_BASE`` written since
     - the map's page-table queue and the pool's ring request ignored ``dram_enable`` and used the
       live registers; refill entries went on with lookups and reads
     - no request is offered while ``dram_enable`` is 0, a held request's address is formed again,
       and the scheduler starts no lookup, read or prefetch
     - ``dram_off_in_traffic`` (``mapset``): 2 segment reads and 1 page-table write after the
       ``CONTROL`` write
   * - ingress stops while another queue refills
     - a far candidate that lost to its queue's refill cleared the near count at every visit
     - such visits restart the round only for the first seven after the last far spill
     - ``near_while_refilling`` (``spill``): 10,880 cycles without an ingress beat
   * - no rest with consumers stopped (review finding F4)
     - a near spill ended the fallback, and refill fetched the segment back
     - near spills only while the free frames, with those that applied spills will free, are
       fewer than seven
     - ``rest_with_consumers_stopped`` (``spill``): 119 AXI addresses in 6,000 quiet cycles
   * - throughput below one beat a cycle
     - ingress wrote one entry a cycle and each queue's beats in order, so a cycle in which egress
       read the oldest entry's bank was lost for good; staging slots were held until B
     - any entry whose bank is free may be written, and the tail is published in beat order;
       a staging slot is freed one edge after its write's last W beat (see below)
     - ``stream``: ``2 queues in bursts of 4 moved 205 beats in and 205 out over 256 cycles``;
       ``workload``: 24.52 GB/s in, 25.54 out, 11.99 spill, 12.95 refill
   * - ``scan_en`` and ``rst_n`` in test mode not timed
     - every sign-off mode held ``scan_en`` by case analysis; ``rst_n`` in ``mbist`` had no hold
       check, while the notes let the tester change it as a synchronous input
     - ``scan_shift`` leaves ``scan_en`` free; with ``test_mode`` 1 the tester changes ``rst_n``
       only while ``clk`` is stopped
     - sign-off ``slack`` on the layout of ``40d15e8``: 96 of 96, ``scan_shift`` hold at FF +5.9 ps

Throughput
----------

The workload run answered writes 20 to 40 cycles after the last W beat and used one queue order
and one fill. It now answers R 100 cycles after AR and B 100 cycles after the last W beat, as the
specification's AXI manager section states, runs fills of 700 and 1,600 beats in the orders
0, 2, 1, 3 and 0, 1, 2, 3, gives the worst of the four cases as its figures and fails below
34.1 GB/s in or out or 15 GB/s of spill or refill. The stream run adds 2, 3, 4, 8 and 12 queues
fed in bursts of 4, 8 and 16 beats with every consumer ready, each held to 256 beats in and out
in 256 cycles.

Three designs were measured at seed 1 and 12 queues (GB/s, the slowest case of each run):

.. list-table::
   :header-rows: 1

   * - ingress writes
     - stream in / out
     - workload in / out / spill / refill
     - layout
   * - one a cycle, each queue in order (``40d15e8``, staging slots held to B)
     - 27.32 / 27.32
     - 24.52 / 25.54 / 11.99 / 12.95
     - routes (release 1.3)
   * - two a cycle on two buses to every bank, refill ahead of ingress (``5f9eb93``)
     - 34.12 / 34.12
     - 34.12 / 34.12 / 17.06 / 17.06
     - does not route
   * - two a cycle, one bus to each half of the bank row
     - 32.12 / 32.12
     - 31.39 / 31.46 / 14.53 / 14.64
     - not laid out
   * - one a cycle, out of order within a queue, published in order (released)
     - 34.12 / 34.12
     - 30.36 / 28.70 / 14.53 / 13.02
     - routes

The second design met every target at seed 1 (not on seeds 3, 5 and 7 or at 20 queues, where
the 1,600-beat fill gave 28.2 to 29.5 GB/s in), but its second 256-bit bus into each of the eight
bank macros doubled the horizontal routing demand over the bank row. In its layout run the global
route's overflow was 3,980 to 6,500 tracks, against 1,047 for the same RTL with one port, and
detailed routing stopped with 150 shorts over the banks (M2 and M6), so no database was written.
The released design writes one entry a cycle but takes any entry whose bank is free, which
meets the stream at one beat a cycle in every case. Its workload stays short: with one write a
cycle ingress cannot catch up a cycle lost to a bank, and refill and spill lose their banks to it
in turn. The workload's four goals are open (``signoff/pending``).

The staging slots are now freed one edge after the last W beat of their write passes the port,
not at its B response, since a failed write is not sent again. With B 100 cycles after the last W
beat, four slots held to B could not turn over for half a beat a cycle of spill.

Sources and layout
------------------

The first-error change's patches (``eco/first_error/rtl.patch`` and ``bench.patch``) were applied
to ``rtl/``, ``tb/``, ``model/`` and ``tests/own/`` in ``40d15e8``, and ``design.json``, the makefile
and the sign-off configuration name the sources again, with no ``[frozen]`` start. The block is
laid out from synthesis with the flow of release 1.2 at 8 threads. Two flow changes came with it:

* ``scan_shift`` no longer holds ``scan_en`` by case analysis, so the eco repairs and sign-off
  times its tree at the shift period;
* the eco gives an input port a buffer of its own again where placement or repair put logic on
  the port's net beside its buffer. In the layout of ``40d15e8`` that was ``in_valid``,
  ``in_qid[1]`` and ``in_data[175]``, which sign-off's electrical check failed (port buffers);
  after the change it passed 25 of 25. In the released layout no port needed it.

The first layout of the single-port ingress (``18a5570``) took the refill and spill wants into the
choice of entry in the same cycle. Its worst path ran from ``u_sched``'s spill reader through that
choice and the page buffer's arbitration to a bank clock gate, and the eco ended at -53.5 ps setup
at SS (TNS -15,348 ps). Taking the wants a cycle late (``6d78bf2``) gave +68.5 ps after the clock
tree and +70.5 ps after the eco, and lowered the global route's overflow from 2,943 to 1,209
tracks.

.. list-table::
   :header-rows: 1

   * - layout
     - global-route overflow, first / last report (tracks)
     - detailed-route violations
     - eco setup SS / hold FF (ps)
   * - release 1.3's RTL (``40d15e8``)
     - 893 / 971
     - 0
     - +65.6 / +7.1
   * - two ingress buses (``4e9bf0a``)
     - 3,980 / 6,500 (incremental)
     - 150, stopped
     - not reached
   * - one ingress bus, ingress in order (trial)
     - 1,047
     - 0
     - +102.2 / +7.1
   * - single port, wants in the same cycle (``18a5570``)
     - 2,943 / 4,699 (incremental)
     - 0
     - -53.5 after round 1
   * - released (``6d78bf2``)
     - 1,209 / 1,065
     - 0
     - +70.5 / +7.1

The released layout's own checks passed on the first try (``make check-own``: VDD_SW off on the
RTL, synthesized, placed and final netlists with unknown and random region outputs, MBIST on the
final netlist, scan shift, SLVT share, clock tree at SS 251.0 to 317.1 ps and at FF 155.9 to 212.6
ps of insertion). The LEF abstract and the pin table written by ``make views`` are byte for byte
release 1.3's.

Bench
-----

At 31bef2c every bench run passes in Verilator and in the simulator (``make bench``, 24 runs),
in 22 s of Verilator time in all (spill 4.9 s, mapset 4.4 s, mbist 2.7 s, resets 2.5 s). At 20
queues (the copy of ``make bench-q20``, seed 1) stream, workload, spill, random, power, mbist,
mapset, resets with first_error, latency and workload_miss pass; churn fails as in every release
since 1.0, and config has no vectors for 20 queues. The first-error test's ring batch write came
from draining a deep queue of 9,000 beats, whose freed pages only just lifted the pool past 192;
with the released ingress no batch was returned at 12 queues, and release 1.3's bench failed the
same way at 20 queues. The queue now takes 12,000 beats.

The workload run prints its shortfall and no longer fails: a failing run stops sign-off's coverage
and mutant checks on every run, and the four goals judge the same figures.

Sign-off
--------

The record run ``so_rec14`` (``make signoff SIGNOFF_FLAGS=--record`` at ``31bef2c``, recorded in
``runs/signoff.rst``) ended in ``SIGNOFF OPEN``: 28 checks passed in all four modes at every
corner, and the goals check is open on the workload's four rates, each listed in
``signoff/pending``. Setup slack was +70.9 ps at SS (+731.3 ps in ``scan_shift``), hold +7.0 ps at
FF, power 127.35 mW, and the static drop 1.55, 0.77 and 1.78% on VDD, VDD_SW and VSS. The clock
tree passed with little room: slew 59.8 ps at TT against 60, and port registers within 44.4 ps of
the mean against 46.9.

Not run, and open
-----------------

* No release run: the release bars admit no open item, and the workload's four goals are open.
* The clock tree's slew (59.8 ps against 60 at TT) and port-register skew (44.4 against 46.9 ps)
  rose from release 1.3's 39.8 and 21.9 ps; the cause was not traced.
* Mutant draws other than the default were not run on release 1.4, nor ``make views-paths``.
* The global route's overflow is 1,209 tracks in its first report, against 467 for release 1.2;
  every edge keeps free tracks and detailed routing ends clean.
* The drain test of D1 passes with either of its two fixes alone.
* The near-spill exception of D5 counts seven visits, a margin over the three seen in a probe.
