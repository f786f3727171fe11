Hand-off views
==============

Chip integration instances ``dakara_sq`` from its views alone. ``make views`` writes them into
``build/views/`` from the final routed database in ``FINAL_RESULTS`` (by default the layout's own
results folder), and ``make signoff`` builds them before the sign-off run. The figures below come
from the final database of run ``layout_fix3`` (commit ``37b390f``), copied into ``build/final``
and built with ``make views FINAL_RESULTS=build/final``. That took 2 min 28 s at four threads.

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
(``signoff run signoff/dakara_sq.toml --only rebuilt --out build/so_rebuilt``: 5 of 5 items
passed). A second ``make views`` into another folder gave byte-identical files, the netlists,
SPEF, SDC and UPF included. No file holds a date or a path of the build.

Netlists and supplies
---------------------

Both netlists leave out taps, fill and decap, whose masters have supply pins alone. The second
one has the ports ``VDD``, ``VDD_SW`` and ``VSS`` and the supply pins of every cell and macro as
the database's global connections left them. The script counts them and fails if a cell of the
group ``sw_region`` or of ``u_spill_refill`` is not on ``VDD_SW``::

  [INFO FLW-0911] supplies: 260780 cells on VDD, 27736 on VDD_SW (9830 of u_spill_refill,
    3075 more of the group, 14831 placed in the region)

Of the 118,305 cells in the netlist, 12,905 are on ``VDD_SW`` (all of them in the group; the
14,831 counted as placed in the region are taps and fill). The group also holds 214 cells named
``u_sched.*`` and 16 named ``u_order.*``, which the flow moved into the region. Every wire out of
``VDD_SW`` still ends on a clamp (see UPF), so they are listed in ``PD_SW``.

SPEF
----

``extract_parasitics`` with the platform's ``rcx_patterns.rules`` took 4.8 s for 121,316 nets.
The rules hold one model, so the slow and the fast SPEF are the same extraction, as in sign-off,
which has one set of rules for ASAP7.

SDC
---

Each mode's SDC is read in one session with the slow and the fast corner and the extracted SPEF,
after ``set ::clock_tree_built 1``, and written with ``write_sdc``. The copy sources nothing. Its
port budgets count from the clock arrival at one register, which the first comment names:
``u_pbuf.u_bank[2].u_high.access_data[37]$_DFFE_PP_/CLK`` for ``clk`` and
``u_tap.dr_shift[10]$_DFFE_PN0P_/CLK`` for ``jtag_tck``. The library name is taken off
``set_driving_cell``, so that any corner's library serves. ``make views`` then times each mode
from the original SDC and from the copy (``flow/views/slack.tcl``) and compares the reports,
which list the three worst paths of each group and the worst path of each interface's ports at
both corners. The reports are identical in all four modes, and the copies read with no error.
Worst slack of group ``clk`` in ps (``build/views/sdc/MODE_original.rpt`` and ``_written.rpt``):

===============  ==========  ==========  ==========  ==========
mode             setup, SS   setup, FF   hold, SS    hold, FF
===============  ==========  ==========  ==========  ==========
``func``         46.783      227.499     17.436      4.664
``func_sw_off``  46.783      227.499     17.436      4.664
``scan_shift``   5119.324    5493.477    17.436      4.664
``mbist``        46.783      227.499     17.436      4.664
===============  ==========  ==========  ==========  ==========

The original and the copy gave the same figures to the last digit.

UPF
---

The view is a rewrite of ``upf/dakara_sq.upf`` for the flat netlist, since that file names the
instance ``u_spill_refill``, its port ``bist_fail`` and the net ``iso_en``, none of which the flat
netlist holds. Supplies, supply sets and power states are copied. ``PD_SW`` lists the 12,905 cells
on ``VDD_SW``. The script follows every wire from a ``VDD_SW`` cell into a ``VDD`` cell and fails
unless it ends on the A input of an AND (clamp 0) or OR (clamp 1) cell. It then traces each
clamp's enable back through buffers and inverters::

  [INFO FLW-0932] isolation: 930 wires clamped to 0 (_07183_ high), 2 to 1 (_07183_ high)

