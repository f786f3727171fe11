Sign-off of the first routed layout
===================================

Run ``so_full2`` is the whole sign-off command on the routed layout of ``layout_route1`` (final
database and GDS of commit ``d6bcfa9``'s RTL, configuration of commit ``b74512e``), in all four
modes at the slow, typical and fast corners, with six cores. It took about an hour.

Result
------

Lines of the run as printed, with their notes left out::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  crossings    3 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   21 of 25 items passed
          fail slew/func/SS: 16 pins over; worst u_iso.u_clamp_ar.g_bit[38].u_clamp/A 0.3522 ns (at most 0.32)
  FAIL  slack        94 of 96 items passed
          fail removal/scan_shift/TT: -0.001577 ns (at least 0), rst_n to u_rst.ingress_stage$_DFF_PN0_/RESETN
          fail removal/scan_shift/FF: -0.00365 ns (at least 0), rst_n to u_rst.egress_stage$_DFF_PN0_/RESETN
  PASS  corners      17 of 17 items passed
  PASS  bench        15 of 15 items passed
  PASS  grid         9 of 9 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  rtl          6 of 6 items passed
  PASS  macros       23 of 23 items passed
  FAIL  ir           2 of 3 items passed
          fail drop/VSS: 2.9714 % (at most 2.4), 20.8 mV at u_spill_refill.u_staging.u_macro (116.625, 25.248)
  PASS  routing      6 of 6 items passed

Setup and hold passed in every mode at every corner. The crossing entries were added after this
run. A run of the crossing check alone with them (``so_cross``) still fails::

  fail unlisted/func: 7135 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_sched.written_bank[3] (clk)
  fail reset/rst_n: rst_n to u_rst.first_stage: stage 1 of 2 (u_rst.first_stage) must feed one flip-flop of its own clock and nothing else

Each failing item stands in ``signoff/pending`` with its figure and cause.

Own checks
----------

On the final netlist of ``layout_route2``: the scan shift simulation compared 256 bits through
each of the 16 chains with no mismatch (chains 0 to 13 of 1,567 to 1,568 flops, chains 14 and 15
of 1,460 and 1,461 through the clamps), MBIST through the TAP passed March C- on all 13 macros,
and the SLVT share was 6.2% of 108,680 cells against 32%.

Not run
-------

``layout_route2``, which removes the slew misses, has not been signed off. The mutant, DRC,
clock and remaining checks of ``so_full2`` had not ended when this record was
written, so their results are not recorded here.


Whole run on layout_route4
==========================

Run ``full3`` is the whole sign-off command on ``layout_route4`` (commit ``343d675``: the reset
synchronizer of ``e84371e`` and the power grid of ``0639e56``), with six cores. It took 96
minutes, most of it in the port audit of ``scan_shift`` and ``mbist`` at the slow corner (about
55 minutes each, against three for ``func``). Lines as printed, notes left out::

  PASS  lock, placement, size, structure, design, equiv, grid, coverage, lvs, crossings, bench,
        power, macros, parasitics, electrical, slack, corners, ir, routing, gatesim, rtl,
        exceptions, clocks, constrained, sdc
  FAIL  drc          3 of 4 items passed
          fail rule/M4.W.2: 30 of 'Max. vertical width of M4 : 480nm' at (153.68, 113.03) ...
  OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught
  OPEN  goals        1 of 5 items passed
          fail bench_ingress_gbps: 31.69 (at least 34.1)
  ERROR record       runs/signoff.csv has no row for dakara_sq: run once with --record, and commit it
  SIGNOFF FAIL dakara_sq (not signed off): 25 passed; failed: drc, record; open: mutants, goals

Figures: setup slack +46.0 ps and hold slack +1.7 ps over all modes and corners, 123.67 mW on
the workload, 90,547 cells synthesized, 17,566 um2 of cells, 1.27 m of wire.

The 30 DRC markers are M4 bars, 0.046 um wide and up to 173 um long, under every M3 strap: the
grid joined each M3 strap to the M5 strap that lies on it with one via stack along the whole
overlap. The stacks are now split at M4 into cuts on a 0.192 um pitch (commit ``aa297c0``).
Removing the M3 to M5 connection instead took the cells in the channels between the banks off
the grid (run ``grid3``, 97% drop at the cells there). With a 0.5 um split, run ``grid4`` passed
DRC, and the drop was VDD 2.36%, VDD_SW 0.90% and VSS 2.38% against 2.4%, worst at a clock
buffer in the channel west of bank 1.

This was the first run in which DRC, the port audits, goals and the record check ran to the
end. The mutant and goal misses are those of the bench and RTL before the spill copy change.


Whole run from a clean checkout
===============================

Run ``so_clean`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``2d85a88``
(``layout_route5``: the spill copy of ``6645fdb``, the split via stacks of ``aa297c0`` and the
bench with the held-beat check), with an empty home folder. It rebuilt synthesis and the flow to
GDS, ran every own check, then the whole sign-off command in all four modes, which took 53
minutes. ``runs/signoff.csv`` holds the figures that ``--record`` wrote. No lock folder stood beside the
clone, so the lock check had nothing to compare. Lines as printed, notes left out::

  PASS  size, placement, structure, bench, design, grid, coverage, equiv, crossings, lvs,
        gatesim, electrical, parasitics, corners, power, macros, drc, rtl, mutants, ir,
        routing, exceptions, clocks, constrained, sdc, goals
  FAIL  slack        91 of 96 items passed
          fail hold/func/FF: -1.1e-05 ns (at least 0), axi_rdata[17] to u_iso.sw_rdata[17]$_DFFE_PP_/D
          fail hold/func_sw_off/FF: -0.00044 ns (at least 0), axi_rdata[17] to u_iso.sw_rdata[17]$_DFFE_PP_/D
          fail hold/scan_shift/FF: -1.1e-05 ns (at least 0), axi_rdata[17] to u_iso.sw_rdata[17]$_DFFE_PP_/D
          fail setup/mbist/SS: -0.13731 ns (at least 0), rst_n to u_sched.op_segment[2]$_SDFFE_PP0P_/D;
            1365 of 53146 endpoints miss, by 44.74 ns in all
          fail hold/mbist/FF: -1.1e-05 ns (at least 0), axi_rdata[17] to u_iso.sw_rdata[17]$_DFFE_PP_/D
  N/A   lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL dakara_sq (not signed off): 26 passed; failed: slack

================================  ==========================================
figure                            ``so_clean``
================================  ==========================================
setup, ``func`` at SS             +35.3 ps
setup, ``mbist`` at SS            -137.3 ps (``rst_n`` through the bypass)
hold, worst                       -0.44 ps (``func_sw_off`` at FF)
IR drop VDD, VDD_SW, VSS          1.86%, 0.90%, 2.36% (limit 2.4%)
the same at 1.25 times power      2.32%, 1.13%, 2.95% (``make check-ir``, limit 3%)
mutants                           26 of 30, 14 of 20 in control logic
workload                          34.12 / 34.12 / 17.06 / 17.02 GB/s
power on the workload             125.5 mW
clock port skew, slew             32.8 ps at SS (limit 46.9), 45.6 ps at TT (limit 60)
DRC, LVS                          clean
================================  ==========================================

Own checks in the same run: VDD_SW off on the RTL, synthesized, placed and final netlists with
no unknown at an always-on register or block output, and the isolation-off input failing as it
must; March C- on all 13 macros on the RTL, synthesized and final netlists, and the stuck-macro
input failing; all 16 scan chains shifting 256 bits through with no mismatch on the final netlist
(25,108 flops), and every chain failing with its length off by one; SLVT 4.4% of 116,656 cells;
the clock report with no port register beyond 46.9 ps. In that run the make target stopped at the
sign-off command's exit status, so ``make check-ir`` was run by hand on its report. It now runs
after the command whatever its status.

The setup miss in ``mbist`` came from the layout's constraints, which held ``test_mode`` low, so
that the path from ``rst_n`` through the bypass gates to the 7,000 registers with a synchronous
reset was never repaired. It passed by about 5 ps in ``full3`` and missed by 140 ps in ``tp1``, on
the same constraints.


Slack after so_clean
====================

Three layouts of the same netlist, each with ``slack`` and ``electrical`` of the sign-off
command:

=========  ===================================================  ===========  ===========================
run        change to the layout flow                            setup        hold, removal
=========  ===================================================  ===========  ===========================
``fix1``   bypass gate opened in the layout's constraints       +34.0 ps     removal -29.8 ps at SS
           (``set_case_analysis 1`` on                                       (``rst_n`` to ``u_rst``)
           ``u_rst.u_bypass_and/A``)
``fix2``   and three BUFx2 from ``rst_n`` to the clears of      +20.3 ps     hold -1.16 ps at FF
           ``u_rst``, inserted after the repair in the                       (``pt_in[5]``)
           clock-tree hook
``fix3``   and ``HOLD_SLACK_MARGIN`` 15 ps in place of 10       +51.7 ps     +2.8 ps, all pass
=========  ===================================================  ===========  ===========================

Opening the bypass let the flow repair the ``rst_n`` path for ``mbist``, but the faster ``rst_n``
net then released the synchronizer's clears ahead of the clock in ``scan_shift``. The clears now
hang on a branch of their own with three buffers, which recovery can afford (+579 ps in
``func`` at SS in ``so_clean``). A hold margin of 10 ps left one input port path about 1 ps short
at sign-off in ``so_clean`` and ``fix2``, each time on another port, so the margin is 15 ps. The
flow's setup slack was +46.78 ps on ``fix3``, with no detailed-route violation. Electrical passed
25 of 25 items on all three. The change is commit ``37b390f``.

Run ``fix3b`` took the layout checks on the same layout: structure, placement, grid, equiv,
macros, crossings, lvs, routing, drc and ir all passed. IR drop: VDD 1.95%, VDD_SW 0.90%, VSS
2.34% against 2.4% (at 1.25 times power 2.44%, 1.13% and 2.92% against 3%). Bench, coverage,
mutants, gatesim, rtl, power, the timing audits and goals were not rerun on this layout. The
netlist and bench are those of ``so_clean``, in which they passed, but a whole run on
``37b390f`` has not been made.

A clean clone of ``37b390f`` passed the continuous-integration command in 11 minutes 49
seconds.

A clean clone of the same commit passed the continuous-integration command (``.ci/run``, empty
home folder) in 11 minutes 12 seconds.

Whole run ``so_final``
======================

Run ``so_final`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``7bc7e7b``
placed beside the lock folder, with an empty home folder. It rebuilt synthesis, the flow to the
routed database, the eco stage and the hand-off views, ran every own check, then the whole
sign-off command in all four modes at every corner, and restated the drop at 1.25 times the
workload's power. The sign-off command took 74 minutes, most of it in the timing audits of
the clocks, SDC and exceptions. Its final DEF and views equal those of ``layout_eco3``, built
from the same sources in the development build, byte for byte. ``runs/signoff.csv``
holds the 20 figures that ``--record`` wrote, and ``runs/signoff_excerpt.rst`` the check lines,
the verdict and the three worst setup and hold paths of each mode, written by
``scripts/signoff_excerpt.py`` from the run's report::

  PASS  lock, rebuilt, size, placement, structure, design, bench, coverage, equiv, crossings,
        grid, lvs, parasitics, electrical, gatesim, slack, corners, macros, drc, rtl, mutants,
        power, ir, routing, exceptions, constrained, clocks, sdc, goals
  N/A   frozen, antenna, levels, faults, record
  SIGNOFF PASS dakara_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record

A first attempt with ``SIGNOFF_FLAGS="--record --release"`` stopped before any check with
``SIGNOFF ERROR``, because a release run compares its figures with the record, which must be
written in a run of its own.

=====================================  ====================================================
figure                                 ``so_final``
=====================================  ====================================================
setup, every mode at SS                +56.4 ps (``func``, ``func_sw_off``, ``mbist``),
                                       +750.1 ps (``scan_shift``)
hold, every mode                       +10.1 ps at FF, +17.2 ps at TT, +27.7 ps at SS
IR drop at the workload (2.4%)         VDD 1.67%, VDD_SW 0.77%, VSS 1.84%
IR drop at 1.25 times (3%)             VDD 2.09%, VDD_SW 0.96%, VSS 2.29% (``make check-ir``)
power at the workload, TT              126.1 mW, 86.4 mW of it in the macros
clock port registers                   29.8 ps from the mean at SS (limit 46.9 ps)
clock slew at TT                       28.2 ps (limit 60 ps)
mutants                                28 of 30, 15 of 20 in control logic
coverage                               98.9% of lines, 97.5% of branches
workload                               34.12 / 34.12 / 17.06 / 17.02 GB/s, latency 7 cycles
cells                                  90,524 in synthesis, 117,829 placed, 55.7% of the core
die                                    356.40 x 178.20 um, 63,510.5 um2
DRC, LVS                               clean (258 rules, 130 of 648 windows), clean
=====================================  ====================================================

The own checks of the same make run passed: VDD_SW off with no unknown at an always-on register
or block output on the RTL, the synthesized, placed and final netlists; March C- on all 13
macros on the RTL, the synthesized and the final netlist; scan shift through all 16 chains of
the final netlist (25,108 flops); SLVT 6.4% of 117,829 cells; the clock report with insertion
317.0 to 406.2 ps at SS and 170.4 to 225.4 ps at FF and no port register beyond 46.9 ps; and the
IR restatement. Each bad input failed as it must.

The eco stage's own figures on the same layout were setup +53.0 ps at SS and hold +10.1 ps at
FF, against sign-off's +56.4 and +10.1 ps. A clean clone of ``7bc7e7b`` passed the
continuous-integration command in 11 minutes 2 seconds.

Release run ``so_release``
==========================

Run ``so_release`` is ``signoff run signoff/dakara_sq.toml --release`` in the clone of
``so_final``, after ``runs/signoff.csv`` had been committed (commit ``14a8e06``). It ran while a
continuous-integration test shared the machine. Every check that had passed in ``so_final``
passed again with the same figures, but the timing audit of ``func`` at SS did not end within
its time-out, so four checks could not run and the record missed their figures::

  ERROR sdc, exceptions, clocks, constrained
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  FAIL  record       17 of 18 items passed
          fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions,
          max_delays_ns, timed_endpoints
  SIGNOFF FAIL dakara_sq (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions, record

The same audit ended inside the hour in ``so_final``, close to it. ``signoff/dakara_sq.toml``
now sets ``patience = 5``. No release run has been made with that setting, so the release bars
have not been passed.

Release run ``so_rel``
======================

Run ``so_rel`` is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``3d5e6b3``
(the sources of ``so_final``, commit ``7bc7e7b``, with records and ``patience = 5``) placed beside
the lock folder, with an empty home folder, on the 15-core machine with no other build running
while the timing audits ran. It rebuilt synthesis, the flow to the routed database, the eco stage
and the hand-off views, ran every own check, then the whole sign-off command with ``--release``,
which compares its figures with ``runs/signoff.csv``, and restated the drop at 1.25 times the
workload's power. It started at 08:44:36 and ended at 10:08:44: 84 minutes 8 seconds in all,
about 19.7 minutes up to the sign-off command and 64.3 minutes in it. The four timing audits
(``exceptions``, ``clocks``, ``constrained``, ``sdc``) ran side by side and ended 3,830 to 3,837 s
into the sign-off command, inside the 100-minute time-out of ``patience = 5`` and past the 60
minutes of ``patience = 3``. Each check's time from the start of the sign-off command, as it printed::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      5 of 5 items passed, 5 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 38 s
  PASS  placement    4 of 4 items passed, 51 s
  PASS  structure    6 of 6 items passed, 65 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  bench        16 of 16 items passed, 83 s
  PASS  coverage     3 of 3 items passed, 186 s
  PASS  equiv        6 of 6 items passed, 200 s
  PASS  crossings    9 of 9 items passed, 219 s
  PASS  grid         9 of 9 items passed, 357 s
  PASS  lvs          7 of 7 items passed, 491 s
  PASS  power        3 of 3 items passed, 725 s
  PASS  macros       23 of 23 items passed, 767 s
  PASS  gatesim      24 of 24 items passed, 779 s
  PASS  parasitics   3 of 3 items passed, 784 s
  PASS  electrical   25 of 25 items passed, 786 s
  PASS  slack        96 of 96 items passed, 798 s
  PASS  corners      17 of 17 items passed, 800 s
  PASS  drc          3 of 3 items passed, 968 s
  PASS  rtl          6 of 6 items passed, 994 s
  PASS  mutants      2 of 2 items passed, 1050 s
  PASS  ir           3 of 3 items passed, 1095 s
  PASS  routing      6 of 6 items passed, 1280 s
  PASS  exceptions   3 of 3 items passed, 3830 s
  PASS  clocks       32 of 32 items passed, 3833 s
  PASS  constrained  33 of 33 items passed, 3834 s
  PASS  sdc          43 of 43 items passed, 3837 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dakara_sq: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks of the same make run passed: VDD_SW off with no unknown at an always-on register
or block output on the RTL, the synthesized, placed and final netlists; March C- on all 13 macros
on the RTL, the synthesized and the final netlist; scan shift through all 16 chains of the final
netlist; the SLVT share; the clock report; the IR restatement (VDD 2.09%, VDD_SW 0.96%, VSS
2.29% against 3%). Each bad input failed as it must. ``scripts/signoff_excerpt.py`` run on this
report gave the excerpt of ``so_final`` line for line, but for the ``record`` line, which
``so_final`` (a ``--record`` run) had no figures to judge.

=====================================  ===================================  ===================================
figure                                 ``so_final``                         ``so_rel``
=====================================  ===================================  ===================================
verdict                                PASS, 29 passed                      PASS, 30 passed (record 22 of 22)
setup, SS (``func``)                   +56.4 ps                             +56.4 ps
setup, SS (``scan_shift``)             +750.1 ps                            +750.1 ps
hold, FF, every mode                   +10.1 ps                             +10.1 ps
IR drop at the workload                VDD 1.67%, VDD_SW 0.77%, VSS 1.84%   the same
IR drop at 1.25 times                  2.09%, 0.96%, 2.29%                  the same
power at the workload, TT              126.06 mW (86.36 mW macros)          the same
mutants, default draw                  28 of 30, 15 of 20                   the same
coverage                               98.9% lines, 97.5% branches          the same
workload                               34.12 / 34.12 / 17.06 / 17.02 GB/s   the same
cells                                  90,524 synthesis, 117,829 placed     the same
wall time                              sign-off command 74 min              84 min in all, 64 min sign-off
=====================================  ===================================  ===================================

Release 1.1 record run ``so_rec11``
===================================

Run ``so_rec11`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``4b13136``
placed beside the lock folder, with an empty home folder. Its sources are those of release 1.0 with
the bench, the own VDD_SW-off check and the records of release 1.1, and the RTL, constraints and
layout unchanged. A continuous-integration test shared the machine for its first nine minutes,
during synthesis and the flow, and nothing else ran while the timing audits did. It started at
13:58:12 and ended at 15:13:33, 75 minutes 21 seconds in all. The timing audits ended 3,616 to
3,622 s into the sign-off command::

  PASS  bench        16 of 16 items passed, 95 s
  PASS  coverage     3 of 3 items passed, 141 s
  PASS  gatesim      24 of 24 items passed, 778 s
  PASS  slack        96 of 96 items passed, 812 s
  PASS  mutants      2 of 2 items passed, 1034 s
  PASS  sdc          43 of 43 items passed, 3622 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dakara_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other check passed as in ``so_rel``. The 20 figures that it wrote to ``runs/signoff.csv``
equal those already there, so the file did not change, and ``runs/signoff_excerpt.rst`` is now
written from this run (it differs from ``so_final``'s only in the run's name). Coverage rose to
99.0% of lines and 97.7% of branches, from 98.9% and 97.5%, with the run across a power cycle of
``+test=mbist``. The default mutant draw caught 28 of 30 and 15 of 20, as before.

Every own check of the same make run passed: VDD_SW off with unknown region outputs on the RTL and
the synthesized, placed and final netlists, and with random region outputs on the RTL and the final
netlist, each pass failing with the clamps open as it must; March C- on all 13 macros on the RTL,
the synthesized and the final netlist; scan shift through all 16 chains (25,108 flops); the SLVT
share (6.4% of 117,829 cells); the clock report (insertion 317.0 to 406.2 ps at SS, 170.4 to 225.4
ps at FF); the IR restatement at 1.25 times (VDD 2.09%, VDD_SW 0.96%, VSS 2.29% against 3%).

Release 1.1 release run ``so_rel11``
====================================

Run ``so_rel11`` is ``signoff run signoff/dakara_sq.toml --release`` in the clone of ``so_rec11``
after the excerpt's commit (``1b8c991``, records only beyond ``4b13136``), with the same empty home
folder and no other run on the machine. It judged the build of ``so_rec11`` and compared its
figures with ``runs/signoff.csv``. It started at 15:29:57 and ended at 16:36:31, 66 minutes 34
seconds. The timing audits ended 3,965 to 3,970 s into it::

  PASS  bench        16 of 16 items passed, 90 s
  PASS  gatesim      24 of 24 items passed, 846 s
  PASS  mutants      2 of 2 items passed, 1176 s
  PASS  sdc          43 of 43 items passed, 3970 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dakara_sq: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed with the figures of ``so_rec11`` and ``so_rel``. The own checks are those of
``so_rec11``'s make run on the same sources.

Release 1.1 record run ``so_rec11b``
====================================

Run ``so_rec11b`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``2bcb75e`` placed beside the lock folder, with an empty home folder. Its sources are those of
``so_rec11`` with one bench change, the free ring read-back of ``+test=mapset`` (``8ca8ab0``), and
a paragraph of the specification. A continuous-integration test of the same commit shared the
machine for its first eleven minutes, and a rebuild of a probe simulator, outside the project, for
about three minutes of synthesis and the flow; nothing else ran while the timing audits did. It
started at 23:02:53 and ended at 00:35:34, 92 minutes 41 seconds in all; the timing audits ended
4,366 to 4,372 s into the sign-off command::

  PASS  bench        16 of 16 items passed, 114 s
  PASS  coverage     3 of 3 items passed, 172 s
  PASS  gatesim      24 of 24 items passed, 1072 s
  PASS  slack        96 of 96 items passed, 979 s
  PASS  mutants      2 of 2 items passed, 1472 s
  PASS  sdc          43 of 43 items passed, 4372 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dakara_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other check passed as in ``so_rec11``. The 20 figures that it wrote to ``runs/signoff.csv``
equal those already there, so the file did not change, and ``runs/signoff_excerpt.rst`` is now
written from this run (it differs from ``so_rec11``'s only in the run's name). Coverage is 99.0% of
lines and 97.8% of branches (2,725 of 2,752 and 1,142 of 1,168). The default mutant draw caught 28
of 30 and 15 of 20, as before. The gate-level runs of the new bench passed on the synthesized and
the final netlist. The make run's own checks all passed, as listed for ``so_rec11``.

Release 1.1 release run ``so_rel11b``
=====================================

Run ``so_rel11b`` is ``signoff run signoff/dakara_sq.toml --release`` in the clone of ``so_rec11b``
after the excerpt's commit (``9ce8c59``, records only beyond ``2bcb75e``), with the same empty home
folder and no other run on the machine. It judged the build of ``so_rec11b`` and compared its
figures with ``runs/signoff.csv``. It started at 00:35:56 and ended at 01:49:17, 73 minutes 21
seconds. The timing audits ended 4,364 to 4,371 s into it::

  PASS  bench        16 of 16 items passed, 102 s
  PASS  gatesim      24 of 24 items passed, 912 s
  PASS  mutants      2 of 2 items passed, 1156 s
  PASS  sdc          43 of 43 items passed, 4371 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dakara_sq: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed with the figures of ``so_rec11b``; the default mutant draw again caught 28 of 30
and 15 of 20. The own checks are those of ``so_rec11b``'s make run on the same sources.

Release 1.2 record run ``so_rec12``
===================================

Run ``so_rec12`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``1566a45`` placed beside the lock folder, with an empty home folder. Its sources are release
1.1's RTL, constraints and bench with the layout flow of ``6936558`` and ``8074d19``
(``runs/2026-12-24-hold-and-routing-room.rst``) and the views of ``023ca89``. A
continuous-integration test of the same commit shared the machine for its first twelve minutes.
An earlier start of the same run, an hour in, was stopped when the shell that ran it was
restarted; it had failed no check. ``so_rec12`` started at 04:52:23 and ended at 06:16:51, 84
minutes 28 seconds in all. Its final DEF is byte for byte that of run ``hold_m50``. The timing
audits ended 3,890 to 3,900 s into the sign-off command::

  PASS  bench        16 of 16 items passed, 132 s
  PASS  coverage     3 of 3 items passed, 247 s
  PASS  gatesim      24 of 24 items passed, 1245 s
  PASS  slack        96 of 96 items passed, 822 s
  PASS  ir           3 of 3 items passed, 1874 s
  PASS  mutants      2 of 2 items passed, 1603 s
  PASS  sdc          43 of 43 items passed, 3900 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dakara_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures beside release 1.1's record run ``so_rec11b``:

==================================  ==============  ==============
figure                              ``so_rec11b``   ``so_rec12``
==================================  ==============  ==============
placed cells                        117,829         105,121
standard cell area (um2)            18,098          16,939
utilization                         55.7%           53.8%
wire length (um)                    1,364,474       1,376,843
vias                                1,265,309       1,214,322
setup at SS (ps)                    +56.4           +96.9
setup at SS, ``scan_shift`` (ps)    +750.1          +712.4
hold at FF (ps)                     +10.1           +0.8
hold at SS (ps)                     +27.7           +16.7
power at the workload (mW)          126.06          125.74
of it macros, clock (mW)            86.36, 11.19    86.45, 11.46
leakage (mW)                        1.80            1.85
drop VDD, VDD_SW, VSS               1.67, 0.77,     1.90, 0.77,
                                    1.84%           1.92%
the same at 1.25 times              2.09, 0.96,     2.38, 0.96,
                                    2.29%           2.40%
mean clock arrival at SS, FF (ps)   336.9, 185.3    238.2, 154.0
port-register skew, largest (ps)    70.5            27.0
clock slew at TT (ps)               28.2            28.2
wire capacitance (pF)               234.4           236.1
==================================  ==============  ==============

The own checks of the make run all passed: VDD_SW off on the RTL and on the synthesized, placed
and final netlists with unknown region outputs, and on the RTL and the final netlist with random
ones, each with its bad case failing as it must; March C- on all 13 macros on the RTL and the
synthesized and final netlists, and the planted stuck cell found; all 16 scan chains shift their
pattern through (25,108 flops), and all fail with every length off by one; SLVT 10.1% of 105,121
cells; the clock report (insertion 215.2 to 274.5 ps at SS, 138.6 to 178.4 ps at FF, no port
register beyond 46.9 ps from the mean); the restated drop at 1.25 times (``make check-ir``, with
its bad case). The worst hold ends at FF are the inputs of ``u_pbuf.u_bank[1].u_low.u_macro``
(+0.8 ps, ``access_data[111]``; +2.3 ps, ``access_write``) and of bank 2 low (+2.9 ps). The eco's
own extracted timing gave +6.0 ps at FF there. Sign-off's report folder of this run was emptied
by the release run that followed; the figures above were read from its ``report.json`` before
that, and ``runs/signoff_excerpt.rst`` keeps its check lines and worst paths.

Release 1.2 release run ``so_rel12``
====================================

Run ``so_rel12`` is ``signoff run signoff/dakara_sq.toml --release`` in the clone of ``so_rec12``
after the commit of its figures and excerpt (``19660b6``, records only beyond ``1566a45``), with
the same empty home folder and no other run on the machine. It judged the build of ``so_rec12`` and
compared its figures with ``runs/signoff.csv``. It started at 06:23:22 and ended at 07:23:43, 60
minutes 21 seconds. The timing audits ended 3,582 to 3,588 s into it::

  PASS  rebuilt      5 of 5 items passed, 9 s
  PASS  bench        16 of 16 items passed, 112 s
  PASS  gatesim      24 of 24 items passed, 1097 s
  PASS  mutants      2 of 2 items passed, 1490 s
  PASS  clocks       32 of 32 items passed, 3584 s
  PASS  sdc          43 of 43 items passed, 3588 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dakara_sq: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed with the figures of ``so_rec12``; the default mutant draw again caught 28 of 30
and 15 of 20. The own checks are those of ``so_rec12``'s make run on the same sources.

Release 1.2 record run ``so_rec12b``
====================================

Run ``so_rec12b`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``3b971bc`` placed beside the lock folder, with an empty home folder. Its sources are those of
``so_rec12`` with the eco's OpenROAD extraction and second round, the eco's hold margin at 7 ps,
the row-end M5 pairs (``runs/2026-12-24-extraction-and-channel-rails.rst``) and the views of
``3b971bc``. It started at 09:32:42 and ended at 10:47:51, 75 minutes 9 seconds in all. A
continuous-integration test of a later commit shared the machine for ten minutes of it. Its final
DEF is byte for byte that of run ``ext_m7``. The timing audits ended 3,099 to 3,105 s into the
sign-off command::

  PASS  bench        16 of 16 items passed, 110 s
  PASS  coverage     3 of 3 items passed, 188 s
  PASS  slack        96 of 96 items passed, 687 s
  PASS  gatesim      24 of 24 items passed, 944 s
  PASS  mutants      2 of 2 items passed, 1278 s
  PASS  ir           3 of 3 items passed, 1564 s
  PASS  sdc          43 of 43 items passed, 3105 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dakara_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures beside release 1.1's record run ``so_rec11b`` and release 1.2's first record run
``so_rec12``:

==================================  ==============  ==============  ==============
figure                              ``so_rec11b``   ``so_rec12``    ``so_rec12b``
==================================  ==============  ==============  ==============
placed cells                        117,829         105,121         106,413
standard cell area (um2)            18,098          16,939          17,025
utilization                         55.7%           53.8%           54.0%
wire length (um)                    1,364,474       1,376,843       1,378,920
vias                                1,265,309       1,214,322       1,218,751
setup at SS (ps)                    +56.4           +96.9           +89.9
setup at SS, ``scan_shift`` (ps)    +750.1          +712.4          +712.9
hold at FF (ps)                     +10.1           +0.8            +6.4
hold at SS (ps)                     +27.7           +16.7           +16.0
power at the workload (mW)          126.06          125.74          125.84
of it macros, clock (mW)            86.36, 11.19    86.45, 11.46    86.46, 11.52
leakage (mW)                        1.80            1.85            1.85
drop VDD, VDD_SW, VSS               1.67, 0.77,     1.90, 0.77,     1.54, 0.76,
                                    1.84%           1.92%           1.75%
the same at 1.25 times              2.09, 0.96,     2.38, 0.96,     1.93, 0.96,
                                    2.29%           2.40%           2.19%
mean clock arrival at SS, FF (ps)   336.9, 185.3    238.2, 154.0    269.2, 168.2
port-register skew, largest (ps)    70.5            27.0            21.8
clock slew at TT (ps)               28.2            28.2            34.2
wire capacitance (pF)               234.4           236.1           237.0
==================================  ==============  ==============  ==============

The own checks of the make run all passed: VDD_SW off on the RTL and on the synthesized, placed
and final netlists with unknown region outputs, and on the RTL and the final netlist with random
ones, each with its bad case failing as it must; March C- on all 13 macros on the RTL and the
synthesized and final netlists, and the planted stuck cell found; all 16 scan chains shift their
pattern through (25,108 flops), and all fail with every length off by one; SLVT 9.9% of 106,413
cells; the clock report (insertion 248.8 to 299.7 ps at SS, 154.9 to 189.0 ps at FF, no port
register beyond 46.9 ps from the mean); the restated drop at 1.25 times (``make check-ir``, with
its bad case). The clock figures rose against ``so_rec12`` because the clock report and sign-off
now read an extraction with the cuts' resistance, where ``so_rec12``'s clock report read the
layout tool's. The worst hold ends at FF are the inputs of ``u_map.u_entries.u_macro`` (+6.4 ps, every mode). The
worst drop is at an SRAM's own pins on every rail (``u_pbuf.u_bank[2].u_low`` on VDD,
``u_spill_refill.u_staging`` on VDD_SW, ``u_pool.u_pages`` on VSS). The figures above were read
from its ``report.json`` before the release run emptied the report folder, and
``runs/signoff_excerpt.rst`` keeps its check lines and worst paths.

Release 1.2 release run ``so_rel12b``
=====================================

Run ``so_rel12b`` is ``signoff run signoff/dakara_sq.toml --release`` in the clone of
``so_rec12b`` after the commit of its figures and excerpt (``09aa96a``, records only beyond
``3b971bc``), with the same empty home folder and no other run on the machine. It judged the
build of ``so_rec12b`` and compared its figures with ``runs/signoff.csv``. It started at 10:51:32
and ended at 11:43:05, 51 minutes 33 seconds. The timing audits ended 3,058 to 3,065 s into it::

  PASS  rebuilt      5 of 5 items passed, 9 s
  PASS  bench        16 of 16 items passed, 104 s
  PASS  gatesim      24 of 24 items passed, 990 s
  PASS  mutants      2 of 2 items passed, 1370 s
  PASS  clocks       32 of 32 items passed, 3060 s
  PASS  sdc          43 of 43 items passed, 3065 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dakara_sq: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed with the figures of ``so_rec12b``; the default mutant draw again caught 28 of
30 and 15 of 20. The own checks are those of ``so_rec12b``'s make run on the same sources.

Release 1.3 record run ``so_rec13``
===================================

Run ``so_rec13`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``93abaec`` placed beside the lock folder, with an empty home folder. Its sources are release
1.2's with the first-error change applied as an ECO (``runs/2026-12-24-first-error-eco.rst``):
it rebuilt release 1.2's final database from commit ``09aa96a`` and held it to its checksum, then
the change, the eco, the views and the own checks. It started at 18:02:40 and ended at 19:37:32,
94 minutes 52 seconds in all, beside two mutant draws and a working-tree check for part of it.
Its final DEF is byte for byte that of the working tree's build ``change_final``. The timing
audits ended 3,369 to 3,376 s into the sign-off command::

  PASS  bench        16 of 16 items passed, 169 s
  PASS  coverage     3 of 3 items passed, 472 s
  PASS  frozen       7 of 7 items passed, 478 s
  PASS  slack        96 of 96 items passed, 770 s
  PASS  gatesim      24 of 24 items passed, 1086 s
  PASS  ir           3 of 3 items passed, 1315 s
  PASS  mutants      2 of 2 items passed, 1408 s
  PASS  rtl          6 of 6 items passed, 1430 s
  PASS  sdc          43 of 43 items passed, 3376 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dakara_sq: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` compared the final DEF with release 1.2's rebuilt one: 418 cells added, none
removed, resized or moved, 1,453 nets routed again, the clock tree's 32 new sinks excepted.
Figures beside release 1.2's record run:

==================================  ==============  ==============
figure                              ``so_rec12b``   ``so_rec13``
==================================  ==============  ==============
placed cells                        106,413         106,831
standard cell area (um2)            17,025          17,081
utilization                         54.0%           54.0%
wire length (um)                    1,378,920       1,398,789
vias                                1,218,751       1,235,539
setup at SS (ps)                    +89.9           +58.9
setup at SS, ``scan_shift`` (ps)    +712.9          +713.0
hold at FF (ps)                     +6.4            +6.4
hold at SS (ps)                     +16.0           +16.0
power at the workload (mW)          125.84          125.93
of it macros, clock (mW)            86.46, 11.52    86.46, 11.54
leakage (mW)                        1.85            1.85
drop VDD, VDD_SW, VSS               1.54, 0.76,     1.54, 0.76,
                                    1.75%           1.75%
the same at 1.25 times              1.93, 0.96,     1.93, 0.96,
                                    2.19%           2.19%
mean clock arrival at SS, FF (ps)   269.2, 168.2    269.4, 168.3
port-register skew, largest (ps)    21.8            21.9
clock slew at TT (ps)               34.2            39.8
wire capacitance (pF)               237.0           242.2
==================================  ==============  ==============

The own checks of the make run all passed: the base's checksum and its bad case; VDD_SW off on
the RTL and on the synthesized, placed and final netlists with unknown region outputs, and on the
RTL and the final netlist with random ones, each with its bad case failing as it must, the
first-error record read across two power-downs; March C- on all 13 macros on the RTL and the
synthesized and final netlists, and the planted stuck cell found; all 16 scan chains shift their
pattern through (25,140 flops), and all fail with every length off by one; SLVT 9.9% of 106,831
cells; the clock report; the clock skew at the change's registers (1.2 ps at SS, 1.3 ps at FF at
most); the restated drop at 1.25 times (``make check-ir``, with its bad case). The worst setup
ends at SS are the reply FIFO bits that the change's read path splices. ``runs/signoff_excerpt.rst``
keeps its check lines, frozen figures and worst paths.

