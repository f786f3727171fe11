First-error record as an ECO on release 1.2
===========================================

Release 1.3 adds to ``AXI_ERRORS`` [63:32] the first transfer since ``rst_n`` that completed
with an error (spec, First error; interface, DRAM use). The reason is C1 of the design review:
software that sees the count rise cannot tell which transfer failed. The change was made as a
functional ECO on release 1.2's routed database, not as a new layout, and is signed off against
that database with sign-off's ``frozen`` check.

Sources
-------

The RTL and the bench of release 1.2 stay as they are in ``rtl/``, ``tb/``, ``model/`` and
``tests/own/``. The change is two patches, ``eco/first_error/rtl.patch`` (``sq_order_tracker``,
``sq_config``, ``dakara_sq``: 20 lines of logic) and ``eco/first_error/bench.patch``, which make
applies to a copy in ``build/eco/src``. ``design.json`` names that copy, so synthesis, the bench,
coverage, mutants and the own checks all read the changed design. Its specification was reviewed
before the RTL was written, and the twelve findings (E1 to E12) are in the review table with
their fixes. Two of them were faults of the draft: its order of a B error against a segment read
(E1), and ``test_mode`` high at the release of ``rst_n`` after scan (E4), which now has a rule
in the integration notes.

The bench was changed only by adding to it. The one existing check that changed is the compare of
a read of ``AXI_ERRORS``, whose [63:32] had to be 0 and must now equal the predicted first error;
its [31:0] compare is as before. The DRAM model records each B response and last R beat with its
kind, ID and address, and derives from the ports the span of edges in which the region can
complete it (a word read at +1, a write from +2, a segment read from +3 to +259). Where two
errors' spans overlap so that the ports cannot order them, a read may return either, compared on
all 64 bits. That happened in none of the runs that sign-off makes, and in 4 of 60 seeds of the
random run outside it, each time a segment read's error with another error within its window.
The window of 256 edges rests on a probe, which saw at most 178 edges over 60 seeds; the RTL
gives no bound. A design that kept the second error of such a pair would pass that one read.

=============================  ===========================================================
file                           lines added or changed
=============================  ===========================================================
``tb/sq_axi_memory.sv``        the record of completions and errors, the first error's
                               candidates and when they are final, forced errors on the next
                               transfer of a kind, held responses released at one edge
``tb/sq_traffic.sv``           a read of ``AXI_ERRORS`` checks [63:32] against the candidates
                               (count exact at quiet points, 0 only while undecided)
``tb/sq_tb.sv``                the test ``first_error`` and ``+then``, a second test in
                               one run; ``power`` injects errors before
                               power-down and reads the record across the off period and
                               after power-up and the idle power cycles
``tb/sq_tb_pkg.sv``            the check kind and the kinds of transfer
``model/sq_model.py``          the record from a sequence of error completions, and its
                               self-test (layout, reset, read-only, no overwrite)
``tests/own/sw_off_tb.sv``     the record read at seven points around two power-downs and a
                               core reset while off
``tests/own/dram_model.sv``    read bursts answered with an error on request
``design.json``                ``+then=first_error`` in the entry of ``resets``
=============================  ===========================================================

Sign-off's design check takes twelve bench runs at most and failed on a thirteenth, so the new
test runs in the entry of ``resets``, after it (``+test=resets +then=first_error``): the bench
runs a second test named by ``+then`` in the same simulation. The new test provokes the first
error of each of the six kinds in turn with ``rst_n`` between,
then three later errors that must not overwrite it (also across ``jtag_trst_n``), then a B error
and a ring batch read's R error released at one edge (the read is held) and a B error at the same
edge as a segment read's last beat (the write is held). It takes 60,848 cycles, 1.2 s in
Verilator. On release 1.2's RTL, on RTL that lets every error overwrite the record and on RTL
with the page-table and ring kinds swapped, ``first_error`` and ``power`` failed in both
simulators, and ``random`` in both but for the swapped kinds in the simulator, whose first error
there is a segment write. These were run before the new test moved into the ``resets`` entry;
that move changed the dispatch alone.

Start database
--------------

``eco/base_rebuild.sh`` (``make base``) extracts commit ``09aa96a`` into ``build/base/src`` and
runs that commit's own ``make eco`` at 8 threads. Its final DEF had md5
``8e3b5b52bd763c28f975ac93933ef255``, release 1.2's (``eco/base.md5``), after 10 min 27 s. The
script fails on any other DEF. Run on commit ``19660b6``, release 1.2's first build, it rebuilt
that commit in 8 min 1 s and stopped with ``base: FAIL, final DEF ... has md5
ed2999adc7d9abd9fff05d78c14c88fd``. ``make base-bad``, part of ``make check-own``, gives it a copy
of the DEF with one placement moved, which must fail. Release 1.2 itself still builds from its
own commit.

