Mutant draws beyond the default
===============================

Sign-off draws 30 mutants over all modules and 20 more in control logic; ``--seed N`` draws
others. The bars are 26 of 30 (85%) and 14 of 20 (70%). After tests were written for the default
draw's survivors (``2026-12-23-mutants.rst``), two other draws failed the first bar on a clean
build of ``3d5e6b3``. Two more draws, seeds 37 and 59, were chosen and run before any new test was
written. Each draw is ``signoff run signoff/dakara_sq.toml --only mutants [--seed N] --out
build/DIR``; "before" is the bench of release 1.0 (commit ``3d5e6b3``), "after" the bench of
commit ``5793136`` (RTL unchanged), all run on this machine four or five draws at a time.

Draws
-----

=========  =====================  =====================  =====================  =====================  ==========
draw       1.0 bench, all / ctl   5793136, all / ctl     8f67309, all / ctl     8ca8ab0, all / ctl     8ca8ab0
=========  =====================  =====================  =====================  =====================  ==========
default    28 of 30 / 15 of 20    28 of 30 / 15 of 20    28 of 30 / 15 of 20    28 of 30 / 15 of 20    passed
seed 11    24 of 30 / 14 of 20    25 of 30 / 14 of 20    25 of 30 / 14 of 20    26 of 30 / 14 of 20    passed
seed 23    25 of 30 / 14 of 20    26 of 30 / 15 of 20    27 of 30 / 15 of 20    27 of 30 / 15 of 20    passed
seed 37    26 of 30 / 17 of 20    28 of 30 / 17 of 20    28 of 30 / 17 of 20    28 of 30 / 17 of 20    passed
seed 59    25 of 30 / 16 of 20    25 of 30 / 16 of 20    26 of 30 / 16 of 20    26 of 30 / 16 of 20    passed
=========  =====================  =====================  =====================  =====================  ==========

The columns are the bench of release 1.0 (commit ``3d5e6b3``), of commits ``5793136``,
``8f67309`` and ``8ca8ab0``, the RTL unchanged throughout. The ``8f67309`` draws ran together on
this machine (``--out /var/cache/...`` folders ``m_default``, ``m_11``, ``m_23``, ``m_37``,
``m_59``), 743 to 784 s each; with that bench seed 11 failed the bar over all modules at 25 of 30
(83.3%). The ``8ca8ab0`` draws (folders ``n_default``, ``n_11``, ``n_23``, ``n_37``, ``n_59``) ran
together on a new machine of the same kind, 862 to 937 s each, and every draw meets both bars. Of
seed 11's four survivors over all modules, two are proved equivalent by the project (``make
proof-mutants``) and two are equivalent in use by argument; see below.

Release 1.2 changes the layout flow, the views and the records; its RTL and bench are those of
``8ca8ab0``. The five draws were run again on a clone of commit ``8074d19`` (release 1.2's flow),
together and beside layout runs (folders ``mut12/n_default`` to ``mut12/n_59``), 885 to 1,097 s
each. Each draw caught what the ``8ca8ab0`` column gives: default 28 of 30 and 15 of 20, seed 11
26 and 14, seed 23 27 and 15, seed 37 28 and 17, seed 59 26 and 16. Every draw passed.

Release 1.3 changes the RTL (the first-error record of ``AXI_ERRORS``) and adds to the bench,
both as patches on a copy (``eco/first_error``). The four seeded draws ran on its sources (commit
``67d5587``, whose RTL and bench the release keeps) in a working tree, two at a time beside a
record run (folders ``mut13b_s11`` to ``mut13b_s59``), 468 to 602 s each; the default draw ran in
the record run ``so_rec13``. Seed 11 caught 26 of 30 and 14 of 20, seed 23 28 and 15, seed 37 28
and 17, and seed 59 26 and 16: each at or above release 1.2's, seed 23 one more over all modules.
Their survivors are those listed below for the same seeds, less seed 23's mutant 18 (the clamp
of ``axi_wdata`` bit 196), which the ``power`` run now catches with the traffic that it makes
before its power-down to provoke errors. None lies in the new logic of
``sq_order_tracker`` and ``sq_config``, whose lines the draws reach as before, since a draw comes
from each expression's own text. The same four draws on the bench before its new test moved into
the ``resets`` run gave the same figures.

