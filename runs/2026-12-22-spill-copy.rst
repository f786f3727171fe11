Spill copy
==========

The goals check of the whole sign-off run ``full3`` failed on the workload run::

  fail bench_ingress_gbps: 31.69 (at least 34.1)
  fail bench_egress_gbps: 30.15 (at least 34.1)
  fail bench_spill_gbps: 14.93 (at least 15)
  fail bench_refill_gbps: 13.8 (at least 15)

Cause
-----

A trace of the workload window (4,096 cycles) showed three limits. In 184 of 397 scheduler
visits to the two streaming queues nothing could start, because both waiting-spill places or
all four staging slots were taken, or all eight refill entries were busy. A waiting spill held
its staging slot from the cycle it was applied. Six cycles passed between the last read of one
copy and the first read of the next, about 600 cycles a window. Refills waited for one of the
four region slots.

Fix
---

Commit ``6645fdb`` (``rtl/sq_spill_sched.sv``). One applied spill waits for the reader in place
of two. Each read tag and boundary FIFO entry carries its staging slot and a last flag, so the
reader takes the waiting spill in the cycle after a copy's last read, and a closing register
keeps the finished copy's frame until its last beat has entered the region. The boundary FIFO
has five entries, enough for a read every cycle. A queue turned away for want of a staging slot
or the waiting place has the next spill, because with one waiting place the queue visited just
after the reader took the waiting spill won nearly every spill, and the ``spill`` run then lost
its map-set overflow.

Result
------

================================  ========  =======
figure (GB/s)                     before    after
================================  ========  =======
ingress, ``+test=workload``       31.69     34.12
egress, ``+test=workload``        30.15     34.12
spill, ``+test=workload``         14.93     17.06
refill, ``+test=workload``        13.80     17.02
egress, ``+test=workload_miss``   28.98     30.00
================================  ========  =======

The workload gave the same figures at seeds 2 to 8. Synthesis: 90,523 cells against 90,560,
25,211 registers against 24,975, with the latest estimated path now from ``u_queues`` to
``u_frames``. The refill margin is small: each of the four reorder slots turns over in about
127 cycles at best against the 128 that half a beat a cycle needs, so more DRAM latency would
take the workload back to about 31 GB/s. A layout of this RTL on the earlier grid
(``layout_tp``, run ``tp1``) missed setup in ``mbist`` by 140 ps on ``rst_n`` through the reset
bypass to the registers' synchronous resets, and slew at SS on 5 pins (worst 478 ps against
320 ps). The whole run on the final layout is recorded in ``signoff.rst``.