The patch
---------

The layout tool's own netlist update refused the database, because of its power domains, and
stopped on dont_touch nets when the fences were taken off in a trial (``tools/README.rst``).
The layout patch is therefore written by hand from the RTL diff. ``eco/first_error/patch.sv``
holds the diff's new logic as a module whose ports are the base signals that it joins: the QN
nets of ``completion_valid``, ``completion_error``, ``completion_op``, ``completion_tag``,
``entry_ring`` and ``entry_addr`` [33:11] of all 16 tags in ``u_order``, of ``config_kind``,
``config_op`` and ``config_address`` in ``u_ingress``, the reset ``rst_n_sync``, the clock, and
bits 32 to 63 of the reply FIFO's write data in ``u_config``, which pass through the patch.
``eco/first_error/binding.tcl`` names each of these in the base. Synthesis builds the module from
the libraries and cell choice of the whole design, with its registers kept under the RTL's names
and no clock gate, since the whole RTL's synthesis gives the record none. The sign-off ``equiv``
and ``rtl`` checks then compare the patched layout with the resynthesized RTL and with the RTL.
The next change reuses the form: a module, its binding and ``flow/change/apply.tcl``.

``flow/change/apply.tcl`` (``make change``) runs in the layout tool on the base's final database:

#. the fillers leave the rows, and the reply FIFO's 32 write data nets get their old drivers on
   nets of their own, which the patch reads;
#. the patch's cells are added, its flops as the flow's scan flops (SDFH), and wired to the base
   nets that the binding names;
#. each new cell starts at the mean place of the base cells on its nets, taken over the patch's
   own nets in eight passes, and is legalized with every base cell locked;
#. each new register takes its clock from the leaf of the nearest register of its own clock
   group (the ungated tree of ``clk``), and each reset input the nearest net of the
   ``rst_n_sync`` buffer tree;
#. each new flop goes into the always-on chain before the flop that costs the least extra wire,
   with the chains kept within one flop of each other as the stitching made them; a link to a
   chain more than 10 um off gets a buffer beside the flop;
#. the nets whose pins changed lose their wires, and the router routes them again; the fillers
   come back.

Release 1.2's timing eco (``flow/eco/eco.tcl``, unchanged) then repairs setup, hold and slew in
every mode at both corners on the OpenROAD extraction, and the flow writes the final database
and GDS.

Attempts
--------

The first patch was synthesized at the clock's period. It met its constraints in synthesis,
but once placed its gates of size 1 drove 16 to 24 loads each, and the path from
``first_error[31]`` to ``first_error[15]/D`` missed setup by 466 ps on placement wires. The eco
read -632.9 ps at SS on the extracted routes and ended its first repair at -296.4 ps, and the run
was stopped. Synthesized at 560 ps, the same logic of 352 cells met setup at +35 ps on placement
wires. The worst end was then ``reply_fifo[2][43]`` at -161.6 ps: ``first_error[11]``, stitched
into chain 0 385 um away, drove that wire from its functional output (slew 749 ps). Scan links of
more than 10 um now get their own buffer. A frozen check on that build stopped reading the
netlist, since a scan buffer and its net had the same name, and the net was renamed.

That build (``change_scan``) met every margin and passed sign-off's ``slack``, ``electrical``,
``equiv``, ``structure``, ``placement`` and ``routing``, but its Liberty models showed a fault
of the change. The setup arcs of ``rst_n`` and ``test_mode`` had grown by up to 138 ps at SS.
Eight of the patch's eleven reset pins sat on the root net of the ``rst_n_sync`` tree, whose
driver lay nearest, and slowed ``u_rst.u_select_or`` by 3.9 ps, and the patch took the reset
early in its logic, so the worst path from ``rst_n`` in ``mbist`` ran through it into
``first_error[18]/D`` at 839 ps against release 1.2's 698 ps. Reset pins now join leaf nets of
the tree only, and the patch is synthesized with the reset arriving 400 ps into the cycle, as it
does at every register, so that it enters the register logic last. The worst path from ``rst_n``
is then release 1.2's again (717.3 ps to ``u_sched.op_segment[0]``, on placement wires), and the
patch has 345 cells in place of 352.

