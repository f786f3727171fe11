VSS drop
========

The ir check of the first whole sign-off (``so_full2``) failed VSS at 2.97% against 2.4% at the
staging buffer's macro. On the routed layout of ``layout_route3`` (run ``ir1``) it read::

  fail drop/VSS: 3.1046 % (at most 2.4), 21.7 mV at u_pool.u_pages.u_macro (347.52, 22.944)

The pin voltages of that run showed two areas. The west end of the switched region (staging
macro, clamp band above it) sat at about 20.5 mV, and the pool macro in the south-east corner at
21.7 mV, with the cells around it at 13.4 mV.

Region
------

pdngen builds the switched grid inside the region and trims the core grid around it. Their VSS
straps on M8 ended 5.5 um apart at the region's east and west edges (core at x = 96.2 um,
region from x = 101.7 um), and the region's M9 straps ended 7 um below the core's. The region's
ground was therefore fed by the one VSS bump inside it, at (175, 25) um, through a single strap,
and through the lower layers at the edge.

The switched grid's M8 and M9 offsets are now set so that its straps continue the core's lines
(``flow/power/grid.tcl``), and ``flow/power/post_grid.tcl`` joins each pair of VSS straps across
the gap with a strap of the same width on the same layer (29 on M8 and M9). VDD and VDD_SW keep
their gap. With the new offsets the (175, 25) bump covers two VSS straps. In run ``ir2`` the
region left the list of worst pins, and the pool macro stayed at 21.8 mV.

Narrow macros
-------------

The pool macro is 8.36 um wide. Its power pins are M4 bars across its width, joined to the M5
straps that cross them, and with M5 pairs on a 5.4 um pitch a bar meets one or two straps of
each net. VDD at the same macro read 14.2 mV although a VDD bump sits 22 um away, so most of
the excess is inside the macro's own connection to the grid. Macros narrower than two M5 pitches
(the pool and the map tags) now get a macro grid of their own with M5 pairs on a 1.08 um pitch,
joined to M4 and M6. The wider macros keep the core's M5 straps.

Result
------

=========  ===============  ===============  ===============
rail       ``ir1``          ``ir2``          ``ir3``
=========  ===============  ===============  ===============
VDD        2.03%            2.03%            1.94%
VDD_SW     0.87%            0.90%            0.90%
VSS        3.10%            3.11%            2.32% (16.2 mV)
=========  ===============  ===============  ===============

``ir2`` has the joined VSS only, ``ir3`` both changes (``layout_route4``). The limit is 2.4% at
the workload's power. The worst VSS pin is still the pool macro, with 0.08 points of margin. The
flow's setup slack moved from +33.92 to +26.86 ps, and global-route overflow from 562 to 432
tracks, with no detailed-route violation. DRC on the new straps is judged by the whole sign-off
run recorded in ``signoff.rst``.
