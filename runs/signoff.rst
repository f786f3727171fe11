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