Release 1.3 release run ``so_rel13``
====================================

Run ``so_rel13`` is ``signoff run signoff/dakara_sq.toml --release`` in the clone of
``so_rec13`` after the commit of its figures and excerpt (``269d329``, records only beyond
``93abaec``), with the same empty home folder. It judged the build of ``so_rec13`` and compared its
figures with ``runs/signoff.csv``. It started at 19:45:14 and ended at 20:50:38, 65 minutes 24
seconds, with a working-tree check beside it for part of the time. The timing audits ended 3,578
to 3,585 s into it::

  PASS  frozen       7 of 7 items passed, 445 s
  PASS  gatesim      24 of 24 items passed, 1053 s
  PASS  mutants      2 of 2 items passed, 1422 s
  PASS  clocks       32 of 32 items passed, 3581 s
  PASS  sdc          43 of 43 items passed, 3585 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dakara_sq: 31 passed; not applicable: antenna, levels, faults

Every check passed with the figures of ``so_rec13``, ``frozen`` with the same figures; the
default mutant draw again caught 28 of 30 and 15 of 20. The own checks are those of
``so_rec13``'s make run on the same sources.

Release 1.4 record run ``so_rec14``
===================================

Run ``so_rec14`` is ``make signoff SIGNOFF_FLAGS=--record`` at ``31bef2c`` with an empty home folder,
beside the lock folder, in the checkout whose flow had built the layout of ``6d78bf2`` (the same
RTL, constraints and flow; the later commits changed the bench, the views and documents only).
The make run rebuilt nothing of the layout, since the stages' input hashes were unchanged, wrote
the views, ran every own check and the whole sign-off command, and wrote ``runs/signoff.csv``.
It started at 09:36:43 and ended at 11:26:08, 109 minutes 25 seconds in all, of which about 13 minutes of own checks ahead of the sign-off command. A continuous-integration test of the same commit shared the machine for its first
twenty minutes. Lines as printed::

  PASS  lock, rebuilt, size, placement, structure, design, bench, coverage, equiv, crossings,
        grid, parasitics, electrical, slack, corners, lvs, gatesim, power, macros, drc, rtl,
        mutants, ir, routing, constrained, exceptions
  PASS  clocks       32 of 32 items passed, 5881 s
  PASS  sdc          43 of 43 items passed, 5886 s
  OPEN  goals        2 of 6 items passed, 0 s
          fail bench_ingress_gbps: 30.36 (at least 34.1) [open: ...]
          fail bench_egress_gbps: 28.7 (at least 34.1) [open: ...]
          fail bench_spill_gbps: 14.53 (at least 15) [open: ...]
          fail bench_refill_gbps: 13.02 (at least 15) [open: ...]
  N/A   frozen       the configuration freezes nothing
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dakara_sq (not signed off): 28 passed; open: goals; not applicable: frozen,
        antenna, levels, faults, record

