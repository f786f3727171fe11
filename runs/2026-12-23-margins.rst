Margins: VSS drop and global-route overflow
===========================================

The layout of ``fix3`` (commit ``37b390f``) passed its limits, some by a hair. VSS read 2.34%
against 2.4%, worst at the pool macro in the south-east corner, and global routing ended 815
tracks over the adjusted capacity, although detailed routing ended clean. Each run below is
``make final`` from the floorplan on the same netlist, at eight threads, judged at global route
(overflow of the final congestion report, worst setup slack of ``5_global_route.rpt``) and after
the final report.

VSS drop
--------

The drop map of ``so_clean`` (``ir/VSS.voltage.csv``, binned by 20 um) rises from 7 mV at
y = 60 um to 16.5 mV at the pool macro (348, 23) um, along x = 320 to 356 um. The bumps of the
50 um checkerboard that feed that corner are the VSS sites (325, 75) and (275, 25), 55 and
73 um away. The VDD site (325, 25) lies 23 um from the same macro, whose VDD pin read 7.6 mV.
About half of the VSS drop was therefore in the top straps between the bumps and the corner,
and the rest in the stack and the macro's own pins, which the narrow-macro straps had already
treated.

M8 and M9 straps are already 2 um wide, the deck's largest width on those layers, so the fix
is more straps rather than wider ones. They now stand 1 um apart, the least spacing the deck
allows at that width, on a 6 um pitch for each net in place of 8 um. That gives each net 33% of
both layers in place of 25%. Signals never use M8 or M9, so routing is not affected. The bump
feed points in ``signoff/dakara_sq.toml`` were written again by ``scripts/power_sources.py``.

Run ``top6`` (``signoff run --only ir`` on that layout)::

  drop/VDD     1.859 % (at most 2.4), 13 mV at clkbuf_4_6__f_clk (114.75, 150.93)
  drop/VDD_SW  0.76471 % (at most 2.4), 5.35 mV at u_spill_refill.u_staging.u_macro (116.625, 25.632)
  drop/VSS     1.9627 % (at most 2.4), 13.7 mV at clkbuf_4_6__f_clk (114.75, 150.66)

The pool macro left the worst pins, and the worst point moved to a clock buffer in the channel
between banks 0 and 1. DRC, grid, LVS, routing and placement passed on the same layout
(``signoff run --only drc,grid,lvs,routing,placement``, the deck on 130 of 648 windows).

=========  ==============  ==============
rail       ``fix3b``       ``top6``
=========  ==============  ==============
VDD        1.95%           1.86%
VDD_SW     0.90%           0.76%
VSS        2.34%           1.96%
=========  ==============  ==============

Global-route overflow
---------------------

Binned by 20 um, the overflow of ``fix3`` lies almost entirely in x 160 to 240 um and y 40 to
100 um, the east half of the corridor between the clamp band and the bank row, under the
channels between banks 1 and 2 and banks 2 and 3. It is horizontal (M2 386 and M6 402 tracks).
Of the 9,300 nets whose route guides cross the hottest part on a horizontal layer, 8,167 span
less than 50 um, so the demand comes from the logic placed there (u_sched, u_pbuf, u_order,
u_pool and their buffers) as well as from the traffic that cannot cross the banks below M6.

=====================  ============  =========  ==========  =================  =============
run                    density, pad  overflow   wire (um)   setup at GRT (ps)  final (ps)
=====================  ============  =========  ==========  =================  =============
``fix3``               0.62, 0       815        1,605,702   +25.8              +46.8
``d52``                0.52, 0       574        1,544,748   +34.1              +57.3
``d45``                0.45, 0       997        n/a         -29.9              +33.8
``d52pad1``            0.52, 1       696        1,600,429   +7.9               +24.3
``d62pad1``            0.62, 1       500        1,545,383   +19.1              +28.9
``top6``               0.52, 0       571        1,551,916   +14.7              +23.5
=====================  ============  =========  ==========  =================  =============

A lower density spreads the cells over the empty west and east bands and shortens the wires,
down to 0.52. At 0.45 the placer packed the corridor again and timing fell. A pad of one site
in global placement did not help more than its run-to-run spread. The earlier study found that
runs of nearly equal settings spread by about 200 tracks, which also covers ``top6``'s lower
slack. The flow keeps 0.52 and no pad.

Open
----

Overflow is not near zero. Every edge over its adjusted capacity still has free tracks
(GRT-9010), and detailed routing ends with no violation, but the cause is the floorplan: the
corridor is 34 um tall and the bank channels are 14 um wide. Wider channels or a corridor
taller by moving the clamp band into the region were not tried, because both move the bank row
and the region against the frozen outline and pins.
