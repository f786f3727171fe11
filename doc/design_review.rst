Dakara-SQ design review
=======================

The design was reviewed before its RTL was written, by working concrete
cases through it and recomputing its budgets. Each row below is a fault
shown by such a case, with the fix that the design now carries and the
test or run that covers it. Findings O1 to O5 concern ordinary operation,
L1 to L5 limits, errors and mode changes, and B1 to B4 the budgets. R1 to
R5 came from a second review of the same kind. F1 to F8 were found by going
through the RTL once it was written, and each carries its status. A fault
is high when the block loses data, hangs or misses a stated target, medium
when a margin or an estimate is at risk, and low when it costs only DRAM
bandwidth or concerns the documents.

Bench runs are named by their ``+test`` argument. ``make model`` runs the
protocol models, and sign-off and the flow give the remaining figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - With 2 KiB frames and 16 queues, one beat sent to each queue in turn
       leaves all 16 frames holding partial head and tail pages. The only
       page left to spill is a head and tail page, and its queue can then
       neither take its next beat nor get its head back. It stops for good.
     - high
     - 64 frames of 512-byte segments. Head and tail segments are never
       spilled, and four frames are reserved for refill.
     - ``spill`` (one segment in each queue, then spilling under pressure
       with one queue streaming out), deadlock check of the message model
   * - O2
     - A single queue lost 2 cycles at each page crossing for the frame
       lookup, and 64 beats took 66 cycles (33.1 GB/s against 34.1).
       Ingress lost the same at allocation.
     - high
     - Resident segments are linked frame to frame, and ingress takes
       frames from a prefetched free-frame FIFO. Neither crossing costs a
       cycle.
     - ``stream`` (1,024 beats of one queue through 64 crossings, failing
       on any idle cycle), ``workload`` (34.1 GB/s each way)
   * - O3
     - With ``out_ready`` registered, a transfer at edge n is seen at
       n + 1, so a beat is sent twice or ``out_valid`` drops every other
       cycle (17 GB/s). A registered AXI ready repeats a W beat past the
       end of its burst.
     - high
     - ``out_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready``
       drive only the load enables of their output registers.
     - ``random`` (random and back-to-back ready on egress and on all
       AXI channels, with the AXI checks of W beats per burst and of valid
       and payload held until ready), sign-off timing of these inputs
   * - O4
     - A spill insert and a refill fill on one map set, one cycle apart,
       each rewrite both ways from a copy read before the other's write.
       The first entry is lost, and a later refill reads a stale
       page-table entry.
     - high
     - An operation whose set matches that of any operation in the
       access, compare or update stage is held, and none starts while an
       update holds the macros' single port.
     - map pipeline model (its variant without the interlock loses an
       update), ``mapset`` (three queues whose pages share sets 0 to 7,
       with refills that miss), interlock assertion in the map
   * - O5
     - With one page of lookahead, a queue more than 512 pages deep misses
       the map on each refill. The page-table read and the data latency
       leave the consumer waiting 64 to 190 cycles a page, and egress
       falls to 0.89 to 0.95 beat a cycle.
     - high
     - A lookahead of 8 segments (configurable) ahead of the head, and the
       next page looked up as soon as a refill starts at segment 0 of a
       page.
     - ``workload_miss`` (34.1 GB/s egress with refills that miss)
   * - L1
     - The last R beat of a refill arrives, the drain sees no AXI
       transfer outstanding and isolates the region while the beats are
       still in the reorder buffer. The frame stays part-filled. A
       write-back queued in the region but not yet issued is lost the same
       way.
     - high
     - The drain also waits for empty staging and reorder buffers and
       for as many completions as requests handed to the region.
     - ``power`` (power-down with refills, spills and a write-back in
       flight, then checked traffic)
   * - L2
     - A core reset in mid-burst leaves the NoC with a partial W burst
       and late responses on IDs that the block reuses. The synchronous
       reset also left ``in_ready`` high at the first edge of reset, and a
       beat was taken and lost.
     - high
     - ``rst_n`` also resets the NoC port. The reset synchronizer's
       output, asserted asynchronously, holds ``in_ready``, ``out_valid``
       and the AXI valid and ready outputs low.
     - ``resets`` (core reset with a partial W burst in flight, TAP reset
       alone in mid-traffic, a beat presented through the reset that must
       transfer at the first edge after the release), reset gating check
       in every run
   * - L3
     - A core reset while VDD_SW is off either opens the clamps onto the
       unpowered region (X on ``axi_awvalid`` and refill data) or, with
       the other reset value, never powers the region up when
       ``pwr_req`` is low.
     - high
     - ``u_power`` resets to isolated, sets ``pwr_ack`` to ``pwr_req``
       after the release and powers up only if ``pwr_req`` is low.
     - four-state simulation with ``rst_n`` pulsed while VDD_SW is off,
       ``power`` (core reset while off with ``pwr_req`` toggled, region
       kept off after the release, and a core reset with ``pwr_req`` low)
   * - L4
     - The isolation register is a scan flop. In shift it closes the
       clamps on ``scan_out[14]`` and ``scan_out[15]`` about half the
       time. In BIST with the region isolated, the region's fail bits are
       clamped to 0 and two untested macros pass.
     - high
     - The isolation enable is gated off by ``test_mode``. Scan shift and
       BIST require VDD_SW on. The region's fail bits clamp to 1, and the
       BIST status shows the region's power state.
     - scan shift simulation through all 16 chains, ``mbist`` (a run with
       the region isolated and ``test_mode`` 0 sets both region fail bits)
   * - L5
     - A partial tail page was spilled while one of its beats still waited
       in the write buffer, and the beat landed in another queue's frame.
     - medium
     - None beyond O1, because head and tail segments are never spilled.
     - ``spill`` (a queue that empties at its tail frame while others
       stream and keep the banks busy)
   * - B1
     - A W register in the region, its clamp near the region's north edge
       and 55 um back down to the pin cost about 272 ps of the 395 ps left
       by the 515 ps budget, before the region registers' skew.
     - medium
     - The AXI output registers stand in AON after the clamps and drive
       their pins over the region. The ready inputs reach them the same
       way.
     - sign-off timing of all ``axi_*`` ports, port-register clock check
   * - B2
     - 14,000 scan flops alone take 5,100 um2. Cells come to about
       9,000 um2 and a 298 x 149 um die starts at 56%. The macros have
       1,792 input pins, not 1,100.
     - medium
     - The outline is sized from the synthesized netlist, and three delay
       cells are allowed on each SRAM input. At ``QUEUES`` = 12 the netlist
       has 90,537 cells, and the die is frozen at 356.40 x 178.20 um.
     - area of ``make synth``, utilization in the floorplan check
   * - B3
     - The workload's spill and refill floor of 8.5 GB/s was half their
       full rate. The IR check at 2.4% therefore did not cover 1.25 times
       full activity and understated the load on the two VDD_SW bumps.
     - medium
     - The workload runs spill and refill at their full rate (0.5 beat a
       cycle each) with a 100-cycle DRAM model, and the goals are 15 GB/s
       each.
     - ``workload`` (spill and refill figures), sign-off power and IR drop
       on its activity
   * - B4
     - With 16 queues eligible, round-robin serves a queue about 21 edges
       after its ``out_qready`` was sampled, past the 8-cycle bound.
     - medium
     - The bound is measured with no other queue eligible. The wait for
       the round-robin turn, at most ``QUEUES`` - 1 turns of other queues
       and one of the reply FIFO, is stated apart.
     - ``latency`` (all queues and bank phases, no other queue eligible),
       ``random`` (assertion of at most ``QUEUES`` - 1 turns of other
       queues)
   * - R1
     - A queue whose head reaches its tail looks empty and frees its tail
       frame while an accepted beat for that frame still waits in the
       write buffer. The beat is then written into a frame that another
       queue may own.
     - high
     - A frame is freed only after egress has picked all 16 of its beats.
       A partly filled tail frame stays with its queue.
     - ``spill`` (a queue that empties at its tail frame while others
       stream), frame assertions in the RTL
   * - R2
     - Refill empties a queue's spill window, and the DRAM page returns to
       the pool. The queue's next spill in the same logical page still
       writes into that page, which may by then belong to another queue.
     - high
     - When a spill window empties, its DRAM page is freed and the spill
       page is marked invalid. The next spill takes a new page and
       rewrites the map entry, even in the middle of a logical page.
     - ``spill`` (a queue drained dry each round under pressure until a
       logical page spills into a second DRAM page), DRAM ownership check
       in every run, message model (its variant without the invalid spill
       page fails)
   * - R3
     - With many queues active, all resident middle segments can lie
       within their queues' lookahead, and none may be spilled. Frames run
       out and ingress hangs with DRAM empty.
     - high
     - When fewer than 8 frames are free and a round of ``QUEUES`` + 1
       visits has applied no spill, any complete middle segment adjoining a
       spill window may spill, at either end and at any distance beyond the
       segment after the head. From then until frames recover, refill
       brings back only each queue's next segment. At 20 queues the
       refill reserve is three frames (F1).
     - ``spill`` (twelve queues of five segments, then more ingress,
       failing on a hang), deadlock check of the message model (its
       variant without near spills hangs)
   * - R4
     - Beats already in the egress pipeline leave after ``out_qready``
       falls. A consumer with no room for them blocks the shared port.
     - medium
     - At most 8 beats of a queue follow the first edge at which its bit
       is sampled low, because egress holds 8 credits for the beats picked
       and not yet transferred. A consumer keeps room for 8 beats, as the
       interface states.
     - ``random`` (consumers that keep exactly the room for 8 beats after
       the edge that samples their bit low), check of the bound in every
       run
   * - R5
     - The map's tags are not cleared. After reset or BIST the tag macro
       holds arbitrary valid entries. A lookup can hit one and refill from
       a wrong page, and an eviction can write a page-table
       entry that the block did not create.
     - high
     - After core reset and after every BIST run the map writes invalid
       tags to all 256 sets and holds map operations until done. Ingress
       and egress go on meanwhile.
     - ``spill`` (a core reset with the map in use, then write-backs that
       must name entries made since the reset), ``mbist`` (traffic after a
       run and ``rst_n``)