Every check but the goals passed. The timing audits ended 5,881 to 5,886 s into the sign-off
command, inside the 100-minute time-out of ``patience = 5`` with 4 minutes to spare; the port
audit of ``scan_shift`` at SS, which now times ``scan_en``, was the last. The default mutant draw
caught 29 of 30 and 15 of 20 (one more proved equivalent), coverage was 99.0% of lines and 97.7%
of branches. The own checks of the make run all passed: VDD_SW off on the RTL and on the
synthesized, placed and final netlists with unknown region outputs, and on the RTL and the final
netlist with random ones, each with its bad case; March C- on all 13 macros on the RTL and the
synthesized and final netlists, and the planted stuck cell found; all 16 scan chains shift
(25,238 flops); SLVT 10.9% of 110,419 cells; the clock report; the restated drop at 1.25 times
(VDD 1.93%, VDD_SW 0.96%, VSS 2.22%).

==================================  ==============  ==============
figure                              ``so_rec13``    ``so_rec14``
==================================  ==============  ==============
setup at SS (ps)                    +58.9           +70.9
hold at FF (ps)                     +6.4            +7.0
power at the workload (mW)          125.93          127.35
cell area (um2)                     17,081.5        17,406.5
placed cells                        106,831         110,419
routed wire length (um)             1,398,789       1,519,963
mean clock arrival at SS, FF (ps)   269.4, 168.3    272.5, 174.7
port-register skew, largest (ps)    21.9            44.4
clock slew at TT (ps)               39.8            59.8
wire capacitance (pF)               242.2           267.3
==================================  ==============  ==============