Tests added
-----------

All go into existing runs; the bench still has its 12 runs, which took 5.5 s together in the
compiled simulator before the read-back below and 13.4 s with it (``mapset`` alone 4.1 s),
measured on a machine that was synthesizing beside them. The read-back passed in both simulators
(``make bench``, all 24 runs passed). ``power``, ``mbist`` and ``spill`` also passed in the event simulator, and
sign-off's gate-level runs of the new bench passed on the synthesized and the final netlist of
``so_rel`` (``signoff run signoff/dakara_sq.toml --only gatesim --out build/so_gatesim11`` at
commit ``df87601``: 24 of 24 items).

- Every run, power monitor: while ``pwr_ack`` is high, every AXI output that the region drives
  (``axi_aw*``, ``axi_w*``, ``axi_ar*`` payloads and valids) is at its clamp value 0.
- ``+test=power``, idle power cycles: with the block idle, ``pwr_ack`` rises exactly at edge
  a + 6 and falls at a + 18 after the request register's sampling edge a, three times in a row,
  and again after drains that the request left after 3 and 4 edges, before isolation.
- ``+test=mbist``, BIST done to the edge: the status is captured as it stood half a cycle after
  edge 2780 and edge 2781 from the start of the scan that sets the run bit (neither running nor
  done; done with no failing macro), which times the end of the run and its drain exactly.
- ``+test=spill``, ``far_first``: every queue but queue 0 is now a near queue (four segments each
  at 12 queues, lookahead 15), where queues 1 to 8 were before.

- ``+test=mbist``, a run across a power cycle (commit ``8f67309``): the region is powered down from
  about edge 458 of the run's setting scan and up again from edge 560, while the second March element
  walks the rows of the region's two 64-row macros. Those macros miss the writes of most of their
  rows and the third element reads them back as 0, so the run must end with both region macros
  failing, the region powered and every always-on macro passing (status ``c005``). In silicon the
  power cycle loses the macros' contents, which fails them as well.

- ``+test=mapset``, free ring read-back (commit ``8ca8ab0``): after the run's own checks the block
  is reset and given 224 free pages. Queue 3 spills until the ring is empty and then drains, so
  that the pool returns four batches to the ring while the memory model holds their write
  responses. The first batch's response is given, queue 3 takes the pool down towards its fetch
  level, and queues 0, 7 and 1 spill on shared map sets until the pool fetches that batch back.
  The model holds each fetch's data, so the next fetch is presented 14 edges after the model
  gives it. For each of the other three batches, while queue 0 reads back pages whose map entries
  the others evicted, the model holds page-table reads until one is held and for 100 edges more.
  It then stops taking read and write addresses, so that the command register fills and
  page-table requests wait behind it, gives the held page-table data 100 edges later and the
  earlier fetch's data 200 edges after that, and takes addresses again 11, 10 or 12 edges after
  the fetch's data, so that the command register frees at, before or after the edge at which the
  next fetch is presented. The batch's write response follows 40 edges later. The
  model fails a read of a ring slot before its write's response, as before. The run fails if the
  pool never fetches a batch back, or if no page-table read was held before any of the fetches.

