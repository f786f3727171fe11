Release 1.5: ingress while one queue drains through refill
==========================================================

Release 1.5 mends one defect (D9 in ``doc/design_review.rst``): at 20 queues ingress stopped while
one queue drained through refill, for as long as that queue had content in DRAM. The RTL change is
one term in the scheduler's refill decision and one output of the frame table. Five layouts from
synthesis did not close, and the released layout is release 1.4's routed database with the change
made as a functional ECO.

Defect and test
---------------

The case: ``QUEUES`` 20, every lookahead 8, 400 free pages in a 512-entry ring, AXI readies high, R
100 cycles after AR and B 100 cycles after the last W beat. Queue d takes 9,000 beats with every
consumer stopped; once the AXI port has rested (1,000 idle cycles), queue d's consumer starts, and
every other queue gets 16 beats a turn for 40 rounds with no gap at ingress. The bench's new test
``refill_stop`` (task ``ingress_during_refill``, ``+queue=d``) fails when ingress holds a waiting
beat for more than 3,000 cycles. ``make bench-q20-refill`` runs it at 20 queues for queue 0, 9 and
19, in continuous integration and as the own test of sign-off's fault
``refill_takes_ingress_frame``, whose patch takes the new term out.

Longest ingress wait in cycles, every d, seed 1 (copies of the top with ``QUEUES`` set, built as
``make bench-q20`` builds its copy):

==============  ======================================  ======================================
queues          RTL of release 1.4 (``2ada866``)        release 1.5 (``9ae1126``)
==============  ======================================  ======================================
20              15,719 to 18,238, all 20 fail           224 to 345, all pass
16              227 to 401, all pass                    all pass
12              not run                                 all pass
==============  ======================================  ======================================

At 16 and 12 queues the release 1.5 runs were made before the bench measured the wait from the
first new beat, so their figures (1,207 cycles at most) include the rest before it; each is below
the 3,000-cycle bound either way.

Cause and mend
--------------

Ingress takes a frame only while more frames than the reserve (three at 20 queues) are free, but
refill needed only a free frame, and the draining queue's refills, up to its lookahead of eight
segments beyond the head, took each frame that egress freed. The other 19 queues held three frames
each, which offer no segment to spill, so no spill returned a frame, and ingress waited until the
draining queue had no DRAM content left. The reserve kept frames for refill against ingress, and
nothing kept frames for ingress against refill.

The frame table now gives ``refill_ahead_room``, more free frames than the reserve and one, and
the scheduler starts a refill two or more segments beyond its queue's head only with it. A refill
of the head segment or the one after may still take a reserve frame, so egress always gets its
next segment. The rule is the same at every queue count; the specification's Storage argument and
Refill rule state it.

Other runs with the change
--------------------------

* The bench's twelve runs pass at 12 queues (Verilator, ``9ae1126``'s RTL).
* At 16 and 20 queues, ``spill`` and ``random`` with seeds 1 to 10 pass. ``churn`` fails at both,
  at queue 13 with ingress held 4,001 cycles and DRAM off, as on release 1.4's RTL at 16 queues
  (the same queue and beat count) and at 20 queues since release 1.0.
* The workload's slowest case, 12 queues (GB/s):

  ========  ==========================  ==========================
  seed      release 1.4 (``so_rec14``)  release 1.5
  ========  ==========================  ==========================
  1         30.36 / 28.70 / 14.53 /     32.99 / 30.52 / 15.72 /
            13.02                       13.65
  1 to 7    30.36-31.27 / 28.38-29.46   32.66-33.30 / 29.86-31.08
            / 14.13-14.79 /             / 15.33-15.99 /
            12.91-13.39                 12.87-13.99
  ========  ==========================  ==========================

  in / out / spill / refill. At 20 queues (seed 1) it gives 33.22 / 30.48 / 15.99 / 13.73 against
  31.44 / 30.01 / 14.79 / 13.63 on release 1.4's RTL. The spill goal of 15 GB/s is met at every
  seed, and its pending row is dropped; ingress, egress and refill stay short.
* ``workload_miss`` at 12 queues: 32.57 to 32.68 GB/s over seeds 1 to 7 (31.60 in ``so_rec14``).

Layouts from synthesis
----------------------

