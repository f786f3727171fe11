Hand-off views
==============

Chip integration instances ``dakara_sq`` from its views alone. ``make views`` writes them into
``build/views/`` from the final routed database in ``FINAL_RESULTS`` (by default the layout's own
results folder), and ``make signoff`` builds them before the sign-off run. The figures below come
from the released database: the eco stage's final database that the release run ``so_rel``
rebuilt from commit ``3d5e6b3`` (the sources of ``7bc7e7b``) and signed off, and the views that
the ``make signoff`` of that run built. ``make views-paths`` and ``make views-sdc-corners``
(scripts of commit ``a193969``, which change no view) were then run in the same clone on the same
database. An earlier version of this record compared the views of ``layout_fix3``, an earlier
layout; its figures are replaced here, and the few that were not measured again say so.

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

  [INFO FLW-0911] supplies: 272149 cells on VDD, 26870 on VDD_SW (9850 of u_spill_refill,
    2497 more of the group, 14523 placed in the region)

12,347 cells are on ``VDD_SW``, all of them in the group; the count of cells placed in the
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
each group and the worst path of each interface's ports at both corners. In ``so_rel`` the
reports were identical in all four modes (``build/views/sdc/MODE.same`` empty), and the copies
read with no error. Worst slack of group ``clk`` in ps, original and copy alike:

===============  ==========  ==========  ==========  ==========
mode             setup, SS   setup, FF   hold, SS    hold, FF
===============  ==========  ==========  ==========  ==========
``func``         53.008      228.811     29.323      10.132
``func_sw_off``  53.008      228.727     29.323      10.132
``scan_shift``   5138.628    5505.597    29.323      10.132
``mbist``        53.008      228.811     29.323      10.132
===============  ==========  ==========  ==========  ==========

These two-corner figures differ from sign-off's one-corner ones (+56.4 ps setup at SS, +10.1 ps
hold at FF), because with both corners loaded the reference register of the port budgets is
chosen over both corners.

Sign-off reads one corner a session. ``make views-sdc-corners`` times each mode so, one corner a
session, from the original and from the copy (16 sessions), and ``scripts/sdc_corner_compare.py``
compares the worst slack of every section of the two reports (``build/views/sdc_corners/``):

====================  =====================  =========================
mode, corner          largest at the ports   largest in the design
====================  =====================  =========================
``func``, SS          23.6 ps                0.34 ps
``func``, FF          9.4 ps                 0.46 ps
``func_sw_off``, SS   15.4 ps                0.34 ps
``func_sw_off``, FF   0.9 ps                 0.30 ps
``scan_shift``, SS    23.6 ps                1.24 ps
``scan_shift``, FF    9.4 ps                 0.50 ps
``mbist``, SS         23.6 ps                0.34 ps
``mbist``, FF         9.4 ps                 0.46 ps
====================  =====================  =========================

The largest differences: egress outputs, setup at SS, 88.9 ps from the original and 65.3 ps from
the copy; ingress and pass-through outputs, hold at SS, 148.9 and 108.8 ps against 133.4 and
93.4 ps; pass-through outputs, hold at FF, 53.7 against 44.3 ps. The copy was also higher in a
few sections, by at most 9.1 ps (test outputs, hold at SS, 92.6 against 101.7 ps) and 8.2 ps
(egress outputs, hold at FF, 50.6 against 58.8 ps). The copy fixes the reference register that a
two-corner session chose, while the original picks, one corner a session, the register nearest
that corner's mean arrival, so the clock path that the reference shares with each port register
changes, and with it the pessimism removed. Paths inside the block moved by at most 1.24 ps.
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
its M9 strap by query (``FLW-0904``: 144 squares on the released database). The coverage of the
obstructions (100% of M1 to M3 and M8, 99.99% of M4 to M7, 99.26% of M9) was measured on the
earlier layout and not again.

``scripts/pin_table.py`` reads the LEF's pins against the DEF's before it writes the table. In
``so_rel`` all 2,287 signal pins of the LEF agreed with the final DEF in name, direction, layer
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
``jtag_tck``. The models of the released database equal the committed ones. Every model is an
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
(counted from the registers' mean arrival) absorb. Worst slack in ps on the released database
(``build/views/compare/``), and the largest difference model minus flat:

=================  ======  =====  =========  =========  =========  =========  ==========================
interface          corner  ports  flat max   model max  flat min   model min  largest difference
=================  ======  =====  =========  =========  =========  =========  ==========================
ingress            SS      263    249.6      248.8      -236.0     -236.0     -0.8 (``in_ready`` max)
egress             SS      275    183.2      182.2      -241.6     -241.6     -1.2 (``out_data[24]`` max)
AXI                SS      682    337.9      337.1      -249.7     -249.7     -1.1 (``axi_araddr[24]`` max)
pass-through       SS      1024   328.5      327.8      -243.3     -243.3     -1.1 (``pt_out[502]`` max)
power handshake    SS      2      360.0      359.1      -197.9     -197.9     -0.9 (``pwr_ack`` max)
JTAG               SS      4      19437.2    19437.2    8.2        8.2        0.0
scan and test      SS      34     -211.1     -211.1     -248.2     -248.2     +5.9 (``test_mode`` max)
reset              SS      1      170.1      413.7      none       none       +243.6 (``rst_n`` max)
ingress            FF      263    554.0      553.5      -144.5     -144.5     -0.5 (``in_ready`` max)
egress             FF      275    512.0      511.8      -147.0     -146.9     -0.7 (``out_qid[2]`` max)
AXI                FF      682    604.1      603.6      -147.6     -147.6     -0.6 (``axi_araddr[17]`` max)
pass-through       FF      1024   604.0      603.6      -149.0     -149.0     -0.6 (``pt_out[15]`` max)
power handshake    FF      2      620.1      619.9      -134.3     -134.3     -0.2 (``pwr_ack`` max)
JTAG               FF      4      19671.8    19671.6    -11.2      -11.2      -0.2 (``jtag_tdo`` max)
scan and test      FF      34     360.0      360.0      -146.7     -146.7     -0.6 (``scan_out[14]`` max)
reset              FF      1      504.4      633.0      none       none       +128.6 (``rst_n`` max)
=================  ======  =====  =========  =========  =========  =========  ==========================

Every port but two agrees within 1.2 ps at both corners, the model slightly pessimistic on outputs.
The script holds them to 1.5 ps (``PORT_PATH_TOLERANCE``) and fails otherwise; held to 1.0 ps it
failed with 20 differences, as it must. Two ports are excepted (``PORT_PATH_EXCEPT``) and reported:

- ``rst_n``: its budget is a maximum delay of one ``clk`` period from the pin that ignores clock
  latency (``constraints/reset.sdc``). The model can only give it as a setup arc to the ``clk``
  pin, which adds the capture clock's insertion back, so the model's slack is larger by about the
  insertion delay (243.6 ps at SS, 128.6 ps at FF). The model is optimistic there: the chip must
  time ``rst_n`` from the pin with the maximum delay, as the block's constraints do.
- ``test_mode``: 5.9 ps larger in the model at SS, with case analysis freed on both sides; the cause
  was not traced. ``test_mode`` is static in functional use.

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
