Scheduler findings F1 and F3
============================

Two findings of the design review were fixed in the RTL after the freeze.

F3, near spills ahead of far ones
---------------------------------

``u_sched`` allows near candidates after ``QUEUES`` + 1 visits in a row that
applied no spill. A visit that found a far candidate but had no staging slot
or waiting place was counted as well, so the count could fill while a queue
still offered far segments. Near segments of other queues then spilled ahead
of them, and refill fell back to each queue's next segment.

The count now takes only visits whose queue offers no far candidate. A visit
whose queue offers one clears the count and the permission, whether or not
that spill can be applied. The round-robin visits every queue worth a visit
within ``QUEUES`` visits, so near segments spill only while no queue offers
a far one.

The bench shows it at the ports. Queue 0 streams in at full rate and out at
a tenth of it with a lookahead of 4, so that its spill window grows faster
than its head moves, while queues 1 to 8 hold six segments each with a
lookahead of 15. Write responses take 100 to 300 cycles. The first beat of
every 16-beat W burst names the queue of the spilled segment. The block runs
inside ``+test=spill`` and alone as ``+test=far_first``. It is not a bench run
of its own because the sign-off design check allows at most 12 runs.

Before the change (``5fab7ae``), ``+test=far_first`` in Verilator::

  far_first: 335 segments of queue 0 spilled, 24 of queues 1 to 8
  ERROR 28598.213 ns: far_first: 24 near segments of queues 1 to 8 spilled while queue 0 held far ones
  BENCH FAIL

After it, the same run gave 361 segments of queue 0 and none of queues 1 to 8
(``BENCH PASS``). Inside ``+test=spill`` at 12 queues it gave 361 and 0. The
run before the change used the test as first written (the same scenario,
alone). The final form, inside ``spill`` and starting from segment
boundaries, was not run again on the old RTL.

F1, twenty queues of three frames
---------------------------------

A queue keeps its head segment, the segment after it and its tail segment.
With four frames reserved for refill, ingress takes at most 60, which twenty
queues of three frames fill with nothing to spill. The reserve is now
64 - 1 - 3 x ``QUEUES`` frames where that is less than four, three at 20
queues. Ingress can then take 61 frames, so one queue holds four and offers
its third segment as a near candidate. The reserve is unchanged at 12 to 19
queues, so the netlist at 12 changes only by the F3 logic. The segment after
the head was not made spillable, because that would put a spilled segment
next to the link that egress follows.

The spill run now ends with every queue at three frames, then 64 more beats
for each queue. ``make bench-q20`` runs ``spill``, ``churn`` and ``random``
in Verilator on a copy of the top whose ``QUEUES`` default is 20, since the
bench may not set the design's parameters.

=====================  ===========  ===========  ===================================================
run at 20 queues       before       after        line, after
=====================  ===========  ===========  ===================================================
``+test=spill``        fail         pass         ``far_first: 360 segments of queue 0 spilled, 0 of queues 1 to 8``
``+test=churn``        fail         fail         ``churn of queue 12: ingress took no beat in 4001 cycles``
``+test=random``       not run      pass         ``153 segments spilled, 153 refilled``
=====================  ===========  ===========  ===================================================

Before the change the spill run stopped in the new block::

  ERROR 103386.829 ns: ingress beyond three frames in every queue: ingress still holds 1133 beats after 60000 cycles (ingress hung)

``make bench-q20`` stops at the churn failure, so the random run after the
change was started by hand (``build/bench_q20/sq_tb +test=random +seed=1``).
The churn run never enables DRAM. Its loop over single queues leaves each
queue churned so far with its backlog of up to 60 beats, so by queue 12 at
20 queues the queues before it hold nearly every frame and nothing may
spill. A trace with the scheduler's state printed (a local copy of the RTL,
not committed) showed queues 0 to 10 with three to five segments each and no
DRAM page to spill into. This is a limit of the run, not of the design, and
it fails the same way before the change. It is left for the bench, which is
being changed on another branch.

Figures at 12 queues
--------------------

=====================================  ====================  ====================
item                                   before (``5fab7ae``)  after
=====================================  ====================  ====================
bench in both simulators               pass                  pass, 16 of 16 items
coverage                               pass                  pass, 3 of 3 items
ingress, egress (workload)             34.12 / 34.12 GB/s    34.12 / 34.12 GB/s
spill, refill (workload)               17.06 / 17.02 GB/s    17.06 / 17.02 GB/s
dequeue latency                        7 cycles              7 cycles
mutants caught                         26 of 30, 14 of 20    26 of 30, 14 of 20
cells                                  90,523                90,537 (+0.015%)
area                                   29,309.3 um2          29,316.2 um2 (+0.024%)
=====================================  ====================  ====================

What was run:

* ``signoff run signoff/dakara_sq.toml --only design,bench,coverage --out build/so_bench``:
  design 14 of 14, bench 16 of 16, coverage 3 of 3.
* ``signoff run signoff/dakara_sq.toml --only bench,goals --out build/so_goals``:
  the five workload and latency goals passed. The die area goal reported no
  figure, because it comes from the layout, which this run did not build.
* ``signoff run signoff/dakara_sq.toml --only mutants --out build/so_mutants``:
  86.7% (26 of 30) and 70% (14 of 20, one more proved equivalent).
* Synthesis with the project's script at three threads instead of four,
  on both the old and the new RTL. The old RTL gave exactly the 90,523 cells
  and 29,309.3 um2 of ``make synth``. ``make synth`` itself was not run.

* The 12 bench runs of ``design.json`` in the second simulator, with the
  command of ``make bench`` at seed 1 and two threads: all 12 printed
  ``BENCH PASS``, ``spill`` with ``far_first: 361 segments of queue 0
  spilled, 0 of queues 1 to 8``.

The bench of the sign-off command runs in Verilator. The layout,
equivalence and timing were not run.