The next build met every margin, but the eco had upsized eight cells of release 1.2, and one of
them, ``rebuffer9113`` (INVx2 to INVx3), was legalized one row down, which the frozen placement
forbids. The change stage now leaves every base cell dont_touch in the database that it hands to
the eco, which then sizes and buffers only the change's cells. That build is release 1.3's.

Result
------

The record run ``so_rec13`` (``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``93abaec``) rebuilt the base, whose DEF matched the checksum, the change, the eco, the views and
every own check, and sign-off ended in ``SIGNOFF PASS`` with 30 checks, ``frozen`` among them (7
of 7 items, the 32 new registers excepted from the clock tree). Its final DEF is byte for byte the
working tree's (md5 ``ff9a1e46297ed26cbf565ad3f6648e4d``). ``runs/signoff.rst`` records it and
the release run.

======================  =====  ==================================================================
frozen figure           value  what
======================  =====  ==================================================================
cells added             418    345 logic (the patch, 32 scan flops among them), 10 scan buffers,
                               55 buffers and 8 hold cells of the eco, no clock cell
cells removed           0      fill cells alone were removed and placed again
cells resized           0      the eco sized only the change's own cells (``eco_0355_`` AO32x1 to
                               x2 and others)
cells moved             0
nets routed again       1,453  the change stage 482 of release 1.2's nets and 355 new ones, the
                               eco 194 and its new cells' nets, and 556 nets of release 1.2 whose
                               wires the eco's router moved without a change of pins
======================  =====  ==================================================================

The change stage took 16 s and the eco 252 s, which ended its first round at +53.5 ps setup at SS
and +7.04 ps hold at FF and needed no second. All 8 hold cells sit on scan links. The 32 new
registers hang on 8 leaves of the ungated ``clk`` tree, within 1.2 ps at SS and 1.3 ps at FF of
the register beside which each took its leaf (``make change-skew``), and the 14 always-on chains
hold 1,587 or 1,588 flops. The scan shift simulation passed through all 16 chains (25,140 flops).

===============================================  =====================  =====================
figure                                           release 1.2            release 1.3
                                                 (``so_rec12b``)        (``so_rec13``)
===============================================  =====================  =====================
placed cells                                     106,413                106,831
standard cell area                               17,025 um2             17,081 um2
wire length, vias                                1,378,920 um,          1,398,789 um,
                                                 1,218,751              1,235,539
synthesized cells, registers                     90,524, 25,211         91,117, 25,243
setup at SS, ``func``, ``func_sw_off``,          +89.9 ps               +58.9 ps
``mbist``
setup at SS, ``scan_shift``                      +712.9 ps              +713.0 ps
hold at FF, every mode                           +6.4 ps                +6.4 ps
hold at SS                                       +16.0 ps               +16.0 ps
power at the workload (TT)                       125.84 mW              125.93 mW
drop VDD, VDD_SW, VSS at the workload            1.54, 0.76, 1.75%      1.54, 0.76, 1.75%
the same at 1.25 times                           1.93, 0.96, 2.19%      1.93, 0.96, 2.19%
mean clock arrival at SS, FF                     269.2, 168.2 ps        269.4, 168.3 ps
port-register skew, largest                      21.8 ps                21.9 ps
clock slew at TT                                 34.2 ps                39.8 ps
always-on scan chains                            1,584 or 1,585         1,587 or 1,588
SLVT share                                       9.9%                   9.9%
coverage, lines and branches                     99.02%, 97.77%         99.02%, 97.78%
mutants, default draw                            28 of 30, 15 of 20     28 of 30, 15 of 20
===============================================  =====================  =====================

Setup keeps more than the specification's 46.9 ps. Its worst ends are now the reply FIFO bits
that the patch's read path splices (``reply_fifo[1][35]``); release 1.2's worst end reads the
same as before. Hold at FF is release 1.2's to the picosecond, with the eco's margin of 7 ps
against sign-off's +6.4 ps as in release 1.2, and the drop is unchanged on every rail. The
seeded mutant draws are in ``runs/2026-12-23-mutant-draws.rst``: seeds 11, 23, 37 and 59 caught
26 and 14, 28 and 15, 28 and 17, and 26 and 16, each at or above release 1.2's, with no survivor
in the new logic.

Views
-----

``make views`` on the final database gave a LEF abstract and a pin table byte for byte release
1.2's. The Liberty models differ:

