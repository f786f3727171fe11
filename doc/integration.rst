Dakara-SQ integration
=====================

Dakara-SQ (top module ``dakara_sq``) is delivered as one hard block, built
flat in ASAP7 at 1.066 GHz. Its always-on logic runs on VDD. The AXI manager
and its staging and reorder buffers lie in a fenced region against the south
edge and run on VDD_SW, which the chip's regulator turns off while LPDDR is
in self-refresh. This page gives what the chip needs to place, supply, clock,
time and test the block. What is seen at the ports is specified in
*Dakara-SQ interface*, and the design in *Dakara-SQ specification*.

Figures name the run that made them. ``so_final`` is the whole sign-off run
of release 1.0's sources (commit ``7bc7e7b``, with ``--record``), and
``so_rel`` its release run (commit ``3d5e6b3``, the same sources, with
``--release``), which gave the same figures. ``so_rec12b`` is the record run of
release 1.2 (commit ``3b971bc``), whose layout flow changed, and ``so_rel12b`` its
release run (``09aa96a``). ``so_rec13`` is the record run of release 1.3
(commit ``93abaec``), release 1.2's layout with the first-error record of
``AXI_ERRORS`` applied as an ECO, and ``so_rel13`` its release run (``269d329``).
``so_rec14`` is the record run of release 1.4, a new layout from synthesis,
and ``so_rec15`` that of release 1.5, release 1.4's layout with the refill
change applied as an ECO. Figures of release 1.5 name ``so_rec15``; those that
no later layout changed still name ``so_final``. All are recorded in ``runs/signoff.rst``.

Outline
-------

The block is a 2:1 rectangle with its long side east-west, 356.40 x 178.20 um
(63,510.5 um2 in ``so_final``, against a goal of at most 63,520 um2 in
``signoff/dakara_sq.limits.toml``). The floorplan holds this outline fixed
(``flow/config.mk``). The core lies 2.16 um inside each edge of the die.
Coordinates on this page are in um from the die's lower-left corner.

The views describe the block in R0, with ingress on the west edge, egress on
the east, the AXI port on the south and the pass-through bus entering on the
north. The drop analysis under Supplies holds for R0 and for the bump sites
given there.

Signals use M1 to M7, and M8 and M9 carry the block's power mesh over its
whole area. The abstract blocks every layer from M1 to M9 over the whole
block, so no chip wire can cross it. North and south pins are on
M5 and M7, east and west pins on M4 and M6, all on the die edge. The
switched region is the fence from x 100 to 240 and y 1.08 to 50.22, and no
always-on cell lies in it.

Pins
~~~~

Each group of pins is placed within a stretch of one edge that the
floorplan reserves for it (``flow/floorplan/pins.tcl``).

==========================================  =====  ======  ======  ================================
group                                       pins   edge    layers  stretch
==========================================  =====  ======  ======  ================================
``pt_in``                                   512    north   M5, M7  x 2 to 68
``clk``, ``rst_n``                          2      north   M7      x 156.9 and 158.9, over the
                                                                   channel between banks 1 and 2
``test_mode``, ``scan_en``, chains 0 to 13  30     north   M5, M7  x 247.8 to 352.4
ingress (``in_*``)                          263    west    M4, M6  y 30 to 174.2
JTAG (``jtag_*``)                           5      west    M4, M6  y 4 to 24
egress (``out_*``, ``out_qready``)          275    east    M4, M6  y 62.2 to 174.2
``pt_out``                                  512    south   M5, M7  x 2 to 68
``pwr_req``, ``pwr_ack``                    2      south   M5, M7  x 72 to 98
AXI (``axi_*``), chains 14 and 15           686    south   M5, M7  x 101 to 239, under the
                                                                   switched region
==========================================  =====  ======  ======  ================================