Findings in the RTL
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 15 18

   * - id
     - failing case
     - severity
     - fix
     - status
     - covered by
   * - F1
     - At ``QUEUES`` = 20 ingress can stop with DRAM empty. A queue keeps
       its head segment, the segment after it and its tail segment, so
       twenty queues of three frames hold all 60 frames that ingress may
       take, and no segment may spill.
     - high at 20 queues, none at 12
     - The refill reserve is 64 - 1 - 3 x ``QUEUES`` frames where that is
       less than four, three at 20 queues. Ingress can then take 61 frames,
       so one queue holds four and offers a segment to spill.
     - fixed in the RTL (``sq_frame_table``), unchanged at 12 to 19 queues
     - ``make bench-q20`` (``spill``, ``churn`` and ``random`` at 20
       queues, with every queue at three frames and then more ingress in
       ``spill``). ``spill`` and ``random`` pass. ``churn`` fails, because
       it runs with DRAM off and keeps the backlogs of the queues already
       churned, which at 20 queues fill the buffer. It fails the same way
       before the change (``runs/2026-12-23-scheduler-findings.rst``)
   * - F2
     - The message model spares only the head and tail segments from
       spill and has neither the margin of the segment after the head nor
       the limit on refill after a near spill. With the margin it
       deadlocks at 6 and 7 frames and passes at 8.
     - medium
     - Add the margin and the refill limit to the model and give it 8
       frames.
     - fixed in the model, which passes with 8 frames and hangs with DRAM
       empty at 6 and 7
     - message model (``make model``), queues of three segments at 7
       frames (F1, no testbench run at ``QUEUES`` = 12)
   * - F3
     - The count of visits that allows near spills takes in visits that
       found a far candidate but had no staging slot or no free place among
       the waiting spills. Near segments can then spill while far ones
       exist, and refill is cut back to each queue's next segment.
     - medium
     - Count only visits whose queue offered no far candidate. A visit
       whose queue offers one clears the count and the permission.
     - fixed in the RTL (``sq_spill_sched``)
     - ``far_first`` block of ``spill`` (also ``+test=far_first``), which
       fails before the fix with 24 near segments spilled
   * - F4
     - Refill may fetch again a segment that was just spilled. Once near
       spills are allowed, the frame that a near spill frees can end the
       refill limit, refill brings the segment back and frames are short
       again, so with consumers stopped spill and refill never come to
       rest.
     - medium
     - Take near candidates only while the free frames, with those that
       applied spills will still free, are fewer than seven, so that a near
       spill leaves frames short and the refill limit in force. A segment
       that spilled near is fetched again only after ingress or egress has
       changed the frame count.
     - fixed in the RTL (``sq_spill_sched``)
     - ``spill``, eight queues at rest with their consumers stopped, which
       must issue no AXI address in 6,000 cycles and issues 119 before the
       fix
   * - F5
     - The grid study gave 13.2 mV on VSS at 112 mW. Scaled linearly to
       150 mW, the upper estimate of the block's power, the drop is
       17.7 mV, above the 16.8 mV limit.
     - medium
     - Measure the power from the workload run's activity and judge the
       grid at that power.
     - closed. The workload run's activity gives 126.1 mW at TT, and the
       sign-off drop at that power is VDD 1.67%, VDD_SW 0.77% and VSS 1.84%
       (12.8 mV), against 2.4%. At 1.25 times (157.6 mW) VSS is 2.29%
       against 3%.
     - sign-off ir and power in ``so_final``, ``make check-ir``
   * - F6
     - The specification gave 1, 2, 3 and 4 as queues with equal bank
       hashes. By h(q) = q[1:0] XOR q[3:2] XOR {0, q[4]}, the queues of
       the build with h(q) = 1 are 1, 4 and 11.
     - low
     - The example gives 1, 4 and 11.
     - fixed in the specification
     - none, checked against the hash in ``sq_ingress`` and ``sq_egress``
   * - F7
     - The specification gave two netlist sizes (87,414 and 87,381 cells)
       and derived the area and power from them.
     - low
     - One size, that of ``make synth`` at ``QUEUES`` = 12 (90,523 cells,
       25,211 registers, 29,309.3 um2), from which the area, scan chains
       and power are derived again.
     - fixed in the specification
     - ``make synth``
   * - F8
     - A chained spill, one that extends an open window at ``spill_hi``,
       may be a near segment.
     - low
     - None, because the RTL takes a near segment at ``spill_hi`` only
       once near spills are allowed.
     - open, not applicable to the RTL as built. It applies only if the
       scheduler's chain rule changes.
     - none

