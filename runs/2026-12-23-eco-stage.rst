Eco stage after detailed route
==============================

Hold was closed by a hold margin of 15 ps in the tree and global-route repairs
(``HOLD_SLACK_MARGIN``). The flow timed hold on placement and global-route estimates, which read
about 12 ps more than sign-off on the extracted wires, and a margin of 10 ps had left port paths
about 1 ps short at sign-off (``so_clean``, ``fix2``). The margin covered that gap for every path
of the design, with no figure of the routed wires to check it against.

Change
------

``make eco`` runs ``flow/eco/eco.tcl`` on the routed database ``5_route.odb`` of the flow, in
the flow variant ``eco``, and then the flow's own ``do-6_report`` and ``do-gds`` in that
variant. Its settings are in ``flow/eco/eco.mk``, so that changing them does not rerun the
stages before it. The script:

* reads the slow and fast libraries and defines one timing scene for each mode (``func``,
  ``func_sw_off``, ``scan_shift``, ``mbist``) and corner, eight in one session, each mode with
  its own SDC from ``constraints/``;
* extracts the routed wires with the platform's RC rules (``RCX_RULES``), writes one SPEF for
  each corner and reads it with ``read_spef -corner`` into each scene, after setting M8 and M9
  to the rules' resistance;
* reports setup and hold WNS and TNS for every mode and corner on the global routes, on the
  extracted wires, after the repair and after routing (log lines that begin with ``eco``, and
  ``reports/.../eco/6_eco_timing.rpt``);
* removes the fillers, locks every placed cell, repairs setup with a margin of 5 ps and hold with
  a margin of 6 ps in all eight scenes at once, legalizes the new and resized cells and unlocks
  the rest;
* takes off the wires of every net whose pins changed or moved (``odb::dbWire_destroy``), and
  routes them again (incremental global route, then ``detailed_route``);
* fills the rows again, extracts and times again, writes ``6_1_fill.odb`` with the flow's SDC,
  and stops the flow (FLW-903) if any scene is left with negative setup or hold slack.

``HOLD_SLACK_MARGIN`` is back to 5 ps, which covers the step from the repairs' estimates to the
routed wires (3.3 ps at FF on the layout of ``fix3``). The sign-off margin is now the eco's.

Runs
----

``eco_m15`` is ``make eco`` on the routed database of ``fix3`` (hold margin 15 ps), copied from
the build of commit ``5fab7ae``. ``eco5`` is the flow from the floorplan with
``HOLD_SLACK_MARGIN`` at 5 ps and then ``make eco``. Its placement is that of ``fix3`` (the same
database hashes up to ``3_5_place_dp``). Both ran at ``LAYOUT_THREADS=6``::

  make eco LAYOUT_THREADS=6
  signoff run build/eco_toml/dakara_sq.toml --only slack --out build/so_eco_m15
  signoff run build/eco_toml/dakara_sq.toml --only slack,electrical,routing --out build/so_eco

``build/eco_toml/dakara_sq.toml`` is ``signoff/dakara_sq.toml`` with ``def`` and ``gds`` under
``[files]`` set to ``build/layout/results/asap7/dakara_sq/eco/6_final.def`` and
``6_final.gds`` (for ``so_eco_m15``, to a copy of them made before ``eco5``). In ``so_eco``
slack passed 96 of 96 items, electrical 25 of 25 and routing 6 of 6 (no router violation).
``so_eco_m15`` ran slack alone, and passed 96 of 96. After the slack check of the script was
moved ahead of writing the database (commit ``52e2875``), ``make eco`` ran again on ``eco5`` and
gave the same ``6_final.def`` and ``6_final.v``.

In the variant the flow's final report reads ``6_1_fill.odb`` and its SDC as in ``base``, and
timed ``flow.sdc`` on its own extraction at 44.64 ps of setup and 9.82 ps of hold on ``eco5``.
The GDS merge takes its KLayout technology from ``objects/.../eco``, with LEF paths counted from
``results/.../eco``, and printed the same warnings as in ``base``.

``eco_main`` is ``make eco LAYOUT_THREADS=6`` on the merge of main into this branch (commit
``b87ddc6``, with the frozen outline and the grid of ``fc5b22e``), from the floorplan on, and
``so_eco_main`` its sign-off run with the same three checks on a copy of the merged
``signoff/dakara_sq.toml``. There slack passed 96 of 96 items and routing 6 of 6, and
electrical failed one item (see the open items).

Correlation
-----------