The block was first laid out again from synthesis at 8 threads (91,035 cells synthesized, against
91,128 for release 1.4).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global-route overflow, first / last (tracks)
     - routed base, setup SS (ps)
     - eco
   * - ``rel15_d52``
     - the flow of release 1.4 (placement density 0.52)
     - 3,365 / 2,758
     - -29.9 (flow's figure), -14.2 extracted
     - round 1 -34.1, round 2 -35.6 and 65 slew misses: stopped
   * - ``rel15_rounds``
     - ``rel15_d52`` with eco rounds up to four (trial, not kept)
     - as ``rel15_d52``
     - as ``rel15_d52``
     - round 3 -62.0: stopped by hand in round 4
   * - ``rel15_d48``
     - placement density 0.48
     - 3,833 / 3,624
     - +60.0 (flow's figure), +65.9 extracted (hold -8.1)
     - round 1 -25.8: stopped by hand in round 2
   * - ``rel15``
     - density 0.48 and threshold-voltage swaps as the eco's last step (``9d89216``)
     - 3,833 / 3,624
     - as ``rel15_d48``
     - round 1 -25.8, round 2 -37.6, after the swaps +47.6; 95 slew misses and 87 detailed-route violations left: stopped
   * - ``rel15_slew``
     - ``rel15``'s eco on ``rel15_d52``'s base (density 0.52), slew repaired with 30% in hand
       instead of 15% (trial, not kept)
     - 3,365 / 2,758
     - as ``rel15_d52``
     - round 1 -41.3, round 2 -70.0, after the swaps +30.9; 174 slew misses and 1,766
       detailed-route violations left: stopped

In ``rel15_d52`` the overflow lay almost all on horizontal edges, in the corridor between the
clamp band and the bank row and in the channel of banks 2 and 3 (x 160 to 240, y 40 to 100 and
x 160 to 200 up the channel), where release 1.4's lay too at a third of the count. The ends that
missed were the switched region's ``write_data`` registers behind the spill FIFO's output
multiplexer in ``u_sched``: 23 ps of slack in the routed base, with an ``OA331x1`` driving
31.6 fF towards the region. Each eco round repaired them on its estimates (+47.9 ps after round
2, +47.9 after round 3), and each round's routing took them below zero again: the routed wires
of repaired nets came out far longer than estimated (one ``u_order`` net between cells 28 um apart
in the routed base carried 39 fF after round 2, at a slew of 692 ps). More rounds did not
converge.

At density 0.48 the routed base had +65.9 ps of setup on its extracted wires and needed hold
repair alone (1,716 hold buffers, 3,921 nets routed again); routing them took the same
``write_data`` ends to -25.8 ps. The eco now ends, where an end still misses once routed, with
threshold-voltage swaps alone on the extracted wires: the cells keep their size and place, no
wire is routed again, and the layout is extracted once more. In ``rel15`` the swaps changed 32
cells to a faster threshold voltage and took setup at SS from -37.6 to +47.6 ps on the extracted wires (hold at FF +6.7 ps). The run still stopped: 95
pins, 39 of them in ``u_order`` and 16 in ``u_sched``, had slews up to 668 ps against 320, on
wires that round 2 routed round the congestion, and round 2's detailed route ended its 64 passes
with 87 violations, where ``rel15_d52``'s ended with none. No database of the run was kept, since
the eco stopped before writing one; it now writes ``6_eco_missed.odb`` before it stops.

``rel15_slew`` tried the swaps on the base of density 0.52 with the slew repaired to 70% of the
limit, so that the repaired wires could grow before they passed it. The wider margin changed
more nets (3,223 routed again in round 1 against 2,721, and 805 in round 2 against 233), round
2's detailed route ended with 1,766 violations, and 174 pins still passed the slew limit. The
swaps again closed setup, from -70.0 to +30.9 ps at SS, which is below the eco's 47 ps margin
but above zero. The run is not kept: the head's flow is that of ``rel15``.

The global route's overflow of both placements, 3,365 and 3,833 tracks, is far above release
1.4's 1,209. The base flow's detailed routing ended with no violation in both; the eco's second
round ended with none in ``rel15_d52`` and with 87 in ``rel15``.

Layout as an ECO on release 1.4
-------------------------------

The change's new term enters the scheduler only at the D input of ``u_sched.refill_go``, which is a
register of the layout (``refill_go$_DFFE_PP_``, its D net driven by one gate and read by the flop
alone), and its inputs ``free_count`` and ``distance_cursor`` are registers too. The change was
therefore made on release 1.4's routed database, in the form of release 1.3's change
(``runs/2026-12-24-first-error-eco.rst``), and sign-off's ``frozen`` check compares the result
with that database.

* Start: ``eco/base_rebuild.sh`` (``make base``) extracts commit ``6d78bf2`` into
  ``build/base/src`` and runs that commit's own ``make eco`` at 8 threads; it fails unless the
  final DEF has release 1.4's md5, ``7a48e845733fbb8c178c6e9daa1cf220`` (``eco/base.md5``). A
  rebuild from a clean extract of ``6d78bf2`` (run ``base14``) gave that md5 in 16 min 36 s, with
  other layout runs on the machine. ``make base-bad`` (in ``make check-own``) gives the script a
  DEF with one placement moved, which must fail.
* Patch: ``eco/refill_room/patch.sv`` computes ``refill_ahead_room`` (more than the reserve and
  one frames free; the layout is built at 12 queues, whose reserve is four) and
  ``at_least(distance_cursor, 2)`` from the QN nets of ``u_frames.free_count`` and
  ``u_sched.distance_cursor`` (19 bits: high half, carry, low half), and ANDs the term into the
  base's next-state value of ``refill_go``. ``eco/refill_room/binding.tcl`` names the 26 flops
  and splices the patch in at the flop's D pin. Synthesis at 560 ps, with the base's value
  arriving at 400 ps so that it enters the last gate, gave 15 cells (1.44 um2) and no register.
* Change stage (``make change``, ``flow/change/apply.tcl`` as in release 1.3): the 15 cells placed
  at the mean of their base neighbours and legalized with every base cell locked, 40 nets routed
  again with no violation, 10 s in the layout tool. Two cells lie towards ``free_count`` (x 110
  and 150 um), the other 13 between x 260 and 300 um, beside ``refill_go`` and
  ``distance_cursor``.
* Timing eco (``make eco``, ``SQ_ECO_FROM=change``, the head's ``flow/eco/eco.tcl``), with every
  base cell dont_touch: on its extraction, setup at SS +56.42 ps and hold at FF +6.93 ps before
  repair; one round added 2 slew buffers (on the QN net of ``free_count[1]``, which now also runs
  to the patch, and on the patch's 110 um net from x 150 to x 260) and 6 hold cells (on nets of
  ``u_sched``, ``u_egress``, ``u_pbuf`` and ``u_pt``; the worst end was a scan input at +6.93 ps),
  routed 16 nets again with no violation, and ended at +70.49 ps setup at SS
  (+70.93 in ``func_sw_off`` and ``mbist``, +731.39 in ``scan_shift``) and +7.07 ps hold at FF
  in every mode (8 min 31 s). No base cell moved or changed size (the final DEF against the
  base's, by a comparison of their components).

====================================  ==========================  ==========================
figure (the eco's own extraction)     release 1.4 (``base14``)    release 1.5 (``change15``)
====================================  ==========================  ==========================
setup at SS, ``func``                 +70.53 ps                   +70.49 ps
hold at FF, every mode                +7.07 ps                    +7.07 ps
cells in the final netlist            110,432                     110,455
====================================  ==========================  ==========================

The layout tool's own netlist update refused release 1.4's database as it had release 1.2's
(``ECO-0002``, power domains; ``tools/README.rst``). ``make views`` rebuilt the hand-off views in
5 min: the LEF abstract and the pin table are byte for byte release 1.4's, and the Liberty
models' values moved by at most 1.47 ps.

Sign-off
--------

The faults check alone was first run on the RTL (``signoff run signoff/dakara_sq.toml --only
faults`` at ``9ae1126``'s sources): it passed ``refill_takes_ingress_frame`` in 663 s (the planted
patch made ``make bench-q20-refill`` exit with 2 and print ``ingress took no beat``; the clean copy
passed). On the layout, ``--only frozen`` passed 6 of 6 items in 285 s and ``--only
frozen,equiv,rtl`` passed ``equiv`` in 170 s before it was stopped, so that the record run had
the machine.

The record run ``so_rec15`` (``make signoff SIGNOFF_FLAGS=--record`` at ``d762fc6``, recorded in
``runs/signoff.rst``) ended in ``SIGNOFF OPEN``: 30 checks passed in all four modes at every
corner, ``frozen`` and ``faults`` among them, and the goals check is open on the workload's
ingress, egress and refill rates, each listed in ``signoff/pending``. Setup slack was +71.2 ps at
SS (+71.7 ps in ``func_sw_off``, +731.3 ps in ``scan_shift``), hold +7.1 ps at FF, power 127.37
mW, and the static drop 1.55, 0.77 and 1.78% on VDD, VDD_SW and VSS (1.94, 0.96 and 2.22% at
1.25 times). The clock tree passed as in release 1.4, with little room: slew 59.8 ps at TT against
60, and port registers within 44.4 ps of the mean against 46.9. ``runs/signoff.csv`` holds its
figures, and ``runs/signoff_excerpt.rst`` its check lines and worst paths.

``make eco`` on a clean clone of ``0e89002`` with an empty home folder rebuilt the base from
``6d78bf2`` (its DEF md5 release 1.4's), the change and the eco in 27 min 26 s, with a
continuous-integration run beside it, and wrote a final DEF byte for byte the signed-off one (md5
``026f07167d77cab1dc63a34da8597b6b``).

Continuous integration (``.ci/run`` on a clean clone with an empty home folder) passed on
``9ae1126`` in 1,892 s, on ``9d89216`` in 1,514 s and on ``e1793e2`` (release 1.5's flow and
sources; the later commits change records only) in 1,749 s.

Not run, and open
-----------------

* No release run: the release bars admit no open item, and three of the workload's goals are open.
* No layout of release 1.5 from synthesis has closed. The released layout is release 1.4's with
  the change, so it keeps release 1.4's global-route overflow of 1,209 tracks and its clock tree.
* ``refill_stop`` at 12 and 16 queues with the mend was run before the bench measured the wait
  from the first new beat (figures up to 1,207 cycles, rest included); at 12 queues the test was
  not run on release 1.4's RTL.
* ``churn`` fails at 16 and 20 queues, as on release 1.4's RTL.
* Mutant draws other than the default and ``make hold-report`` were not run on release 1.5.
  ``make views-paths`` was run after the record: every port of the Liberty models agrees with
  the flat design within 1.5 ps at SS and FF (largest difference 0.6 ps, ``rst_n``,
  ``scan_out[14]`` and ``scan_out[15]`` excepted).