The first-error record
----------------------

Release 1.3 changes the RTL for C1, a finding of a review of release 1.2.
The change's specification (spec, First error) was then reviewed before
its RTL was written, by hunting faults across reset, VDD_SW off and
power-up, BIST, scan shift and errors close together on B and R. E1 to E12
are that review's findings. The completion orders of E1 and E2 were settled
by simulating ``sq_spill_refill`` alone, and the rest by reading the RTL.
``first_error`` is the test that follows ``resets`` in that bench run
(``+then=first_error``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Software that sees ``AXI_ERRORS`` rise cannot tell which transfer
       failed, so it cannot tell which queue's data is suspect, or which
       DRAM page or ring batch to retire. The data of a failed read is used
       as it is, and [63:32] read 0.
     - medium
     - ``AXI_ERRORS`` [63:32] holds the first failed transfer since
       ``rst_n``: valid, channel, kind, AXI ID and address bits [33:11]
       (patch ``eco/first_error/rtl.patch``, layout change
       ``flow/change/apply.tcl``)
     - ``first_error`` (each kind of transfer in turn, a later error, a B
       and an R error in one cycle), ``random`` (all 64 bits against the
       first error), sign-off ``equiv`` and ``rtl`` on the changed layout
   * - E1
     - The draft held a B error that arrives before a segment read
       completes as the first. The region prefers a done segment read to a
       waiting write, so a B sampled one or two cycles after beat 15 still
       completes after the segment read.
     - medium
     - "First" is defined as the order of the completion channel, and the
       rule is stated (spec, First error). No RTL change.
     - ``first_error``, the bench's order rules in ``random``
   * - E2
     - A B error sampled one cycle before a word read's R error completes
       after it.
     - low
     - Stated in the specification and the interface.
     - ``first_error`` (B and R in one cycle)
   * - E3
     - Two segment reads done in one cycle complete lowest reorder slot
       first, not lowest tag.
     - low
     - Stated.
     - none at the ports; the bench accepts either of two errors whose
       order the ports cannot decide
   * - E4
     - ``test_mode`` opens the clamps. ``rst_n`` released with
       ``test_mode`` still high after a shift lets the region's shifted
       completion register reach ``u_order`` for two edges, which can set a
       made-up record and count up to 2. The hazard exists in release 1.2
       for the counter and ``u_sched``.
     - medium
     - ``test_mode`` must be 0 before ``rst_n`` is released after scan
       (integration notes, Scan). No RTL change.
     - none; an integration rule
   * - E5
     - The draft tied BIST to ``test_mode`` high, but a BIST run with
       VDD_SW off keeps it at 0. Nothing of BIST reaches the completions.
     - low
     - Stated: BIST does not change the record, and the ``rst_n`` after a
       run clears it.
     - ``mbist`` (unchanged)
   * - E6
     - The draft named ``jtag_tck`` for the TAP's reset.
     - low
     - ``jtag_trst_n``, which leaves the record alone; ``rst_n`` clears it
       in test mode too.
     - ``resets`` (unchanged)
   * - E7
     - A hand-made clock gate on the 32 flops would need the reset in its
       enable, or ``rst_n`` could not clear them.
     - low
     - None needed: synthesis of the changed RTL gives the record no clock
       gate, and the patch keeps a load enable with the reset in it.
     - ``first_error`` (reset between kinds), sign-off ``equiv``
   * - E8
     - The 16-to-1 choice loads ``completion_tag`` and the ``entry_addr``
       flops, and 32 new flops lengthen the scan chains.
     - low
     - The patch decodes the tag first, so each tag bit gets 3 to 5 loads.
       The flops are spread over the 14 always-on chains so that their
       lengths stay within one flop, and the chain table is updated.
     - ``make check-scan``, the eco's timing
   * - E9
     - [54:32] is a DRAM page number only for segments and locates a
       transfer only within one 16 GiB window.
     - low
     - Named "address bits [33:11]", with both limits stated.
     - none
   * - E10
     - A queue number needs 5 bits at 20 queues.
     - low
     - Corrected, and the page-table queue is given from the address.
     - none
   * - E11
     - Only ``rst_n`` re-arms the record, the counter wraps under it, and
       the ``ID`` version is unchanged.
     - low
     - Stated in the interface.
     - none
   * - E12
     - The model and the bench compare ``AXI_ERRORS``, so the random run
       fails once the record exists unless they learn it.
     - low
     - The model predicts the record, and the bench compares all 64 bits
       where errors are injected.
     - ``random``, ``first_error``, ``power``

Defects found at the ports
--------------------------

Release 1.4 mends D1 to D8, found by driving the block at its ports against
the requirements, the specification, the interface and the integration
notes. Each test failed on release 1.3's design and passes on release 1.4's
(``runs/2026-12-25-release-1.4.rst``). Release 1.5 mends D9; its test fails on
release 1.4's design and passes on release 1.5's
(``runs/2026-12-25-release-1.5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A spill whose map lookup answers after ``drain`` rises is applied with
       ``pwr_ack`` high, and at power-up the region takes its command in the
       edge before the clamps open, so the same AW goes out twice.
     - high
     - The lookup wait returns to idle while ``drain`` is high, and the
       command and staging valids into the region are gated while it is
       isolated.
     - ``power`` (``power_cycles_in_spill``); it passes with either fix alone
   * - D2
     - A ``pwr_req`` first sampled at edge k + 1 is never acknowledged.
     - high
     - ``pwr_ack`` is set in ``OFF`` while the request is high.
     - ``power`` (``request_at_release``)
   * - D3
     - BIST restarted by ``rst_n`` reads both region macros failing.
     - medium
     - The march waits until the region is powered, or off with the request
       high.
     - ``mbist`` (``bist_after_reset``)
   * - D4
     - After ``dram_enable`` falls, page-table writes and segment transfers go
       on, with a ``PT_BASE`` written since.
     - high
     - The map and pool offer no request while it is 0, and the scheduler
       starts no lookup, read or prefetch.
     - ``mapset`` (``dram_off_in_traffic``)
   * - D5
     - Ingress stops while another queue drains through refill, with no
       spill.
     - high
     - A far candidate that loses to its queue's refill restarts the near
       count only for seven visits after the last far spill.
     - ``spill`` (``near_while_refilling``)
   * - D6
     - With every consumer stopped, spill and refill move the same segments
       for ever (F4).
     - medium
     - Near spills only while the free frames, with those that applied
       spills will free, are fewer than seven.
     - ``spill`` (``rest_with_consumers_stopped``)
   * - D7
     - Queues fed in short bursts stream at 0.80 to 0.89 beat a cycle, and the
       workload misses its rates with DRAM at 100 cycles.
     - high
     - Ingress writes any entry whose bank is free and publishes in order;
       staging slots are freed at the last W beat. The workload stays short
       (open).
     - ``stream``; ``workload`` and its goals
   * - D8
     - No sign-off mode times ``scan_en``, and ``rst_n`` in test mode has no
       hold check while the notes allow a synchronous change.
     - medium
     - ``scan_shift`` leaves ``scan_en`` free, and the tester changes
       ``rst_n`` in test mode only with ``clk`` stopped.
     - sign-off ``slack`` and ``constrained``
   * - D9
     - At 20 queues ingress stops while one queue drains through refill,
       until that queue is empty: its refills take every frame that egress
       frees, and the other queues hold three frames each, which offer no
       spill.
     - high
     - A refill two or more segments beyond its queue's head takes a frame
       only while more frames than the reserve and one are free.
     - ``make bench-q20-refill`` (``refill_stop`` at 20 queues, queue 0, 9
       and 19), in continuous integration and as the own test of sign-off's
       fault ``refill_takes_ingress_frame`` (passed in ``so_rec15``); the
       layout's patch, by sign-off's ``equiv`` and ``rtl`` in ``so_rec15``

Changes since the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - The reset synchronizer is one chain of two flops, the port gates take
       its second stage, and the test-mode bypass is built of kit AND2 and
       OR2 cells.
     - The sign-off crossing check allows a first stage to feed one flop
       only, and synthesis had merged the bypass into a gate whose consensus
       term let ``rst_n`` through with ``test_mode`` low.
   * - The VSS straps of the switched region are joined to the core's on M8
       and M9, narrow macros have M5 straps of their own, and the M3 to M5
       via stacks are split at M4.
     - The VSS drop was 3.10% against 2.4%, and the long M4 bars of the via
       stacks broke the deck's M4 width rule (``runs/2026-12-22-vss-drop.rst``,
       ``runs/signoff.rst``).
   * - Beat b of queue q lies in bank b[1:0] XOR h(q).
     - Queues fed in turn no longer meet on one bank and fill the write
       buffer (specification, Storage).
   * - The map has a request register and three stages (access, compare,
       update), with the set interlock over all three stages and the port
       stall while the update stage holds an insert, remove or fill.
     - The compare follows the SRAM read in its own cycle, and no update is
       lost or collides with a read (O4, map pipeline model).
   * - Frames are freed only after egress has picked all 16 beats. A spill
       window that empties frees its DRAM page and marks the spill page
       invalid. Near segments may spill after a round of visits without a
       spill, and refill then brings back only the next segment until
       frames recover.
     - R1, R2 and R3.
   * - The spill boundary FIFO has four entries, and two applied spills may
       wait for the copy.
     - The deeper spill path raises the spill rate of the workload run.
   * - One applied spill waits for the copy, the spill boundary FIFO has
       five entries with the staging slot and a last flag in each, and a
       copy starts reading in the cycle after the last read of the one
       before. A queue turned away for want of a staging slot or the
       waiting place has the next spill.
     - The workload run missed its goals at 31.69 GB/s ingress, 30.15 GB/s
       egress, 14.93 GB/s spill and 13.80 GB/s refill, and now runs at
       34.12, 34.12, 17.06 and 17.02 GB/s. A second waiting spill held a
       staging slot that the writes needed, and six cycles were lost
       between copies. Without the turn, the queue visited just after the
       reader takes the waiting spill wins most spills.
   * - ``u_order`` also holds a page-table write behind a read of its
       entry, a ring write behind a read of its slot, a second write-back
       of an entry behind the first, and a page free behind a segment
       request of that page that is presented but not yet accepted.
     - AXI completes writes and reads on different IDs in any order.
   * - The port gates take flops of their own in the reset synchronizer,
       which test mode does not bypass.
     - The bypass in test mode made paths from ``rst_n`` to the outputs,
       which failed placed timing. ``rst_n`` now reaches the outputs only
       through the flops' asynchronous clear.
   * - A visit whose queue offers a far candidate clears the count of
       visits that allows near spills, and the permission, unless the
       candidate lost to the queue's own refill on seven such visits since
       the last far spill.
     - F3. Visits held back for want of a staging slot or the waiting
       place were counted, and near segments spilled while far ones waited
       (``runs/2026-12-23-scheduler-findings.rst``).
   * - The refill reserve is three frames at 20 queues.
     - F1. Twenty queues of three frames held all 60 frames that ingress
       could take, and none offered a segment to spill.
   * - ``QUEUES`` is 12, and the die is frozen at 356.40 x 178.20 um.
     - 12 was the count nearest the planned 50,000 cells at the first
       synthesis, and the die was sized from the netlist of ``so_clean`` at
       52% and then fixed.
