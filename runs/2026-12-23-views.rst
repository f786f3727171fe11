Hand-off views
==============

Chip integration instances ``dakara_sq`` from its views alone. ``make views`` writes them into
``build/views/`` from the final routed database in ``FINAL_RESULTS`` (by default the layout's own
results folder), and ``make signoff`` builds them before the sign-off run. The figures below come
from release 1.2's database: the eco stage's final database of the flow of commit ``8074d19``,
built in a working tree (its final DEF is byte for byte that of run ``hold_m50``). The views
and ``make views-paths`` and ``make views-sdc-corners`` ran on it; the record run ``so_rec12``
rebuilt the same database from a clean clone (``runs/signoff.rst``). Release 1.0's figures
(run ``so_rel``) are replaced here. The few that were measured on an earlier layout only say so.

Views
-----

=====================  ===================================  ==========================================
view                   file in ``build/views/``             made by
=====================  ===================================  ==========================================
GDS                    ``dakara_sq.gds``                    a link to ``6_final.gds``, the merged
                                                            stream that sign-off checks
netlist                ``dakara_sq.v``                      ``flow/views/netlist.tcl``
netlist with supplies  ``dakara_sq_pg.v``                   ``flow/views/netlist.tcl``
SPEF                   ``dakara_sq_slow.spef``,             ``flow/views/parasitics.tcl``
                       ``dakara_sq_fast.spef``
SDC                    ``sdc/MODE.sdc``, four modes         ``flow/views/sdc.tcl``
UPF                    ``dakara_sq.upf``                    ``flow/views/upf.tcl``
LEF abstract           ``dakara_sq.lef``                    ``flow/views/abstract.tcl``
Liberty                ``dakara_sq_slow.lib``,              ``flow/views/timing_model.tcl``
                       ``_fast.lib``, ``_typical.lib``
pin table              ``dakara_sq_pins.rst``               ``scripts/pin_table.py``
=====================  ===================================  ==========================================

The LEF abstract, the three Liberty models and the pin table are committed under ``views/``, and
sign-off's ``rebuilt`` check compares them with the ones just built
(5 of 5 items passed in ``so_rel``). On the earlier layout, a second ``make views`` into another folder gave byte-identical files, the netlists,
SPEF, SDC and UPF included. No file holds a date or a path of the build.

Netlists and supplies
---------------------

Both netlists leave out taps, fill and decap, whose masters have supply pins alone. The second
one has the ports ``VDD``, ``VDD_SW`` and ``VSS`` and the supply pins of every cell and macro as
the database's global connections left them. The script counts them and fails if a cell of the
group ``sw_region`` or of ``u_spill_refill`` is not on ``VDD_SW``. On the released database::

  [INFO FLW-0911] supplies: 261364 cells on VDD, 25429 on VDD_SW (9862 of u_spill_refill,
    1063 more of the group, 14504 placed in the region)

10,925 cells are on ``VDD_SW``, all of them in the group (12,347 in release 1.0, whose hold
buffers in the region are gone); the count of cells placed in the
region includes taps and fill. Cells of other units that the flow moved into the region join the
group, and every wire out of ``VDD_SW`` still ends on a clamp (see UPF).

SPEF
----

``extract_parasitics`` with the platform's ``rcx_patterns.rules``. The rules hold one model, so
the slow and the fast SPEF are the same extraction, as in sign-off, which has one set of rules for
ASAP7 (234.4 pF of wire capacitance at every corner in ``so_rel``).

SDC
---

Each mode's SDC is read in one session with the slow and the fast corner and the extracted SPEF,
after ``set ::clock_tree_built 1``, and written with ``write_sdc``. The copy sources nothing. Its
port budgets count from the clock arrival at one register, which the first comment names, and the
library name is taken off ``set_driving_cell``, so that any corner's library serves. ``make
views`` then times each mode from the original SDC and from the copy in the same two-corner
session (``flow/views/slack.tcl``) and compares the reports, which list the three worst paths of
each group and the worst path of each interface's ports at both corners. On release 1.2's
database the reports were identical in all four modes (``build/views/sdc/MODE.same`` empty), and the copies
read with no error. Worst slack of group ``clk`` in ps, original and copy alike:

===============  ==========  ==========  ==========  ==========
mode             setup, SS   setup, FF   hold, SS    hold, FF
===============  ==========  ==========  ==========  ==========
``func``         91.307      247.294     18.566      6.027
``func_sw_off``  91.307      247.239     18.566      5.972
``scan_shift``   5184.340    5507.188    18.566      6.027
``mbist``        91.307      247.294     18.566      6.027
===============  ==========  ==========  ==========  ==========

These two-corner figures differ from sign-off's one-corner ones (``runs/signoff.rst``), because with both corners loaded the reference register of the port budgets is
chosen over both corners.

Sign-off reads one corner a session. ``make views-sdc-corners`` times each mode so, one corner a
session, from the original and from the copy (16 sessions), and ``scripts/sdc_corner_compare.py``
compares the worst slack of every section of the two reports (``build/views/sdc_corners/``):

====================  =====================  =========================
mode, corner          largest at the ports   largest in the design
====================  =====================  =========================
``func``, SS          16.5 ps                1.34 ps
``func``, FF          0.7 ps                 0.49 ps
``func_sw_off``, SS   13.5 ps                1.34 ps
``func_sw_off``, FF   10.6 ps                2.26 ps
``scan_shift``, SS    16.5 ps                1.82 ps
``scan_shift``, FF    0.7 ps                 0.49 ps
``mbist``, SS         16.5 ps                1.34 ps
``mbist``, FF         0.7 ps                 0.49 ps
====================  =====================  =========================

The largest differences, in ``func`` at SS: power handshake outputs, setup 189.2 ps from the
original and 172.7 ps from the copy, hold 165.4 against 148.9 ps; egress and pass-through
outputs, setup, 11.6 ps lower in the copy; ingress outputs, hold, 193.6 against 182.0 ps. The
copy was higher in a few sections: test outputs, hold at SS, 96.9 against 109.3 ps, and in
``func_sw_off`` at FF the AXI and egress outputs by 2.3 to 2.6 ps (egress outputs' setup 7.4 ps
lower there). Release 1.0's database gave up to 23.6 ps at the ports and 1.24 ps inside. The copy fixes the reference register that a
two-corner session chose, while the original picks, one corner a session, the register nearest
that corner's mean arrival, so the clock path that the reference shares with each port register
changes, and with it the pessimism removed. Paths inside the block moved by at most 2.26 ps
(``func_sw_off`` at FF); that difference was not traced.
``doc/integration.rst`` states which figures the chip budgets against. The comparison script was
seen to fail on a copy of a report with one slack lowered by 27.8 ps.

UPF
---

The view is a rewrite of ``upf/dakara_sq.upf`` for the flat netlist, since that file names the
instance ``u_spill_refill``, its port ``bist_fail`` and the net ``iso_en``, none of which the flat
netlist holds. Supplies, supply sets and power states are copied. ``PD_SW`` lists the cells on
``VDD_SW``. The script follows every wire from a ``VDD_SW`` cell into a ``VDD`` cell and fails
unless it ends on the A input of an AND (clamp 0) or OR (clamp 1) cell. It then traces each
clamp's enable back through buffers and inverters. On the released database::

  [INFO FLW-0932] isolation: 930 wires clamped to 0 (_07183_ high), 2 to 1 (_07183_ high)

``_07183_`` is the output of ``u_power._071_`` (NOR2 of the isolation register's QN and
``test_mode``), which is ``iso_en``. ``read_upf`` of the layout tool read the view of the earlier
layout with no error; that was not repeated on the released database.

LEF abstract
------------