``runs/signoff_excerpt.rst`` keeps its check lines and worst paths.

Sign-off runs
=============

==============  ============  ===========================================  ======================================
run             commit        command                                      verdict
==============  ============  ===========================================  ======================================
``so_full2``    ``d6bcfa9``   ``signoff run`` on ``layout_route1``         no verdict recorded, fails listed
``so_final``    ``7bc7e7b``   ``make signoff SIGNOFF_FLAGS=--record``      ``SIGNOFF PASS``, 29 passed
``so_release``  ``14a8e06``   ``signoff run ... --release``                ``SIGNOFF FAIL``, audit time-out
``so_rel``      ``3d5e6b3``   ``make signoff SIGNOFF_FLAGS=--release``     ``SIGNOFF PASS``, 30 passed
``so_rec11``    ``4b13136``   ``make signoff SIGNOFF_FLAGS=--record``      ``SIGNOFF PASS``, 29 passed
``so_rel11``    ``1b8c991``   ``signoff run ... --release``                ``SIGNOFF PASS``, 30 passed
``so_rec11b``   ``2bcb75e``   ``make signoff SIGNOFF_FLAGS=--record``      ``SIGNOFF PASS``, 29 passed
``so_rel11b``   ``9ce8c59``   ``signoff run ... --release``                ``SIGNOFF PASS``, 30 passed
``so_rec12``    ``1566a45``   ``make signoff SIGNOFF_FLAGS=--record``      ``SIGNOFF PASS``, 29 passed
``so_rel12``    ``19660b6``   ``signoff run ... --release``                ``SIGNOFF PASS``, 30 passed
``so_rec12b``   ``3b971bc``   ``make signoff SIGNOFF_FLAGS=--record``      ``SIGNOFF PASS``, 29 passed
``so_rel12b``   ``09aa96a``   ``signoff run ... --release``                ``SIGNOFF PASS``, 30 passed
``so_rec13``    ``93abaec``   ``make signoff SIGNOFF_FLAGS=--record``      ``SIGNOFF PASS``, 30 passed
``so_rel13``    ``269d329``   ``signoff run ... --release``                ``SIGNOFF PASS``, 31 passed
``so_rec14``    ``31bef2c``   ``make signoff SIGNOFF_FLAGS=--record``      ``SIGNOFF OPEN``, 28 passed
==============  ============  ===========================================  ======================================