Setup and hold slack of ``eco5`` in ps. The global-route column is ``estimate_parasitics
-global_routing`` on the routed database's guides. The extracted columns are the eco's own
extraction before and after its repair, and sign-off is ``so_eco`` (SS and FF). TNS was 0 in
every column but two: -8.06 ps (slow) and -10.19 ps (fast) of hold on the extracted wires
before the repair, in every mode.

============  ======  =============  =========  ===========  ========  ============  =========  ===========  ========
mode          corner  setup, global  extracted  after eco    sign-off  hold, global  extracted  after eco    sign-off
============  ======  =============  =========  ===========  ========  ============  =========  ===========  ========
func          slow    24.38          44.65      44.64        49.31     1.58          -7.45      25.35        24.54
func          fast    225.26         224.26     224.25       233.01    -1.30         -4.05      9.82         9.55
func_sw_off   slow    24.38          44.65      44.64        49.31     1.58          -7.45      25.35        24.54
func_sw_off   fast    225.26         224.26     224.25       232.35    -1.30         -4.05      9.82         9.55
scan_shift    slow    754.62         755.21     755.08       756.60    1.58          -7.45      25.35        24.54
scan_shift    fast    851.93         852.22     852.16       852.89    -1.30         -4.05      9.82         9.55
mbist         slow    24.38          44.65      44.64        49.31     1.58          -7.45      25.35        24.54
mbist         fast    225.26         224.26     224.25       233.01    -1.30         -4.05      9.82         9.55
============  ======  =============  =========  ===========  ========  ============  =========  ===========  ========

The same for ``eco_m15`` against ``so_eco_m15``, with ``func``, ``func_sw_off`` and ``mbist``
alike in the flow (sign-off gave 227.00 ps of setup at FF in ``func_sw_off``):

==================  ======  =============  =========  =========  ========  ============  =========  =========  ========
modes               corner  setup, global  extracted  after eco  sign-off  hold, global  extracted  after eco  sign-off
==================  ======  =============  =========  =========  ========  ============  =========  =========  ========
func, mbist         slow    24.60          46.78      46.78      51.65     19.13         17.44      29.79      24.70
func, mbist         fast    221.52         227.50     227.43     227.32    7.96          4.66       13.32      13.20
scan_shift          slow    754.59         754.63     754.63     756.15    19.13         17.44      29.79      24.70
scan_shift          fast    851.89         851.99     851.99     852.70    7.96          4.66       13.32      13.20
==================  ======  =============  =========  =========  ========  ============  =========  =========  ========

And for ``eco_main`` against ``so_eco_main``, where the extracted wires met hold before the
eco (6.71 ps at FF). The eco padded the ends under its margin of 6 ps with 1,841 hold buffers
and routed 3,680 nets again:

============  ======  =============  =========  =========  ========  ============  =========  =========  ========
mode          corner  setup, global  extracted  after eco  sign-off  hold, global  extracted  after eco  sign-off
============  ======  =============  =========  =========  ========  ============  =========  =========  ========
func          slow    8.31           30.93      30.93      37.20     20.95         20.79      25.98      25.21
func          fast    228.06         230.41     230.30     231.45    7.47          6.71       9.85       9.28
func_sw_off   slow    8.31           30.93      30.93      37.20     20.95         20.79      25.98      25.21
func_sw_off   fast    229.28         230.45     230.28     233.08    7.47          6.71       9.85       9.28
scan_shift    slow    748.57         749.35     749.35     750.96    20.95         20.79      25.98      25.21
scan_shift    fast    850.09         850.28     850.28     851.03    7.47          6.71       9.85       9.28
mbist         slow    8.31           30.93      30.93      37.20     20.95         20.79      25.98      25.21
mbist         fast    229.28         230.45     230.28     231.45    7.47          6.71       9.85       9.28
============  ======  =============  =========  =========  ========  ============  =========  =========  ========

The eco's hold at FF is within 0.6 ps of sign-off's in all three runs, and the global routes
read 0.8 to 3.3 ps more than the extracted wires. Sign-off reads 4.9 to 6.3 ps more setup at SS
and up to 8.8 ps more at FF, and 0.8 to 5.1 ps less hold at SS. Sign-off's extraction sets the
via resistance of each cut layer, which the eco's does not (see ``parasitics/SS.tcl`` of a
sign-off run), and sign-off also times the typical corner (``so_eco``: 182.7 ps of setup and
15.5 ps of hold in ``func``), which the flow does not. The lower setup slack of ``eco_main``
comes with the new floorplan and grid, ahead of the eco, which changed no setup figure.
No run had a sign-off slack miss, so the aim of seeing every miss first in the eco is met on
these three layouts only.