``write_abstract_lef -bloat_occupied_layers`` gives the outline (356.4 x 178.2 um) and the 2,287
signal pins. Its obstructions cover the whole block on every layer in use, the pins and the
implant layers included, so the script writes its own: on each of M1 to M9, the block less every
pin grown by the layer's spacing. The supply pins are added before the writer runs, one square of
strap width (2 um) on each bump feed point of ``[power]`` in ``signoff/dakara_sq.toml``, found on
its M9 strap by query (``FLW-0904``: 144 squares on release 1.2's database). The coverage of the
obstructions (100% of M1 to M3 and M8, 99.99% of M4 to M7, 99.26% of M9) was measured on the
earlier layout and not again.

``scripts/pin_table.py`` reads the LEF's pins against the DEF's before it writes the table. On
release 1.2's database, as in ``so_rel``, all 2,287 signal pins of the LEF agreed with the final DEF in name, direction, layer
and rectangle, to the nanometre, and each ``pt_in[i]`` lay at the x of ``pt_out[i]``; the table
it wrote equals the committed ``views/dakara_sq_pins.rst`` (sign-off ``rebuilt``). ``make
views-bad`` moves ``pt_out[0]`` in a copy of the LEF, and the check failed as it must in the same
run::

  pt_out[0] lies at [('M5', (9.0, 0.0, 2.04, 0.084))] in the LEF and at [('M5', (2.016, 0.0, 2.04, 0.084))] in the DEF
  pt_in[0] and pt_out[0] lie at different x
  2 faults in the abstract's pins

Liberty models
--------------

Each corner's model is written in a session of its own, on the routed design with its SPEF, from
the ``func`` copy without ``set_driving_cell`` and ``set_load``. ``test_mode`` and ``scan_en``
are freed from case analysis, so that they and ``scan_in`` get arcs too (single-cycle, where the
flow gives ``scan_en`` ten cycles). Every one of the 2,287 pins has an arc at each corner: setup
and hold for inputs, clock-to-output for outputs, ``jtag_tdo`` on the falling edge of
``jtag_tck``. The committed models are those of release 1.2's database; release 1.2 changed the
Liberty models alone, and the LEF abstract and the pin table are byte for byte release 1.1's. Every model is an
estimate, since the SRAM macros have typical-only views, and each file says so in a comment.

Port paths from the model and from the flat design
---------------------------------------------------

``make views-paths`` times every data port (2,285 ports, all but ``clk`` and ``jtag_tck``) once on
the flat routed design with its SPEF and once with the model read by OpenSTA as one cell in a
wrapper netlist, with zero input and output delays against each port's clock, the same
uncertainty and no port drivers or loads, at SS and FF. It reads each port's worst setup (max) and
hold (min) slack, and ``scripts/port_paths_compare.py`` groups them by interface. The model's
clock-to-output arcs are nominal delays, so the wrapper applies the ±5% cell-delay derate of the
SDC, as a top does to every cell. The hold slacks of inputs are negative at zero input delay,
because the clock reaches the registers 250 to 370 ps after the port, which the real budgets
(counted from the registers' mean arrival) absorb. Worst slack in ps on release 1.2's database
(``build/views/compare/``), and the largest difference model minus flat:

=================  ======  =====  =========  =========  =========  =========  ==========================
interface          corner  ports  flat max   model max  flat min   model min  largest difference
=================  ======  =====  =========  =========  =========  =========  ==========================
ingress            SS      263    338.1      337.3      -209.9     -209.9     -0.8 (``in_ready`` max)
egress             SS      275    279.8      279.1      -111.8     -111.8     -0.9 (``out_data[112]`` max)
AXI                SS      682    446.3      446.1      -214.9     -214.9     -0.7 (``axi_awsize[0]`` max)
pass-through       SS      1024   426.2      425.6      -214.3     -214.2     -0.7 (``pt_out[340]`` max)
power handshake    SS      2      495.2      494.6      -163.8     -163.8     -0.6 (``pwr_ack`` max)
JTAG               SS      4      19702.0    19701.8    -8.0       -8.0       -0.2 (``jtag_tdo`` max)
scan and test      SS      34     -128.5     -128.5     -180.8     -180.8     -2.6 (``scan_out[15]`` max)
reset              SS      1      194.8      378.7      none       none       +183.9 (``rst_n`` max)
ingress            FF      263    549.8      549.3      -141.1     -141.1     -0.5 (``in_ready`` max)
egress             FF      275    521.4      520.9      -88.5      -88.5      -0.6 (``out_data[155]`` max)
AXI                FF      682    629.9      629.4      -143.8     -143.8     -0.5 (``axi_araddr[16]`` max)
pass-through       FF      1024   627.3      626.9      -144.5     -144.4     -0.5 (``pt_out[111]`` max)
power handshake    FF      2      666.9      666.6      -130.2     -130.2     -0.3 (``pwr_ack`` max)
JTAG               FF      4      19835.2    19835.0    -19.2      -19.2      -0.2 (``jtag_tdo`` max)
scan and test      FF      34     411.5      411.5      -133.1     -133.1     -1.2 (``scan_out[15]`` max)
reset              FF      1      499.5      609.2      none       none       +109.7 (``rst_n`` max)
=================  ======  =====  =========  =========  =========  =========  ==========================

The script holds every port to 1.5 ps (``PORT_PATH_TOLERANCE``), and on release 1.2's database
it failed: ``make views-paths`` ended with two differences beyond 1.5 ps. At SS, ``scan_out[14]``'s
setup slack was 327.3 ps on the flat design and 324.9 ps from the model, and ``scan_out[15]``'s
296.5 against 293.9 ps. Both are the outputs of the region's two scan chains. Their cause was
not traced. The model is the more pessimistic, by 2.4 and 2.6 ps, on outputs that are timed in
shift at 10 ns. Every other port agrees within 1.2 ps at both corners, the model slightly
pessimistic on outputs. On release 1.0's database every port but the two excepted agreed within
1.2 ps; held to 1.0 ps the script failed with 20 differences, as it must. Two ports are excepted
(``PORT_PATH_EXCEPT``) and reported:

- ``rst_n``: its budget is a maximum delay of one ``clk`` period from the pin that ignores clock
  latency (``constraints/reset.sdc``). The model can only give it as a setup arc to the ``clk``
  pin, which adds the capture clock's insertion back, so the model's slack is larger by about the
  insertion delay (183.9 ps at SS, 109.7 ps at FF; 243.6 and 128.6 ps in release 1.0, whose tree
  was longer). The model is optimistic there: the chip must time ``rst_n`` from the pin with the
  maximum delay, as the block's constraints do.
- ``test_mode``: in release 1.0 it was 5.9 ps larger in the model at SS, with case analysis freed on
  both sides, cause not traced; on release 1.2's database it is within the tolerance. ``test_mode``
  is static in functional use.

Checks seen to fail
-------------------

The pin check fails on the moved pin above, in every ``make views``. The port-path comparison
failed at a tolerance of 1.0 ps and the SDC comparison on a lowered slack, as above. The supply
check of ``netlist.tcl`` and the clamp check of ``upf.tcl`` were run by hand once, on a copy of
the earlier layout's database in which ``u_spill_refill.u_staging._1036_`` was connected to
``VDD``::

  [ERROR FLW-0910] 1 supply faults, such as u_spill_refill.u_staging._1036_ of the switched region is on VDD
  [ERROR FLW-0930] u_spill_refill.u_staging._1036_ (INVx1_ASAP7_75t_R) takes net5639 from the switched region unclamped

That database is not kept, and no make target repeats these two.

Not compared
------------

- The typical model has no flat figures beside it, and no model was compared with the flat
  design at the SDC's real budgets, only at zero port delays.
- Only ``func`` constraints underlie the models and the port-path comparison; the other modes'
  copies were compared with their originals (two-corner and one-corner sessions), not with a
  model.
- The LEF blocks M1 to M9 over the whole block but the pins, so a top cannot route over it. No
  tool has read the LEF in a top, and sign-off's ``lef`` check does not apply to blocks. The
  obstruction coverage was measured on the earlier layout only.
- The UPF was read only by the layout tool's ``read_upf``, on the earlier layout, which runs it as
  Tcl. No simulator or equivalence tool has read it with the netlist, and the clamp check follows
  buffers and inverters named ``BUF``, ``HB``, ``INV`` and ``CKINV`` alone.
- The pass-through bits are checked to leave at the x where they enter, but the neighbour's
  order was not read from the neighbour's own views, which do not exist here.
