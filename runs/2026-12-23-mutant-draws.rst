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

=========  ===========================  ===========================  =========================
draw       before, all / control        after, all / control         after, verdict
=========  ===========================  ===========================  =========================
default    28 of 30 / 15 of 20          28 of 30 / 15 of 20          passed
seed 11    24 of 30 (80%) / 14 of 20    25 of 30 (83.3%) / 14 of 20  fails the first bar
seed 23    25 of 30 (83.3%) / 14 of 20  26 of 30 / 15 of 20          passed
seed 37    26 of 30 / 17 of 20          28 of 30 / 17 of 20          passed
seed 59    25 of 30 (83.3%) / 16 of 20  25 of 30 (83.3%) / 16 of 20  fails the first bar
=========  ===========================  ===========================  =========================

Seeds 11 and 59 still fail the bar over all modules. Their survivors that are left are listed
below with their reasons; none of them was caught by a port-level test written here, and two were
proved equivalent by the project (the other reasons that say so are arguments).

Tests added
-----------

All go into existing runs; the bench still has its 13 runs, which took 5.5 s together in the
compiled simulator. ``power``, ``mbist`` and ``spill`` also passed in the event simulator, and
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

Caught by them: seed 11 mutant 29 (a queue compare of the scheduler's lookahead read, ``spill``);
seed 23 mutant 17 (``u_power``'s quiet count not cleared outside the drain, ``power``) and control
mutant 92 (frame table, ``spill``); seed 37 mutant 5 (MBIST drain start inverted, ``mbist``) and
mutant 10 (map miss entry, ``spill``).

The clamp check caught no mutant of these draws: seed 23 mutant 18 (clamp of ``axi_wdata`` bit
196 never closing) survived it, since the region's held write data had that bit at 0 at every
power-down of the runs.

Power-off in the bench
----------------------

The bench was to drive the region's outputs to unknown or random values while VDD_SW is off.
Sign-off's mutant and gate-level builds flatten the design, so the region's outputs have no
hierarchical name that both they and the RTL build know, and a bench that forces them does not
compile there. The bench therefore checks at the ports what the clamps lead to (above). The
four-state injection is the own check ``make check-sw-off*``, which forces every output of
``u_spill_refill`` to unknown while the region is off, on the RTL and on the synthesized, placed
and final netlists, and finds no unknown at an always-on register or block output; it does not
count for the mutant bars. This is a miss against the plan, listed.

Survivors left
--------------

Seed 11, all modules:

- 7, ``u_sched.entry_page`` loaded on any map response for its queue and page, not only while the
  entry waits for one: the map gives one DRAM page for a queue's logical page at a time, so the
  value written is the one held (argument).
- 11, clamp of ``cpl_data`` bit 84 never closing: the only reader, ``u_order.completion_data``,
  loads only when ``cpl_valid`` is high, which the same isolation enable clamps to 0 (argument;
  sign-off's proof cuts out the clamp cells, which are kit cells).
- 18, ``draining`` after the drain count step held at 1: that branch runs only while
  ``draining`` is 1, so the value is unchanged. Proved: ``make proof-mutants`` matches the
  registers of ``sq_mbist`` and of its mutated copy by name and proves every one of them and every
  output equal by induction; the same proof with ``draining`` cleared in that branch fails.
- 25, the region clock gate's test enable inverted: with ``scan_en`` low the region's clock then
  runs while its enable is low, which happens only while the region is in reset and, outside test
  mode, isolated; it shows only in test mode with the region off, which scan and BIST exclude
  (argument).
- 31, ``u_order.word_table`` leaves the page-table source without an issue when a ring read waits:
  it changes the order of page-table and ring reads on AR, which the bench does not predict.
  Not caught; a test needs a cycle-level model of that order.

Seed 11, control logic (at the bar): 90 (queue table ``leave_tail`` compare), 91 (frame table
refill-resident compare inverted), 98 (scheduler ``S_DECIDE`` match stuck at 1), 101 (lost reset
of ``u_map.miss_page``, written before read), 105 (scheduler ``S_PREFETCH`` compare in the map
push control), 110 (queue table ``take_install`` term). Not analysed further.

Seed 23, all modules (bar met): 7 (``~word_table`` in ``word_ready``), 9 (ingress
``same_queue`` read address bit), 18 (clamp of ``axi_wdata`` bit 196, above), 26 (region reorder
buffer's BIST fail bit stuck at 0 before its OR clamp: shows only with a failing macro, which the
bench cannot plant). Control (bar met): 93, 99, 101, 102, 107, not analysed further.

Seed 37 (bars met): 21 (lost reset of the MBIST run synchronizer's first stage), 22
(``refill_pulse`` term inverted); control 92, 94, 100. Not analysed further.

Seed 59, all modules:

- 9, reset of ``u_map.table_page`` lost: each entry is written before it is read (argument).
- 11, ``u_config.dropped`` bit 30 stuck at 0: a 32-bit count that no run reaches 2^30 in.
- 14, the reorder buffer wrapper's compare held off, and 20, the map tag wrapper's fail bit held in
  reset: both show only with a failing macro, which the bench cannot plant.
- 23, ``u_rst``'s inverted test mode held at 1: in test mode the select then gives ``rst_n`` or
  the synchronizer's second stage, which ``rst_n`` clears asynchronously, so the output equals
  ``rst_n``. Proved: ``make proof-mutants`` (``scripts/mutant_proof.py``) shows with Yosys, on a
  miter of the two, by induction from a start of zeros over all inputs, that every output of ``u_rst`` with the mutant
  equals the original's, with the kit's AND2 and OR2 modelled by their function and the
  asynchronous clear as logic on the flops' outputs. The same proof of a mutant that holds the
  inverted test mode at 0 fails, as it must. Sign-off's own proof cuts the kit cells out, so it
  still counts this mutant as a survivor.

Seed 59, control (bar met): 91, 100, 103, 107, not analysed further.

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

Of the survivors above, the new checks of these runs caught seed 23's 17 (power).

Release 1.1
-----------

The record run and the release run of release 1.1 (``make signoff SIGNOFF_FLAGS=--record``, then
``--release``, on a clean clone) have not been made, and two of the draws fail the first bar, so
release 1.1 is not made.