``_07183_`` is the output of ``u_power._071_`` (NOR2 of the isolation register's QN and
``test_mode``), which is ``iso_en``. ``iso_sw_bist_fail`` names the two driver pins of the OR
clamps, and ``iso_sw_outputs`` excludes them. Run by hand, ``read_upf`` of the layout tool read the
view on the final database with no error and made ``PD_SW`` of 12,905 elements and both strategies.

LEF abstract
------------

``write_abstract_lef -bloat_occupied_layers`` gives the outline (356.4 x 178.2 um) and the 2,287
signal pins. Its obstructions cover the whole block on every layer in use, the pins and the
implant layers included, so the script writes its own: on each of M1 to M9, the block less every
pin grown by the layer's spacing. A script check of the LEF found no obstruction over a pin, and
the obstructions cover 100% of M1 to M3 and M8, 99.99% of M4 to M7 and 99.26% of M9. The supply
pins are added before the writer runs, one square of strap width (2 um) on each bump feed point
of ``[power]`` in ``signoff/dakara_sq.toml``, found on its M9 strap by query: 45 for ``VDD``, 9
for ``VDD_SW`` and 54 for ``VSS``.

``scripts/pin_table.py`` reads the LEF's pins against the DEF's before it writes the table. All
2,287 signal pins agree in name, direction, layer and rectangle, to the nanometre, and each
``pt_in[i]`` lies at the x of ``pt_out[i]``. ``make views-bad`` moves ``pt_out[0]`` in a copy of
the LEF, and the check fails as it must::

  pt_out[0] lies at [('M5', (9.0, 0.0, 2.04, 0.084))] in the LEF and at [('M5', (2.016, 0.0, 2.04, 0.084))] in the DEF
  pt_in[0] and pt_out[0] lie at different x
  2 faults in the abstract's pins

The table has 2,395 rows: 544 pin shapes on the north edge, 1,200 on the south, 275 on the east,
268 on the west and 108 supply squares on the top face.

Liberty models
--------------

Each corner's model is written in a session of its own, on the routed design with its SPEF, from
the ``func`` copy without ``set_driving_cell`` and ``set_load``. ``test_mode`` and ``scan_en``
are freed from case analysis, so that they and ``scan_in`` get arcs too (single-cycle, where the
flow gives ``scan_en`` ten cycles). Every one of the 2,287 pins has an arc at each corner: setup
and hold for inputs, clock-to-output for outputs, ``jtag_tdo`` on the falling edge of
``jtag_tck``. Clock insertion in the models, at zero input slew, in ps:

=========  =============  ==============
corner     ``clk``        ``jtag_tck``
=========  =============  ==============
slow       253.2 - 371.2  199.0 - 209.7
fast       147.9 - 228.4  120.4 - 127.8
typical    185.6 - 273.5  149.9 - 157.7
=========  =============  ==============

Every model is an estimate, since the SRAM macros have typical-only views, and each file says
so in a comment.

Port paths from the model and from the flat design
---------------------------------------------------

``make views-paths`` times 22 ports of all interfaces, once on the flat routed design with its
SPEF and once with the model read by OpenSTA as one cell in a wrapper netlist, with zero input
and output delays against each port's clock, the same uncertainty and no port drivers or loads.
The hold slacks of inputs are negative at zero input delay because the clock reaches the
registers 250 to 370 ps after the port, which the real budgets (counted from the registers' mean
arrival) absorb. Slack in ps, setup (max) and hold (min), from ``build/views/compare/``:

==================  ===  ========  ========  ========  ========
port                     flat SS   model SS  flat FF   model FF
==================  ===  ========  ========  ========  ========
``in_data[0]``      max  1035.7    1035.7    990.6     990.6
``in_data[0]``      min  -244.0    -244.0    -150.2    -150.2
``in_ready``        max  224.6     223.6     546.1     545.7
``in_ready``        min  463.4     463.4     243.4     243.4
``out_qready[0]``   max  1079.2    1079.2    1014.4    1014.4
``out_data[0]``     max  286.1     285.8     568.4     568.2
``out_data[0]``     min  510.2     510.2     287.8     287.8
``axi_rdata[0]``    max  1084.5    1084.5    1007.7    1007.6
``axi_rdata[0]``    min  -268.9    -268.9    -158.3    -158.3
``axi_awaddr[0]``   max  412.1     411.4     643.6     643.2
``axi_awaddr[0]``   min  408.8     408.8     219.8     219.8
``pt_in[511]``      max  1055.1    1055.1    996.4     996.4
``pt_in[511]``      min  -245.1    -245.1    -147.7    -147.7
``pt_out[511]``     max  403.9     403.5     640.9     640.7
``pt_out[511]``     min  416.8     416.8     222.4     222.4
``pwr_req``         max  1061.1    1061.1    998.2     998.2
``pwr_ack``         max  287.2     286.3     560.6     560.1
``pwr_ack``         min  517.0     517.0     294.9     294.9
``jtag_tdi``        max  39744.8   39744.8   39874.3   39874.4
``jtag_tdi``        min  24.4      24.4      -11.1     -11.1
``jtag_tdo``        max  19502.2   19502.1   19707.3   19707.2
``jtag_tdo``        min  20393.6   20393.6   20222.9   20222.9
==================  ===  ========  ========  ========  ========

The full list is in ``build/views/compare/paths.txt``. Inputs agree within 0.1 ps. The model's
clock-to-output arcs are nominal delays, so the wrapper applies the ±5% cell-delay derate of the
SDC, as a top does to every cell. Without it the model gave 21 to 32 ps more slack than the flat
design on outputs at SS, at setup and at hold alike (``in_ready`` 256.3 and 488.2, ``out_data[0]``
315.5 and 537.5). With it they agree within 1 ps. Read by the layout tool, the model gave the same
figures as in OpenSTA (checked without the derate, at SS).

Checks seen to fail
-------------------

The pin check fails on the moved pin above, in ``make views``. The supply check of
``netlist.tcl`` and the clamp check of ``upf.tcl`` were run by hand once on a copy of the
database in which ``u_spill_refill.u_staging._1036_`` was connected to ``VDD``::

  [ERROR FLW-0910] 1 supply faults, such as u_spill_refill.u_staging._1036_ of the switched region is on VDD
  [ERROR FLW-0930] u_spill_refill.u_staging._1036_ (INVx1_ASAP7_75t_R) takes net5639 from the switched region unclamped

That database is not kept, and no make target repeats these two.

Not compared
------------

- The typical model has no flat figures beside it, and no model was compared with the flat
  design at the SDC's real budgets, only at zero port delays.
- The SDC copies were timed with both corners loaded, where the reference register is chosen
  over both corners. Sign-off reads one corner a session, where the original SDC chooses the
  register nearest the mean of that corner alone. Timed so (``flow/views/slack.tcl`` run by hand
  with ``SLACK_CORNERS=slow``, then ``fast``, on ``func``), the worst port slacks of the original
  and of the copy differed by up to 31.3 ps at SS (``pwr_ack`` setup 103.7 against 72.5 ps,
  ``scan_out[14]``) and 9.5 ps at FF, in either direction (``out_data[17]`` 91.9 against 99.1 ps).
  The clock path that the reference register shares with each port's register changes, and with
  it the pessimism removed. Internal paths moved by under 1 ps. The copy therefore times port
  paths as the original does in a session with both corners, not as sign-off does.
- The LEF blocks M1 to M9 over the whole block but the pins, so a top cannot route over it. No
  tool has read the LEF in a top, and sign-off's ``lef`` check does not apply to blocks.
- The UPF was read only by the layout tool's ``read_upf``, which runs it as Tcl. No simulator or
  equivalence tool has read it with the netlist, and the clamp check follows buffers and inverters
  named ``BUF``, ``HB``, ``INV`` and ``CKINV`` alone.
- The pass-through bits are checked to leave at the x where they enter, but the neighbour's
  order was not read from the neighbour's own views, which do not exist here.