On ``eco5`` the repair found 82 ends under 0 and inserted 2,776 hold buffers and resized 79
cells. 5,442 nets were routed again and the router ended with no violation and no antenna
violation. The hold buffers of the whole flow went from 16,689 (``eco_m15``: 12,769 at the
tree, 2,515 at global route and 1,405 in the eco) to 14,688 (9,212, 2,700 and 2,776). The hold
repair overshoots its margin of 6 ps, to 9.8 ps at FF on ``eco5`` and 13.3 ps on ``eco_m15``.
The cause was not looked into.

Run time
--------

``make eco`` took 3 min 41 s of wall time on ``eco5`` at six threads (3 min 30 s the second
time), with a peak of 17.2 GB. The eco script took 192 s of it: about 120 s reading the four
mode SDCs, whose port budgets time the clock arrival of every register in every scene, 3.5 s
for each extraction, 30 s of repair and 7 s of detailed routing. The final report took 9 s
and the GDS merge 15 s. Sign-off's slack check took 717 s (``so_eco``). On ``eco_main`` the whole ``make eco`` from the floorplan
took 7 min 22 s at six threads, the eco script 159 s of it.

Slew on extracted wires
-----------------------

On the merged floorplan, grid and RTL (``layout_eco1``, commit ``174c7ca``), sign-off's slack
check passed 96 of 96 items (setup +56.5 ps, hold +10.1 ps) and electrical failed 4 of 25, on
seven pins over the slow library's 320 ps slew in every mode::

  fail slew/func/SS: 7 pins over; worst rebuffer31797/A 0.3692 ns (at most 0.32),
    u_pbuf.u_bank[2].u_low._1095_/B2 0.3662 ns (at most 0.32)

The eco repaired timing only, and its extraction leaves out the resistance of each cut, which
sign-off's adds. It now also runs ``repair_design`` with a slew margin of 15% and a load margin
of 10%, before the repairs of setup and hold and again after the hold buffers, and stops on any
slew violation left on its final extraction. The first try of that (``layout_eco2``) still
stopped, with 12 pins over on the final extraction (``u_sched._14204_/Y`` at 339 ps among them):
every placed cell had been locked before the repairs, so ``repair_design`` could add buffers but
resize no driver. The cells are now locked only around legalization, and only those whose place
and size the repairs left alone. ``layout_eco3`` then found 10 violations, resized 7 cells and
added 6 buffers, and ended with no slew violation.

The whole run ``so_final`` signed that layout off. Flow and sign-off, for the same layout:

=================================  ===============  ===============
figure (ps)                        eco, extracted   ``so_final``
=================================  ===============  ===============
setup, ``func`` at SS              +53.0            +56.4
setup, ``scan_shift`` at SS        +749.0           +750.1
hold, every mode at FF             +10.1            +10.1
hold, every mode at SS             +29.3            +27.7
=================================  ===============  ===============

Electrical passed 25 of 25 items, with no slew miss left.

Open items
----------

* ``so_eco_main`` failed electrical on one port: ``in_data[203]`` drives an inverter and an
  AO32 of ``u_ingress`` with no buffer between (``port_buffers``). The routed netlist of the
  flow's ``base`` variant has the same two loads on the port, so the repairs ahead of the eco
  split it, and the eco left it as it was. ``so_eco`` (before the merge) passed electrical.
* ``so_eco`` and ``so_eco_main`` ran slack, electrical and routing only. DRC, LVS, IR, clocks
  and the other checks were not run on the eco's layouts.
* The eco chooses each port budget's reference register over all eight scenes of the session.
  Sign-off chooses it in one mode and corner at a time. The port paths agreed here, but the two
  choices can differ.
* ``flow/eco/eco.tcl`` routes every signal net again if the detailed route stops (the DRT-1231
  trap of untouched nets). No run reached that branch, so it is untested.
* The stamps of ``build/`` were brought up to date by hand for ``eco_m15`` and ``eco5`` (the
  stamp files rewritten and the routed results touched), because both reused a routed
  database. ``eco_main`` ran from the floorplan through ``make eco`` alone.
* ``FLW-903`` was seen to stop the eco on a bad input: a hold margin of -20 ps, which leaves
  the misses of ``eco5``'s routed database in place (run ``eco_bad``).