``scripts/lib_compare.py`` compares pin capacitance and the first entry of every timing table
with release 1.2's models and lists those that moved by more than 0.5 ps and 1%: 217 of 11,449
figures at SS, 128 at FF and 154 at TT. Each was reproduced in a timing session on both databases
(setup and hold to 0.01 ps, clock-to-output to 1.2 ps, the minimum period exactly) and traced to
one of nine causes:

===  =================================  =====  =====  =====  ==================================================
     cause                              SS     FF     TT     evidence
===  =================================  =====  =====  =====  ==================================================
A    the patch's reset logic            1      0      0      ``rst_n`` setup +26.9 ps at SS: the worst path now
                                                             ends at ``first_error[27]`` through ``eco_0603_``
                                                             and ``eco_0609_``, whose 180 ps slew at D adds
                                                             27 ps of setup time
B    a reset branch routed again        0      2      1      ``rst_n`` and ``test_mode`` at FF: the eco routed
                                                             ``net13710`` and ``net20509`` again, which gained
                                                             1.2 and 1.7 fF of coupling
C    a scan link on a port path         2      2      2      ``axi_awburst[0]`` +17 ps at SS: ``first_error[15]``
                                                             was stitched after ``u_iso.aw_burst[0]``, whose
                                                             output net grew from 0.65 to 2.12 fF
D    the minimum period                 2      0      0      +36.3 ps: the reply FIFO splice is the worst path
                                                             (``reply_fifo[1][35]``, 153.8 to 53.5 ps)
E    capture clocks                     49     12     20     ``u_iso._01495_`` and ``clknet_5_16__f_clk``
                                                             gained coupling from the eco's buffers
F    input data paths                   65     27     44     coupling gained or lost on data nets
G    output paths                       30     30     29     coupling from the eco's buffers on the patch's
                                                             read path, up to +15.8 ps (``out_data[235]``)
H    clock leaf 354                     4      2      2      ``scan_out[14]``, ``[15]`` +6.2 ps: ``first_error[25]``
                                                             joined the leaf of ``u_power.iso_state``
I    port nets                          64     53     56     coupling of the port net changed
===  =================================  =====  =====  =====  ==================================================

Only A runs through cells that the change added. No added cell drives an output port, the eco's
buffers act only through the coupling of their wires, and its 8 hold cells all sit on scan links.
Not traced: a constant 0.06 to 0.17 ps offset of the absolute ``rst_n`` figure on both releases,
up to 1.2 ps of the clock-to-output changes, and the smallest input cases, whose nets moved by
0.1 fF or less. The eco routed 556 base nets again whose pins it did not change; why was not
examined. ``make views-paths`` passes on the new models: every port agrees with the flat design
within 1.5 ps but the three excepted (``runs/2026-12-23-views.rst``).

An earlier build, before the base's cells were made dont_touch for the eco, also moved figures
through four resized base cells (``pt_out[460]``, ``pt_in[348]`` and others), and a build before
that, with the reset on the tree's root, moved ``rst_n`` and ``test_mode`` by up to 138 ps.

What was not run or is left open
--------------------------------

- The bench orders errors from the ports. Its window for a segment read's completion, 256
  edges after the last R beat, rests on a probe that saw at most 178; the RTL gives no bound.
  Where two errors fall within each other's windows, a read may return either of them, so a
  design that kept the second of such a pair would pass that read. Two segment reads done in
  one cycle (E3) cannot be ordered at the ports at all.
- The integration rule of E4 (``test_mode`` at 0 before ``rst_n`` is released after scan) is
  not exercised by the bench or an own check.
- The scan chains keep within one flop of each other, so ten of the 32 new flops went to chains
  up to 387 um away, each behind a buffer of its own. One new flop was stitched after
  ``u_iso.aw_burst[0]``, whose output drives ``axi_awburst[0]``, and made that port 17 ps
  later at SS; the stitching does not keep away from port paths.
- ``rst_n``'s setup arc in the Liberty models is 26.9 ps larger at SS, through the patch's reset
  logic. The chip does not budget against it, since it times ``rst_n`` from the pin with a
  maximum delay (integration notes), and ``make views-paths`` excepts it as before.
- The eco routed 556 nets of release 1.2 again whose pins it did not change, so sign-off counts
  more nets routed again than the change and the eco touched. The cause was not examined.
- The change routed only its own nets, so no global route of the block ran, and release 1.2's
  global-route overflow (467 tracks) stands unmeasured for this layout.
- No test patterns were generated for the new chains.
- The items that release 1.2 left open stand.
