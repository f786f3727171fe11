Hand-off views
==============

Chip integration instances ``dakara_sq`` from its views alone. ``make views`` writes them into
``build/views/`` from the final routed database in ``FINAL_RESULTS`` (by default the layout's own
results folder), and ``make signoff`` builds them before the sign-off run. The figures below come
from release 1.3's database: release 1.2's with the first-error change applied and the eco run
again (``runs/2026-12-24-first-error-eco.rst``), built in a working tree from the sources that the
record run ``so_rec13`` rebuilt from a clean clone (``runs/signoff.rst``). The views, ``make
views-paths`` and ``make views-sdc-corners`` ran on it. The SPEF views are OpenROAD's extraction
of the final DEF, the eco's own (``flow/eco/extract.tcl``).
Earlier releases' figures are replaced here. The few that were measured on an earlier layout only
say so.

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

  [INFO FLW-0911] supplies: 263650 cells on VDD, 25452 on VDD_SW (9845 of u_spill_refill,
    1099 more of the group, 14508 placed in the region)

10,944 cells are on ``VDD_SW``, all of them in the group ``sw_region``, whose members are
release 1.2's: the change put no cell there (12,347 in release 1.0, whose hold buffers in the
region are gone). The count of cells placed in the region includes taps and fill. Cells of other units that the flow moved into the region join the
group, and every wire out of ``VDD_SW`` still ends on a clamp (see UPF).

SPEF
----

OpenROAD's ``extract_parasitics`` of the final DEF with the platform's ``rcx_patterns.rules``
and the platform's via resistances on the cut layers (``flow/eco/extract.tcl``, the eco's own
extraction). On release 1.2's first database this wrote the same SPEF as sign-off, apart from
its date. The rules hold one model, so the slow and the fast SPEF are the same extraction, as in
sign-off, which has one set of rules for ASAP7.

SDC
---

Each mode's SDC is read in one session with the slow and the fast corner and the extracted SPEF,
after ``set ::clock_tree_built 1``, and written with ``write_sdc``. The copy sources nothing. Its
port budgets count from the clock arrival at one register, which the first comment names, and the
library name is taken off ``set_driving_cell``, so that any corner's library serves. ``make
views`` then times each mode from the original SDC and from the copy in the same two-corner
session (``flow/views/slack.tcl``) and compares the reports, which list the three worst paths of
each group and the worst path of each interface's ports at both corners. On release 1.3's
database the reports were identical in all four modes (``build/views/sdc/MODE.same`` empty), and the copies
read with no error. Worst slack of group ``clk`` in ps, original and copy alike:

===============  ==========  ==========  ==========  ==========
mode             setup, SS   setup, FF   hold, SS    hold, FF
===============  ==========  ==========  ==========  ==========
``func``         53.466      232.297     16.028      6.863
``func_sw_off``  53.466      232.255     16.028      6.821
``scan_shift``   5193.861    5501.915    16.028      6.863
``mbist``        53.466      232.297     16.028      6.863
===============  ==========  ==========  ==========  ==========

These two-corner figures differ from sign-off's one-corner ones (``runs/signoff.rst``), because with both corners loaded the reference register of the port budgets is
chosen over both corners.

Sign-off reads one corner a session. ``make views-sdc-corners`` times each mode so, one corner a
session, from the original and from the copy (16 sessions), and ``scripts/sdc_corner_compare.py``
compares the worst slack of every section of the two reports (``build/views/sdc_corners/``):

====================  =====================  =========================
mode, corner          largest at the ports   largest in the design
====================  =====================  =========================
``func``, SS          7.6 ps                 0.95 ps
``func``, FF          8.1 ps                 0.25 ps
``func_sw_off``, SS   11.7 ps                0.95 ps
``func_sw_off``, FF   9.8 ps                 4.27 ps
``scan_shift``, SS    7.6 ps                 1.68 ps
``scan_shift``, FF    8.1 ps                 0.31 ps
``mbist``, SS         7.6 ps                 0.95 ps
``mbist``, FF         8.1 ps                 0.25 ps
====================  =====================  =========================