Caught by them: seed 11 mutant 29 (a queue compare of the scheduler's lookahead read, ``spill``);
seed 23 mutant 17 (``u_power``'s quiet count not cleared outside the drain, ``power``) and control
mutant 92 (frame table, ``spill``); seed 37 mutant 5 (MBIST drain start inverted, ``mbist``) and
mutant 10 (map miss entry, ``spill``); with the run across a power cycle, seed 59 mutant 14 (the
reorder buffer wrapper's compare held off, ``mbist``) and seed 23 mutant 26 (the reorder buffer's
fail bit stuck at 0 before its OR clamp, ``mbist``); with the read-back, seed 11 mutant 31 (the
order tracker's turn register, ``mapset``).

The clamp check caught no mutant of these draws: seed 23 mutant 18 (clamp of ``axi_wdata`` bit
196 never closing) survived it, since the region's held write data had that bit at 0 at every
power-down of the runs.

Seed 11's mutant 31
-------------------

Mutant 31, ``issue_word`` inverted in the turn register's first term: a page-table request that waits
with the turn gives it up as soon as a ring request is presented, and the ring request may then
issue in the next cycle on the hold check that was registered for the page-table request, so a
ring read can skip its own hold. Caught since commit ``8ca8ab0`` by the read-back of
``+test=mapset`` (above), which fails it with "free ring read of a slot before its write's
response" at the first of its three fetches.

No run of release 1.1's earlier bench (``8f67309``) reached it. A probe of the unmutated RTL (a
display of every cycle with the turn at the page table, a page-table request waiting and a ring
request presented, built outside the project) counted no such cycle in its 12 runs. A run tried
after that bench had been signed off (``1b8c991``) held the ring write responses and sent
power-down requests near the fetch level, withdrawn before the block stopped, so that the pool's
fetch and the map's page-table queue were both released as a drain ended. Its 77 runs, over four
versions, never came to the mutant's cycle: where the fetch waited for a drain's end, the
page-table write-back of the page just taken came four cycles after the ring read, since the map
starts an insert only outside a drain, and page-table reads that the memory gave back inside
drains did not meet the drain of the fetch. The read-back above takes the timing from the memory instead: the fetch is presented 14
edges after the earlier fetch's data, and the page-table request waits behind a full command
register, which frees when the memory takes addresses again. The same probe, rebuilt for the
new run, counted the mutant's cycle at the first of the three fetches, with the command register
freeing in that cycle; at the other two, no page-table request was waiting. The catch rests on
that one fetch: the run checks that some page-table read was held before a fetch, which the bench
can see, but not that one still waited when the fetch was presented, which it cannot, so a change
of timing elsewhere in the run could lose the catch without failing it. This is listed as a
weakness of the bench.

Power-off in the bench
----------------------

The bench was to drive the region's outputs to unknown or random values while VDD_SW is off. A
bench that sign-off runs may not reach inside the design, and sign-off's mutant and gate-level
builds flatten it, so the region's outputs have no hierarchical name there. The bench therefore
checks at the ports what the clamps lead to (above), and the injection is the own check, which does
not count for the mutant bars. This is a miss against the plan, listed.

The own check ``scripts/sw_off_check.py`` runs the block beside a twin with the same inputs and
forces every output of ``u_spill_refill`` (on a netlist, every net that leaves the region's fence)
from two edges after ``pwr_ack`` rises until the request falls, with ingress, egress, configuration
packets and JTAG going on, twice, the second time through a core reset with the region off.

- Unknown (``make check-sw-off*``): no always-on register or block output unknown where the twin's
  is known; RTL and the synthesized, placed and final netlists.
- Random (``make check-sw-off-random``, ``check-sw-off-final-random``, commit ``6d315ba``): the forced
  outputs take new random values at every rising edge, and every always-on register and every block
  output must equal the twin's at every falling edge. On the RTL: 631 always-on register variables and
  arrays, 26 region outputs, 12,585 cycles, passed in 1 s. On the final netlist of ``so_rel``: 117,842
  cells, 22,267 always-on registers, 932 region output nets and 64 clamp enable nets, passed in 75 s.
  ``make check-sw-off-random-bad`` forces the clamps open as well and must fail; it fails from the
  first forced cycle on (AXI outputs, then always-on registers such as ``u_iso.w_skid`` and
  ``u_order.completion_error`` differing from the twin's, and a design assertion), until the bench
  stops at 200 errors.

Survivors left
--------------

Seed 11, all modules:

- 7, ``u_sched.entry_page`` loaded on any map response for its queue and page, not only while the
  entry waits for one: the map gives one DRAM page for a queue's logical page at a time, so the
  value written is the one held (argument).
- 11, clamp of ``cpl_data`` bit 84 never closing: the only reader, ``u_order.completion_data``,
  loads only when ``cpl_valid`` is high, which the same isolation enable clamps to 0. Proved:
  ``make proof-mutants`` (proof ``completion_clamp``) joins the clamp group and ``sq_order_tracker``
  in one module, whose completion inputs come through the clamp, and proves with registers matched
  by name, by induction over all inputs, that every register and output of ``u_order`` equals the
  original's with bit 84 passed unclamped; the same proof with ``cpl_valid`` passed unclamped fails.
  Sign-off's own proof cuts out the clamp cells, which are kit cells, so it counts a survivor.
- 18, ``draining`` after the drain count step held at 1: that branch runs only while
  ``draining`` is 1, so the value is unchanged. Proved: ``make proof-mutants`` matches the
  registers of ``sq_mbist`` and of its mutated copy by name and proves every one of them and every
  output equal by induction; the same proof with ``draining`` cleared in that branch fails.
- 25, the region clock gate's test enable inverted: with ``scan_en`` low the region's clock then
  runs while its enable is low, which happens only while the region is in reset and, outside test
  mode, isolated; it shows only in test mode with the region off, which scan and BIST exclude
  (argument). The region's registers reset synchronously, so with the mutant they take their reset
  values while the region is off, where they would otherwise hold; the clamps hide that outside
  test mode, and power-up clocks the region 16 cycles in reset either way. Sign-off's set-aside
  analysis, which leaves ``test_mode`` free, found an output that differs 23 cycles from a start
  of zeros.

Seed 11, control logic (at the bar, 14 of 20):

=======  ==================================================  =====================================
mutant   change                                              reason
=======  ==================================================  =====================================
90       queue 3's ``leave_tail`` compare held at 0          equivalent in use: the stale
                                                             ``tail_frame_valid`` feeds only the
                                                             link of the next segment event, which
                                                             always takes the head frame
91       frame 12 reads as resident in every state           reachable: only a search whose key
                                                             matches frame 12's stale owner while a
                                                             lower frame holds the live copy; no
                                                             run is known to build that history
98       spill turn updated every cycle, not at the          reachable: the queue that just
         decision                                            spilled keeps the turn, which changes
                                                             which queue spills on AW; the bench
                                                             does not check that order
101      reset of ``u_map.miss_page[1]`` lost                equivalent in use: every read is of
                                                             an allocated entry, written by the
                                                             miss that allocates it. Proved after
                                                             release 1.1 (proof ``map_miss_page``,
                                                             below)
105      no next-page lookup after a refill at segment 0     reachable: only the time of a
                                                             page-table read and the map's
                                                             replacement state change; no check
                                                             looks at either
110      queue 8's install lost when its head crosses in     reachable: queue 8 then stalls; the
         the same cycle                                      crossing sweep of ``spill`` runs on
                                                             queue 4 only
=======  ==================================================  =====================================

Seed 23, all modules (27 of 30): 7 (``~word_table`` inverted in ``word_ready``, which moves the limit
of four page-table reads onto ring reads, so a ring read waits while four page-table reads are
outstanding; only AXI timing changes, and no run is known to reach that state), 9 (write buffer
entry 0 compared with entry 1's queue match in place of entry 3's, so a queue's beats can be written
out of order; the beat compare would fail if the queue read the late beat first, which needs three
egress reads of one bank in a row, and no run builds it) and 18 (clamp of ``axi_wdata`` bit 196,
above). Control (15 of 20):

=======  ==================================================  =====================================
mutant   change                                              reason
=======  ==================================================  =====================================
93       queue 9's ``count_in_wraps`` cleared in every       long count: shows in ``QCOUNT`` after
         cycle                                               4,194,304 beats into queue 9
99       ``u_order.engine_idle`` held at 1                   reachable: a request handed to the
                                                             order tracker in the two cycles
                                                             before a drain would reach AXI as the
                                                             region is isolated, which the power
                                                             monitor reports; every power-down of
                                                             the bench starts idle or with
                                                             transfers already in flight
101      write buffer never records that entry 1 holds       reachable: as mutant 9
         entry 2's queue
102      ``map_req_ready`` ignores a full request register   reachable: an insert held by a drain
                                                             is lost if a refill link removes a
                                                             page in the same drain; no run is
                                                             known to fall in that window
107      tag 8's address cleared one cycle after issue       reachable: tag 8 is used only while
                                                             tags 0 to 7 are in flight; a
                                                             page-table read on it then takes the
                                                             wrong lane; no run is known to reach
                                                             that
=======  ==================================================  =====================================

Seed 37 (both bars met, 28 of 30 and 17 of 20):

=======  ==================================================  =====================================
mutant   change                                              reason
=======  ==================================================  =====================================
21       reset of the MBIST run synchronizer's first stage   special input: shows only with the run
         lost                                                bit set in the last cycle of a core
                                                             reset, as a one-cycle shift of the
                                                             BIST start
22       ``refill_pulse`` counts segment write completions   reachable: ``REFILLS`` then copies
                                                             ``SPILLS``; every register check is
                                                             made with the queues drained, where
                                                             both are equal
92       reset of refill entry 7's beat count lost           equivalent in use: every take clears
                                                             it, and it is read only in flight.
                                                             Proved after release 1.1 (proof
                                                             ``sched_entry_written``, below)
94       write buffer ordering between entries 3 and 2       reachable: as seed 23's mutant 9,
         dropped                                             with a full write buffer while egress
                                                             holds one bank
100      a refill decision overwrites the second search      equivalent in use: every search with
         key                                                 a stale key has its result ignored
=======  ==================================================  =====================================

Seed 59, all modules:

- 9, reset of ``u_map.table_page[3]`` lost: each entry is written before it is read. Proved after
  release 1.1 (proof ``map_table_page``, below).
- 11, ``u_config.dropped`` bit 30 stuck at 0: a 32-bit count that no run reaches 2^30 in.
- 14, the reorder buffer wrapper's compare held off: caught by the run across a power cycle.
- 20, the map tag wrapper's fail bit held in reset: shows only with a failing always-on macro, which
  the bench cannot plant (the power cycle fails only the region's macros).
- 23, ``u_rst``'s inverted test mode held at 1: in test mode the select then gives ``rst_n`` or
  the synchronizer's second stage, which ``rst_n`` clears asynchronously, so the output equals
  ``rst_n``. Proved: ``make proof-mutants`` (``scripts/mutant_proof.py``) shows with Yosys, on a
  miter of the two, by induction from a start of zeros over all inputs, that every output of ``u_rst`` with the mutant
  equals the original's, with the kit's AND2 and OR2 modelled by their function and the
  asynchronous clear as logic on the flops' outputs. The same proof of a mutant that holds the
  inverted test mode at 0 fails, as it must. Sign-off's own proof cuts the kit cells out, so it
  still counts this mutant as a survivor.

Seed 59, control (16 of 20):

=======  ==================================================  =====================================
mutant   change                                              reason
=======  ==================================================  =====================================
91       bank 2 low's output register loads every cycle      equivalent in use: egress and the
                                                             spill reader sample it only in the
                                                             cycle after their own read
100      a far candidate below ``spill_lo`` no longer        reachable: needs a lookahead lowered
         blocks near spills                                  under an open spill window while
                                                             another queue holds the turn
103      a waiting map request follows the scheduler's       reachable: a lookup waiting behind a
         queue                                               stalled one goes out for the wrong
                                                             queue and its refill hangs, which the
                                                             drain time-out reports; no run is
                                                             known to reach it
107      reset of ``table_page[3]`` lost                     equivalent in use: as mutant 9; the
                                                             same change, proved with it
=======  ==================================================  =====================================

The default draw's control survivors 90, 92, 100 and 106 are reasoned in ``2026-12-23-mutants.rst``.
Its 109 (frame 43 held resident after a spill or free) is reachable: a later search can return
frame 43 for a segment that it no longer holds, and the queue stops at that boundary if its next
segment is linked while the head is still in the refilled one; the runs' heads wait for each
refill.

Every reason above comes from reading the RTL at the mutated line; none was simulated or proved
beyond the proofs of ``make proof-mutants``. Those marked reachable are weaknesses of the
bench: each needs a run that builds its scenario, and none was written for release 1.1.

Proofs of lost resets
---------------------

These were written after release 1.1 and are not part of its sign-off. Seed 11's control mutant 101
drops the reset of ``u_map.miss_page[1]``. Seed 59's mutant 9 and control mutant 107 are both
compiled by Yosys as the same change: the reset of ``u_map.table_page[3]`` dropped. Sign-off's own
proof cuts out the map cache's macro wrappers, so their read data are free in each copy, and it
did not decide these mutants. ``make proof-mutants`` (``scripts/mutant_proof.py``, proofs
``map_miss_page`` and ``map_table_page``) cuts the two wrappers out of both copies of
``sq_map_cache`` as well. Here the read data and fail bits are inputs that the copies share, and
what each copy drives into the wrappers is an output that must be equal. A wrapper's outputs depend
only on what it was driven with, so this covers every content of the macros.

The registers of the two copies are matched by name, all but the mutated entry. One more output
carries an invariant over that entry, matched like the others, so that the induction may assume
it in the cycles before and must prove it in the next:

- ``miss_page[1]`` where ``miss_allocated[1]`` is set. The entry is read only when a fill starts,
  from an allocated and answered entry, or in a compare gated by the same bit, and the miss that
  allocates it writes it.
- ``table_page[3]`` while entry 3 lies between the pop and the push pointer of the page-table
  request queue. This leans on the relation that the push pointer minus the pop pointer equals
  the count modulo 4. The mutated copy drives the relation's violation on an output matched to
  the gold copy's constant 0, so the relation too is proved in every cycle.

Seed 37's control mutant 92 lets refill entry 7's beat count (``u_sched.entry_written[7]``) go on
counting the entry's writes while ``rst_n_sync`` is low, where it should be cleared. Proof
``sched_entry_written`` builds the mutated copy of ``sq_spill_sched`` with that update in reset. It
leaves ``entry_written[7]`` unmatched, and matches the invariant "``entry_written[7]`` while entry 7
is not free". The take that moves the entry out of ``ENTRY_FREE`` clears the count, and the count is
read only in ``ENTRY_INFLIGHT``. The scheduler has no macro, so nothing is cut.

The map cache's two proofs pass (``equiv_induct -seq 2``) in about 7 s each, and the scheduler's
in about 100 s. Each of the three fails with its invariant output held at 0. ``map_miss_page``
also fails with the invariant unmasked, and ``map_table_page`` fails without the relation. Each
fails too for a wrong mutant, which ``make proof-mutants`` runs and requires to fail: for the map
cache, one that writes the entry with its lowest bit inverted; for the scheduler, one that counts
one write too many on entry 7. The proofs start from equal registers, as after a reset. The
module's ``rst_n_sync`` is an input of the proof, so they cover resets in mid-traffic.

Resets in mid-traffic
---------------------

- ``rst_n`` alone: ``+test=resets`` asserts it with bursts in flight on both AXI channels and
  checks an ingress transfer at the first edge after the synchronized release; a second, short
  reset during egress; ``+test=spill`` resets with the map in use; ``+test=power`` with the region
  off.
- ``jtag_trst_n`` alone: ``+test=resets`` asserts it while queues 0 to 3 move through DRAM, then
  reads IDCODE in the first TAP access after the release; ``+test=mbist`` stops running BISTs.
- The region's reset alone (a power cycle): ``+test=power`` powers down with refills, spills and
  write-backs in flight and reads ``REG_STATUS`` after power-up; the idle power cycles time
  ``pwr_ack`` to the edge at both ends of the region's reset. No run presents an AXI access in the
  first cycle after the region's reset ends, since the block starts that traffic itself.

Of the survivors above, the new checks of these runs caught seed 23's 17 (power). The run across a
power cycle (``+test=mbist``) also resets the region in mid-run, with the BIST sequencer still
accessing its macros; it caught seed 59's 14 and seed 23's 26.

Reset mutants still alive after these runs: default 0 (a frame's state) and control 106
(``u_map.compare_valid``), each acting only with a one-edge reset in test mode (reasoned in
``2026-12-23-mutants.rst``); seed 11 control 101
(``u_map.miss_page``: every read is of an allocated entry, argument); seed 23 control 93
(``count_in_wraps``), 101 (``u_ingress.same_queue``) and 107 (``u_order.entry_addr``); seed 37 21 (the
MBIST run synchronizer's first stage), control 92 and 94; seed 59 9 and control 107 (``u_map.table_page``:
every read is of a pushed entry, argument). The resets in mid-traffic above do not catch them; those
without a reason here were not analysed.

Release 1.1
-----------

Release 1.1 carries these tests with the RTL, constraints and layout of release 1.0. A first
record of it, commit ``1b8c991`` with the bench of ``8f67309`` (record run ``so_rec11``, release
run ``so_rel11``), ended in ``SIGNOFF PASS`` with the default draw at 28 of 30 and 15 of 20, but
seed 11 failed the bar over all modules at 25 of 30. With the read-back of ``8ca8ab0`` every draw
named here meets both bars, and release 1.1 is commit ``9ce8c59`` (record run ``so_rec11b``,
release run ``so_rel11b``, ``signoff.rst``).