Bit i of ``pt_in`` and bit i of ``pt_out`` lie at the same x, bit 0
westmost, with even bits on M5 and odd bits on M7. The pass-through pins,
``clk`` and ``rst_n`` are placed by the script. The router's pin placer
spreads every other group within its stretch, and its result can move with
each layout. The pin order table of the views gives the place and layer of
every pin of the delivered layout and is the reference for the chip.

Views
-----

``make views`` writes the hand-off views from the final routed database into
``build/views/``. The abstract, the timing models and the pin order table
are also committed under ``views/``. Each mode's constraints are written out
and timed once from the original files and once from the copy, and the two
reports must agree.

=============================  ======================  ===============================================
file                           corner or mode          use
=============================  ======================  ===============================================
``dakara_sq.gds``                                      layout, with the standard cells and macros
                                                       merged in
``dakara_sq.lef``                                      abstract: outline, signal pins, obstructions,
                                                       and supply pins on M9 at the bump feed points
``dakara_sq.v``                                        netlist without supply pins, for simulation and
                                                       timing
``dakara_sq_pg.v``                                     netlist with VDD, VDD_SW and VSS pins, for LVS
                                                       and power-aware simulation
``dakara_sq_slow.spef``        SS                      parasitics for timing at the slow corner
``dakara_sq_fast.spef``        FF                      parasitics for timing at the fast corner
``sdc/func.sdc``               ``func``                constraints with both rails on
``sdc/func_sw_off.sdc``        ``func_sw_off``         constraints with VDD_SW off
``sdc/scan_shift.sdc``         ``scan_shift``          constraints of scan shift
``sdc/mbist.sdc``              ``mbist``               constraints of memory BIST at speed
``dakara_sq.upf``                                      power intent
``dakara_sq_slow.lib``         SS, 0.63 V, 100 C       timing model of the ``func`` mode, for the
                                                       chip's setup timing
``dakara_sq_fast.lib``         FF, 0.77 V, 0 C         timing model of the ``func`` mode, for the
                                                       chip's hold timing
``dakara_sq_typical.lib``      TT, 0.7 V, 25 C         timing model of the ``func`` mode, on the
                                                       slow extraction
``dakara_sq_pins.rst``                                 pin order table
=============================  ======================  ===============================================

Supplies
--------

===========  ================  =====  ==========================================
net          domain            V      switched by
===========  ================  =====  ==========================================
VDD          ``PD_AON``        0.7    always on
VDD_SW       ``PD_SW``         0.7    the chip's regulator, through the
                                      handshake below
VSS          both              0      always on
===========  ================  =====  ==========================================

``PD_SW`` holds ``u_spill_refill`` alone. The block contains no power switch
and no level shifter. Every output of the region is clamped by cells in the
always-on domain, and every block output is driven from VDD, so the chip
needs no isolation of its own at the block's ports. VDD must be on whenever
VDD_SW is on, since the power intent defines no state with VDD off.

Bump sites
~~~~~~~~~~

The power grid was designed and analysed for bumps on a 50 um array at
(25 + 50i, 25 + 50j) with 16 um pads. The array is a checkerboard, VDD where
i + j is even and VSS where it is odd, and the two VDD sites over the
switched region carry VDD_SW. The die holds 7 x 3 sites whose pads lie
inside it.

=======  =====  ==================================================================
rail     sites  centres (x, y)
=======  =====  ==================================================================
VDD      9      (25, 25), (325, 25), (75, 75), (175, 75), (275, 75), (25, 125),
                (125, 125), (225, 125), (325, 125)
VDD_SW   2      (125, 25), (225, 25)
VSS      10     (75, 25), (175, 25), (275, 25), (25, 75), (125, 75), (225, 75),
                (325, 75), (75, 125), (175, 125), (275, 125)
=======  =====  ==================================================================