The largest difference is the egress outputs' setup at SS in ``func_sw_off``, 107.5 ps from the
original and 95.8 ps from the copy (11.7 ps). Elsewhere the test outputs differ most: their hold
at SS in ``func`` by 7.6 ps (97.8 against 90.2 ps) and their setup at FF by 8.1 ps (328.0
against 336.1 ps), and the AXI outputs' setup at FF by 8.0 ps. The copy fixes the reference
register that a two-corner session chose, while the original picks, one corner a session, the
register nearest that corner's mean arrival, so the clock path that the reference shares with
each port register changes, and with it the pessimism removed. The design's own worst paths
differ by 0.95 ps at most but in ``func_sw_off`` at FF (4.27 ps, the same AXI output path) and
``scan_shift`` at SS (1.68 ps). On release 1.2's database the largest differences were 11.7 ps at
the ports and 5.13 ps inside. No path inside the block was traced on this database.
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
its M9 strap by query (``FLW-0904``: 144 squares on release 1.3's database). The coverage of the
obstructions (100% of M1 to M3 and M8, 99.99% of M4 to M7, 99.26% of M9) was measured on the
earlier layout and not again.

``scripts/pin_table.py`` reads the LEF's pins against the DEF's before it writes the table. On
release 1.3's database, as in ``so_rel``, all 2,287 signal pins of the LEF agreed with the final DEF in name, direction, layer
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
``jtag_tck``. The committed models are those of release 1.3's database. Releases 1.2 and 1.3
changed the Liberty models alone, and the LEF abstract and the pin table are byte for byte release
1.1's. The port figures of release 1.3's models are compared with release 1.2's, each difference
with its cause, in ``runs/2026-12-24-first-error-eco.rst``. Every model is an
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
(counted from the registers' mean arrival) absorb. Worst slack in ps on release 1.3's database
(``build/views/compare/``), and the largest difference model minus flat:

=================  ======  =====  =========  =========  =========  =========  ==============================
interface          corner  ports  flat max   model max  flat min   model min  largest difference
=================  ======  =====  =========  =========  =========  =========  ==============================
ingress            SS      263    380.4      379.9      -248.7     -248.7     -0.5 (``in_ready`` max)
egress             SS      275    253.3      252.6      -127.8     -127.8     -0.7 (``out_data[104]`` max)
AXI                SS      682    414.1      413.6      -249.6     -249.6     -0.5 (``axi_araddr[17]`` max)
pass-through       SS      1024   377.2      376.8      -248.3     -248.3     -0.5 (``pt_out[0]`` max)
power handshake    SS      2      465.8      465.4      -204.3     -204.3     -0.4 (``pwr_ack`` max)
JTAG               SS      4      19710.9    19710.7    -5.0       -5.0       -0.2 (``jtag_tdo`` max)
scan and test      SS      34     -232.0     -232.0     -247.9     -247.8     -1.6 (``scan_out[14]`` max)
reset              SS      1      212.6      424.8      none       none       +212.2 (``rst_n`` max)
ingress            FF      263    562.2      561.7      -158.5     -158.4     -0.5 (``in_ready`` max)
egress             FF      275    514.8      514.6      -104.2     -104.2     -0.6 (``out_data[123]`` max)
AXI                FF      682    602.1      601.6      -158.4     -158.4     -0.5 (``axi_araddr[12]`` max)
pass-through       FF      1024   614.7      614.3      -158.8     -158.8     -0.5 (``pt_out[180]`` max)
power handshake    FF      2      660.5      660.2      -146.2     -146.2     -0.3 (``pwr_ack`` max)
JTAG               FF      4      19838.4    19838.3    -19.0      -19.0      -0.1 (``jtag_tdo`` max)
scan and test      FF      34     367.9      367.9      -159.9     -159.9     -0.9 (``scan_out[14]`` max)
reset              FF      1      507.5      621.9      none       none       +114.4 (``rst_n`` max)
=================  ======  =====  =========  =========  =========  =========  ==============================

The script holds every port to 1.5 ps (``PORT_PATH_TOLERANCE``), and on release 1.3's database
every port agrees within it but the three excepted (``PORT_PATH_EXCEPT``), which it reports:

- ``rst_n``: its budget is a maximum delay of one ``clk`` period from the pin that ignores clock
  latency (``constraints/reset.sdc``). The model can only give it as a setup arc to the ``clk``
  pin, which adds the capture clock's insertion back, so the model's slack is larger by about the
  insertion delay (212.2 ps at SS, 114.4 ps at FF). The model is optimistic there: the chip must
  time ``rst_n`` from the pin with the maximum delay, as the block's constraints do.
- ``scan_out[14]`` and ``scan_out[15]``, the outputs of the region's two scan chains: their clock
  arcs run from the isolation register through ``u_power._071_``, the NOR2 of the clamp enable,
  whose other input is ``test_mode``. The timer keeps the worst slew at that gate's output over
  both inputs, and an arc from ``clk`` cannot follow another pin's slew, so the model is written
  for ``test_mode`` at its largest transition (305.7 ps at SS). On the first database of release
  1.2 this made the model 2.4 and 2.6 ps pessimistic at SS. Driving ``test_mode`` at that slew
  on the flat design gave the model's figures within 0.6 ps, and writing the model with
  ``test_mode`` held at 0 gave the flat figures. Here ``scan_out[14]`` differs by 1.6 ps at SS
  (310.3 flat, 308.7 model).

``test_mode`` itself was excepted in release 1.0, when it was 5.9 ps larger in the model at SS; it
agrees within the tolerance since release 1.2 and is no longer excepted. Every other port is
slightly pessimistic in the model (0.2 to 0.7 ps), a bias not traced. On release 1.0's database,
held to 1.0 ps, the script failed with 20 differences, as it must.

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