M8 and M9 carry 2 um straps of each net on an 8 um pitch, so a pad at any of
these sites covers straps of its own net. Each site feeds the grid at three
points 6 um apart on every M9 strap of its net under the pad. These feed
points are listed under ``[power]`` in ``signoff/dakara_sq.toml``, written by
``scripts/power_sources.py`` from the layout, and the abstract has a supply
pin at each of them. A chip whose bumps cannot fall on these sites, or that
places the block in another orientation, must analyse the drop again with
its own sites.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Power is taken at the typical corner on the activity of the bench's workload
run, which streams in, out, spill and refill at full rate together (see
*Dakara-SQ specification*, Verification). In ``so_rec15`` it was 127.4 mW
(127.35 mW in release 1.4's ``so_rec14``), and 1.25 times that is 159.2 mW.

The limit is 3% of 0.7 V (21 mV) on each rail at 1.25 times the workload's
power, or 2.4% at the workload's power, since static drop is linear in
current.

=======  ==================  ==================  =====================================================
rail     at the workload     at 1.25 times       worst pin
=======  ==================  ==================  =====================================================
VDD      1.55%               1.94%               ``u_pbuf.u_bank[2].u_low.u_macro`` (173.2, 133.7)
VDD_SW   0.77%               0.96%               ``u_spill_refill.u_staging.u_macro`` (116.6, 25.6)
VSS      1.78%               2.22%               ``u_pool.u_pages.u_macro`` (348.1, 22.9)
=======  ==================  ==================  =====================================================

The drops at the workload are those of the sign-off's ``ir`` check in
``so_rec15`` (the same in release 1.4's ``so_rec14``), and those at 1.25 times are the same report restated by
``make check-ir``. Release 1.0 and 1.1 (``so_final``) had 1.67, 0.77 and 1.84%
(2.09, 0.96 and 2.29% at 1.25 times). The worst point of every rail lies at an
SRAM's own pins (``runs/2026-12-24-extraction-and-channel-rails.rst``).

The analysis takes every feed point as an ideal source, so these figures
hold the drop of the block's own grid from its bump pads to its cell and
macro pins, and nothing above the pads. The whole 3% was given to that grid.
Static drops of the levels add, so the drop of the package, the bumps and
any chip wiring above the pads comes on top of these figures at every pin
of the block. A chip that holds 3% at the block's pins at 1.25 times the
power thus has 1.06 points left above the pads on VDD, 2.04 on VDD_SW and
0.78 on VSS (``so_rec15``; 0.91, 2.04 and 0.71 in ``so_final``).

Power sequencing
----------------

The chip's power controller turns VDD_SW off and on through a four-phase
handshake on ``pwr_req`` and ``pwr_ack``, both synchronous to ``clk``. The
block registers ``pwr_req`` before use. Below, edge a is the first rising
edge of ``clk`` that samples a change of ``pwr_req``.

Power-down
~~~~~~~~~~

When ``pwr_req`` rises, the block drains its DRAM work, isolates the region,
then stops its clock, resets it and raises ``pwr_ack``. In the drain it
starts no new spill, refill, map miss or ring transfer and finishes the work
it has started.

=======================================================  ==============================
event                                                    edge
=======================================================  ==============================
drain started                                            a + 1
isolation set                                            fourth consecutive idle cycle
                                                         of the drain, a + 5 at the
                                                         earliest
region clock stopped, region reset, ``pwr_ack`` high     one edge after isolation,
                                                         a + 6 at the earliest
=======================================================  ==============================

The block counts as idle once nothing is outstanding on AXI, the staging and
reorder buffers are empty and no applied spill waits to be handed to the
region. The drain's length depends on the DRAM's response time, and the block
sets no upper bound on it. In the bench's power run (``+test=power``, seed 1,
DRAM reads answered after 60 to 100 cycles) a request made with spills,
refills and page-table write-backs in flight was acknowledged 98 edges after
edge a. ``pwr_req`` may fall before ``pwr_ack`` rises. If the fall is
sampled before the edge that sets isolation, the block leaves the drain one
edge later and carries on. A fall sampled at that edge is acknowledged one
edge later, and ``pwr_ack`` falls 20 edges after the fall, the sampling edge
included.

During the drain, ingress and egress go on as usual. A spill already
applied still finishes its copy and its AXI write, so AW and W
requests can leave the port after ``pwr_req`` rises. Once the region is
isolated, every AXI valid is low and ``axi_bready`` and ``axi_rready`` stay
high.

Off
~~~

After ``pwr_ack`` rises, the controller may drop VDD_SW. While the region is
off, queues go on with their resident segments, ingress stalls when no
frame is free, and egress waits on a queue whose next segment is in DRAM.
The AXI port stays idle as above. ``STATUS`` bit 1 and ``MBIST_STAT`` bit 2
read 0, and the staging and reorder fail bits of ``MBIST_STAT`` read 1.
``pt_out`` is not affected.

Power-up
~~~~~~~~

The controller restores VDD_SW to its nominal level and only then lowers
``pwr_req``, because the block starts the region's clock one edge after it
samples the fall.

=======================================================  =====================
event                                                    edge
=======================================================  =====================
region clock enabled                                     a + 1
region clocked in reset                                  a + 2 to a + 17
region reset released                                    a + 17
isolation released, ``pwr_ack`` low                      a + 18
=======================================================  =====================

``pwr_ack`` thus falls 19 edges after ``pwr_req`` falls at the port, the
sampling edge included. Spill and refill resume after that. The controller
must see ``pwr_ack`` low before it raises ``pwr_req`` again.

Core reset and the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During ``rst_n`` the region is held isolated, unclocked and in reset, and
``pwr_ack`` follows ``pwr_req`` one edge after edge a. The controller can
therefore take VDD_SW down during a core reset by the usual handshake. After
the release, if ``pwr_req`` is low, the block powers the region up as in the
table above with edge a taken as the synchronized release (edge k + 1 under
Resets), and ``pwr_ack`` stays low throughout. If ``pwr_req`` is high, the
region stays off with ``pwr_ack`` high until ``pwr_req`` falls.

Clocks and resets
-----------------

=============  ================  ================================  ==========================================
clock          pin               period                            clocks
=============  ================  ================================  ==========================================
``clk``        north, M7         938 ps, 10 ns in scan shift       every register but the TAP's
``jtag_tck``   west              40 ns, asynchronous to ``clk``    the TAP
=============  ================  ================================  ==========================================

The block has its own clock tree from the ``clk`` pin, with its root in the
corridor north of the switched region and a gate of its own for the region.
In release 1.5 (run ``so_rec15``) the insertion delay to the registers was
251.1 to 317.1 ps at SS and 155.9 to 212.6 ps at FF (``make check-clock``). Its
mean at the registers, from which the port budgets count, was 272.6 ps at SS and
174.7 ps at FF, and no port register lay more than 44.4 ps from it in any mode
(sign-off ``clocks`` check). The tree is built anew with each layout. Timing takes 28 ps of setup and 8 ps of hold
uncertainty on every clock, and a BUFx4_ASAP7_75t_R driving every input pin,
``clk`` included.

The TAP updates its instruction, the BIST run bit and ``jtag_tdo`` on the
falling edge of ``jtag_tck``. Only the run bit (into ``clk``) and the BIST
status (into ``jtag_tck``) cross between the clocks, each through two flops,
so the chip needs no phase or frequency relation between them.

Resets
~~~~~~

Each clock domain can be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - resets
     - leaves as it is
   * - ``rst_n``
     - Queues, frames, map, pool, order tracker, counters, configuration,
       the BIST sequencer and its fail bits. The region is held isolated,
       unclocked and in reset, and the map is cleared after the release.
     - The TAP, its instruction and the run bit, the pass-through
       registers, and the handshake's request and acknowledge registers.
       With the run bit at 1, BIST starts again after the release.
   * - ``jtag_trst_n``
     - The TAP, which returns to Test-Logic-Reset with IDCODE selected, and
       the run bit. A BIST in progress stops, and the map is cleared again.
     - Everything on ``clk`` while no BIST runs. After a stopped BIST the
       memories' contents are undefined, and the block needs ``rst_n``.

``rst_n`` is asserted asynchronously. As soon as it falls, ``in_ready``,
``out_valid``, every AXI valid and ``axi_bready`` and ``axi_rready`` go low.
Its release is synchronized to ``clk`` in the block, so the chip can release
it at any time while ``test_mode`` is 0. Let edge k be the first rising edge
of ``clk`` that samples ``rst_n`` high.

======================  ==============================================================
port                    first transfer after ``rst_n``
======================  ==============================================================
ingress                 edge k + 2, with ``in_ready`` high after edge k + 1
egress                  ``out_valid`` can rise after edge k + 1, once a beat or reply
                        is ready
AXI responses           ``axi_bready`` and ``axi_rready`` high after edge k + 1, with
                        nothing outstanding
AXI requests            free-ring reads once software sets ``dram_enable`` and the
                        region is powered; segment and page-table requests only
                        after the map has cleared as well (``STATUS`` bits 0 and 1)
``pwr_req``             sampled at every edge, in reset too
``pt_in``               every edge, with no reset
JTAG                    not affected by ``rst_n``
======================  ==============================================================

``jtag_trst_n`` must be asserted at power-up, since the TAP and the run bit
have no other reset. It is asserted asynchronously and must be released with
``jtag_tms`` high or within the JTAG input timing below. The TAP leaves
Test-Logic-Reset at the first rising edge of ``jtag_tck`` that samples
``jtag_tms`` low. A capture of ``MBIST_STAT`` must come at least three test
clocks after any reset, because the status synchronizer in the TAP has no
reset.

Port timing
-----------

Every output is driven from a register, gated only by the reset
synchronizer's second stage, and ``out_ready``, ``axi_awready``,
``axi_wready`` and ``axi_arready`` drive only the load enables of output
registers. No combinational path runs from an input to an output.

Each interface has a budget, which the block's constraints apply as the
maximum input and output delay, with a minimum of 0.

===============  ===============================================  ===================  ===================
interface        ports                                            budget               constraints
===============  ===============================================  ===================  ===================
ingress          ``in_valid``, ``in_qid``, ``in_data``,           375 ps               ``ingress.sdc``
                 ``in_ready``
egress           ``out_valid``, ``out_qid``, ``out_data``,        375 ps               ``egress.sdc``
                 ``out_ready``, ``out_qready``
AXI              ``axi_*``                                        515 ps               ``axi.sdc``
pass-through     ``pt_in``, ``pt_out``                            420 ps               ``passthrough.sdc``
power            ``pwr_req``, ``pwr_ack``                         470 ps               ``power.sdc``
JTAG             ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``,     10 ns                ``jtag.sdc``
                 ``jtag_tdo``
test             ``test_mode``, ``scan_en``, ``scan_in``,         40% of the ``clk``   ``test.sdc``
                 ``scan_out``                                     period
scan shift       every ``clk`` port and ``rst_n``                 4 ns                 each of the above
===============  ===============================================  ===================  ===================

The budgets of the ``clk`` ports count from the mean arrival of ``clk`` at
the block's registers (``constraints/boundary.sdc``), and the JTAG budgets
from the mean arrival of ``jtag_tck``. For an input, the chip's path from
that reference to the pin, including its launching register's clock to
output, must take at most the budget at SS and at least 0 ps at FF. For an
output, the chip's path from the pin to its capturing register, including
that register's setup, must take at most the budget. The output can change
as early as the reference edge, so that path must also cover the capturing
register's hold. The chip must count any difference between its own clock
arrival and the block's mean in its budget. The block meets the rest of the
period with 5% on-chip variation each way and 10 fF on every output, so an
output pin must not be loaded with more.

The Liberty models give the same ports relative to the ``clk`` pin, with the
block's clock tree inside them. An input's hold requirement at the pin is
therefore about as long as the insertion delay, and its setup requirement
short, and the chip times the models from its own clock arrival at the
``clk`` pin.

Which figures to budget against. The block is signed off against the budgets
of the table as its own constraints apply them, one corner a session: at
each corner the budgets count from the register nearest that corner's mean
arrival. Those are the figures the chip budgets against, and the chip's own
timing of the block uses the Liberty models, which carry the arcs from the
``clk`` pin and agreed with the flat design within 1.5 ps on every port at SS
and FF but ``rst_n`` and ``scan_out[14]``, where the model is 1.7 ps more
pessimistic at SS because its arc is written for ``test_mode`` at its largest
slew (``runs/2026-12-23-views.rst``, on release 1.2's database). The SDC copies in ``build/views/sdc/`` fix one reference
register chosen in a session with both corners loaded. Timed one corner a
session, their port slacks differed from the constraints' by up to 7.7 ps
at SS and 11.7 ps at FF, mostly lower (test outputs, hold at FF: 34.0
against 45.6 ps) and at most 10.4 ps higher (test outputs, setup at FF). They
serve a tool that re-times the block's netlist with both corners loaded,
where they reproduce the original constraints exactly; they are not the
budget. ``rst_n`` is budgeted as a maximum delay of one ``clk`` period from
the pin, regardless of clock latency, which the models cannot express: their
``rst_n`` arc shows about the insertion delay more slack than the block has
(433.5 against 212.7 ps at SS), so the chip must not take ``rst_n``'s timing
from them.

``rst_n`` is not timed as a synchronous input while ``test_mode`` is 0. Its
wire to the reset synchronizer is held to one ``clk`` period. With
``test_mode`` at 1 it bypasses the synchronizer and reaches the registers'
synchronous resets directly (``constraints/reset.sdc``). In ``scan_shift``
it is then timed like every other ``clk`` port, and in ``mbist`` its path is
held to one ``clk`` period from the pin without a hold check. With
``test_mode`` at 1 the tester must therefore change ``rst_n`` only while
``clk`` is stopped, from at least one ``clk`` period before the change to one
after it.

``test_mode`` and ``scan_en`` must be held at 0 in functional use, because
the functional modes are timed with both at 0. ``scan_en`` is timed in scan
shift alone, where it is free and its paths have the shift period.

Test
----

Scan
~~~~

Every register but those of the TAP and the reset synchronizer is a scan
flop, 25,238 in all in release 1.5. Scan shifts on the ``clk`` pin with
``test_mode`` and ``scan_en`` at 1. ``scan_in[i]`` and
``scan_out[i]`` are the ends of chain i.

========  ======  ====================  ==========================================
chains    supply  flops per chain       ends
========  ======  ====================  ==========================================
0 to 13   VDD     1,594 or 1,595        north edge
14, 15    VDD_SW  1,460 and 1,461       south edge, ``scan_out`` through an AND
                                        clamp
========  ======  ====================  ==========================================

The chain lengths are those of release 1.5, the same as release 1.4's
(``build/layout/change/scan_chains.json``).
Chains are stitched by placement after the first global placement, so their
order can change with each layout, and patterns must be generated on the
delivered netlist. ``test_mode``
bypasses the reset synchronizer and opens every clamp, so VDD_SW must be on,
with ``pwr_ack`` low, before ``test_mode`` rises and for as long as it stays
high. Every clock gate outside the TAP, the region's included, takes
``scan_en`` as its test enable, so every scan flop shifts. The pass-through
registers lie in the chains, so ``pt_out`` does not follow ``pt_in`` during
shift. Capture with ``test_mode`` high is timed at the functional period in
the ``mbist`` mode. Because ``scan_en`` is timed at the shift period alone, it
must settle within one shift period before the capture edge.
After scan, set ``test_mode`` to 0 before ``rst_n`` is released. With
``test_mode`` high the completion clamps are open, and the region's
shifted completion register can reach ``u_order`` for two edges after the
release, where it would count in ``AXI_ERRORS`` and could set its first-error
record.

TAP
~~~

The TAP follows IEEE 1149.1, with a 4-bit instruction register and the
instructions IDCODE, MBIST_CTRL, MBIST_STAT and BYPASS. Their codes and data
registers are listed in *Dakara-SQ interface*, JTAG and memory BIST. The
TAP has no boundary-scan register, and every unused code selects BYPASS.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all 13 macros at once at the ``clk`` rate. It
is run through the TAP as follows.

#. Stop functional traffic: no ingress beats, ``dram_enable`` at 0 and no
   AXI transfer outstanding. Keep VDD_SW on if the staging and reorder
   buffers are to be tested.
#. With VDD_SW on, set ``test_mode`` to 1, as the ``mbist`` mode is timed,
   and keep ``rst_n`` high. With VDD_SW off, ``test_mode`` must stay at 0,
   and the run is then timed by the ``func_sw_off`` mode.
#. Select MBIST_CTRL and shift in 1. The run bit is set at Update-DR, on the
   falling edge of ``jtag_tck``.
#. Select MBIST_STAT and shift out its 16 bits until done (bit 0) is set. A
   run that passes with the region powered reads 0x0005. With the region
   off and ``test_mode`` at 0, the staging and reorder fail bits read 1, and
   a run that passes the other eleven macros reads 0xC001.
#. Select MBIST_CTRL and shift in 0. The memories return to functional use
   with undefined contents, and the map clears again.
#. Set ``test_mode`` to 0 and reset the block with ``rst_n`` before
   functional use.

Done is set about 2,567 ``clk`` edges after the run bit is first sampled
(see *Dakara-SQ specification*, Test). Polling through the TAP at 40 ns, the
bench's ``mbist`` run first read done 3,177 ``clk`` cycles after it had
shifted in the run bit, polling included. The same run checks both status
values, and March C- passed on the final netlist in simulation in
``so_rec15``.

Estimates and unchecked items
-----------------------------

The SRAM macros have typical-only timing views. Timing derates them by 10%
each way at SS and FF, so every timing figure that rests on them, the
macro paths inside the Liberty models included, is an estimate.

The macros' power is not characterized. Sign-off takes it from fixed estimates
(``[power.macro_mw]`` in ``signoff/dakara_sq.limits.toml``), and it made up
86.5 mW of the workload's power in ``so_rec15``, as in ``so_final``. The power and the drop
figures above are estimates to that extent.

The kit's extraction rules hold one model, so the slow and fast parasitics
are the same extraction (267.5 pF of wire capacitance at every corner in
``so_rec15``). The spread of wire resistance and capacitance between corners
is not covered.

The drop analysis is static. Dynamic drop, electromigration, and the
in-rush and ramp of VDD_SW were not analysed.

Scan was checked by a shift simulation alone, 256 bits through each chain
on the final netlist in ``so_rec15``. No test patterns were generated and no
fault coverage was measured.

The record run ``so_rec15`` of release 1.5 ended in ``SIGNOFF OPEN``: every
check passed in all four modes at every corner, with setup slack of +71.2 ps
at SS and hold slack of +7.1 ps at FF, and only three of the workload's rate
goals are open. A chip's flat timing can read a block's hold some 4 to 6 ps
worse than the block alone, which that margin is meant to cover. The Liberty
models, LEF and pin table committed equal the ones that ``make views`` wrote
from the released database; the LEF and pin table are release 1.4's. ``make views-paths`` compared release 1.5's
views with the flat design: every port's setup and hold from the Liberty
models agreed within 1.5 ps at SS and FF, the largest difference 0.6 ps, with
``rst_n``, ``scan_out[14]`` and ``scan_out[15]`` excepted as in
``runs/2026-12-23-views.rst``. It was not run on
release 1.4.
