Layout runs
===========

Each run of the layout flow on a full-size netlist of ``dakara_sq`` is listed here, named by
its folder under ``build/``. Figures are those of the last stage that the run reached. Setup and
hold are in ps at the slow and fast corners with the flow's own parasitic estimates (placement
wires up to the clock tree, global routes after it), overflow is in global-routing tracks over
the adjusted capacity, and area is the cell and macro area over the core. The DRC count is the detailed router's own.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - layout_real
     - QUEUES 16
     - global placement
     - -405 (-163 with scan_en held)
     - -5,155,619
     - not timed
     - not routed
     - none
     - 53%
     - `2026-12-22-scan-enable-paths`_
   * - layout_real2
     - QUEUES 16
     - global placement
     - not kept
     - not kept
     - not timed
     - not routed
     - none
     - 53%
     - `2026-12-22-scan-enable-paths`_, `2026-12-22-grid-study`_
   * - layout_real3
     - QUEUES 16
     - clock tree
     - -99.1
     - -14,867
     - +0.3
     - 3,356 at detailed placement
     - none
     - 56%
     - `2026-12-22-first-clock-tree`_, `2026-12-22-grid-study`_
   * - layout_final
     - QUEUES 12
     - detailed placement
     - -134.5
     - -47,370
     - not timed
     - 1,880 at detailed placement
     - none
     - 53%
     - `2026-12-22-global-route-congestion`_
   * - layout
     - QUEUES 12 of 06:06
     - global placement
     - -193.3
     - -32,647
     - not timed
     - not routed
     - none
     - 53%
     - `2026-12-22-region-output-hold`_
   * - layout_cts1
     - QUEUES 12 of 06:06
     - global route
     - -0.4 (-232.5 before the reset constraint change)
     - -0.4
     - -0.5
     - 1,248
     - none
     - 55%
     - `2026-12-22-clock-tree`_, `2026-12-22-global-route-congestion`_
   * - layout_grt_e1
     - QUEUES 12 of 06:06
     - global route from layout_cts1's tree
     - not timed
     - not timed
     - not timed
     - 535
     - none
     - 55%
     - `2026-12-22-global-route-congestion`_
   * - layout_cts2
     - QUEUES 12 of 06:06
     - global route
     - -7.3
     - -15.4
     - -36.0
     - 576
     - none
     - 56%
     - `2026-12-22-clock-tree`_, `2026-12-22-global-route-congestion`_
   * - layout_cts3
     - QUEUES 12 of 06:06
     - global route
     - -6.8
     - -6.8
     - +3.6
     - 382
     - none
     - 55%
     - `2026-12-22-global-route-congestion`_
   * - layout_cts4
     - QUEUES 12 of 06:06
     - global route
     - -11.8
     - -36.2
     - -18.8
     - 571
     - none
     - 55%
     - `2026-12-22-global-route-congestion`_
   * - layout_cts5
     - QUEUES 12 of 06:06
     - global route
     - +17.5
     - 0
     - +8.6
     - 572
     - none
     - 55%
     - `2026-12-22-clock-tree`_, `2026-12-22-global-route-congestion`_
   * - layout_cts6
     - QUEUES 12 of 06:06
     - global route
     - -14.6 (-5.9 in the flow's report)
     - -14.6
     - -5.6
     - 622
     - none
     - 55%
     - `2026-12-22-clock-tree`_, `2026-12-22-global-route-congestion`_
   * - layout_route0
     - QUEUES 12 of d6bcfa9
     - detailed route, GDS (final report stopped)
     - not reported
     - not reported
     - not kept
     - 572
     - 28 (outside die, region straps)
     - 55%
     - `2026-12-22-first-route`_
   * - layout_route1
     - QUEUES 12 of d6bcfa9
     - final database and GDS
     - +49.96
     - 0
     - +10.0 after the tree
     - 667
     - 0
     - 55%
     - `2026-12-22-first-route`_
   * - layout_route2
     - QUEUES 12 of d6bcfa9
     - final database and GDS
     - +56.32
     - 0
     - +10.0 after the tree
     - 453
     - 0
     - 55%
     - `2026-12-22-first-route`_
   * - layout_route3
     - QUEUES 12 of e84371e
     - final database and GDS
     - +33.92
     - 0
     - +7.8 at sign-off (run ``cs2``)
     - 562
     - 0
     - 55%
     - `2026-12-22-reset-synchronizer`_
   * - layout_route4
     - QUEUES 12 of e84371e, grid of 0639e56
     - final database and GDS
     - +26.86
     - 0
     - see ``signoff.rst``
     - 432
     - 0
     - 55%
     - `2026-12-22-vss-drop`_
   * - layout_grid3
     - QUEUES 12 of e84371e, M3 to M5 vias left out
     - final database and GDS
     - +39.70
     - 0
     - not timed
     - not kept
     - 0
     - 55%
     - `signoff`_ (97% drop in the channels between the banks)
   * - layout_grid4
     - QUEUES 12 of e84371e, M3 to M5 vias split at 0.5 um
     - final database and GDS
     - +43.58
     - 0
     - not timed
     - not kept
     - 0
     - 55%
     - `signoff`_
   * - layout_tp
     - QUEUES 12 of 6645fdb (spill copy), grid of 0639e56
     - final database and GDS
     - +31.48
     - 0
     - +0.8 at sign-off (run ``tp1``), setup -140 in ``mbist``
     - not kept
     - 0
     - 55%
     - `2026-12-22-spill-copy`_
   * - layout_route5
     - QUEUES 12 of 6645fdb, grid of aa297c0 (commit 2d85a88)
     - final database and GDS
     - +17.99
     - 0
     - see `signoff`_
     - 663
     - 0
     - 55%
     - `signoff`_
   * - layout_fix1
     - as layout_route5, bypass opened in the layout's constraints
     - final database and GDS
     - +26.75
     - 0
     - removal -29.8 at sign-off
     - not kept
     - 0
     - 55%
     - `signoff`_
   * - layout_fix2
     - and delay buffers to the clears of u_rst
     - final database and GDS
     - +12.10
     - 0
     - -1.16 at sign-off
     - not kept
     - 0
     - 55%
     - `signoff`_
   * - layout_fix3
     - and a hold margin of 15 ps (commit 37b390f)
     - final database and GDS
     - +46.78
     - 0
     - +2.8 at sign-off
     - not kept
     - 0
     - 55%
     - `signoff`_
   * - eco_m15
     - layout_fix3's routed database through the eco stage
     - eco, final database and GDS
     - +46.78 (+51.65 at sign-off)
     - 0
     - +13.32 (+13.20 at sign-off)
     - not kept
     - 0
     - 56%
     - `2026-12-23-eco-stage`_
   * - eco5
     - hold margin of 5 ps, then the eco stage
     - eco, final database and GDS
     - +44.64 (+49.31 at sign-off)
     - 0
     - +9.82 (+9.55 at sign-off)
     - not kept
     - 0
     - 56%
     - `2026-12-23-eco-stage`_
   * - eco_main
     - the frozen outline and grid of fc5b22e, hold margin of 5 ps, then the eco stage
     - eco, final database and GDS
     - +30.93 (+37.20 at sign-off)
     - 0
     - +9.85 (+9.28 at sign-off)
     - not kept
     - 0
     - 55%
     - `2026-12-23-eco-stage`_
   * - d52
     - QUEUES 12, placement density 0.52
     - final database and GDS
     - +34.1 at global route, +57.3 final
     - 0
     - n/a
     - 574
     - 0
     - 55%
     - `2026-12-23-margins`_
   * - d45
     - placement density 0.45
     - final database and GDS
     - -29.9 at global route, +33.8 final
     - n/a
     - n/a
     - 997
     - n/a
     - 55%
     - `2026-12-23-margins`_
   * - d52pad1
     - density 0.52, one site of padding in global placement
     - final database and GDS
     - +7.9 at global route, +24.3 final
     - 0
     - n/a
     - 696
     - n/a
     - 55%
     - `2026-12-23-margins`_
   * - d62pad1
     - density 0.62, one site of padding
     - final database and GDS
     - +19.1 at global route, +28.9 final
     - 0
     - n/a
     - 500
     - n/a
     - 55%
     - `2026-12-23-margins`_
   * - top6
     - density 0.52, M8 and M9 straps on a 6 um pitch (fc5b22e)
     - final database and GDS
     - +14.7 at global route, +23.5 final
     - 0
     - n/a
     - 571
     - 0
     - 55%
     - `2026-12-23-margins`_
   * - layout_eco1
     - the F1 and F3 RTL of 174c7ca, then the eco stage
     - eco, final database and GDS
     - +53.07 (+56.5 at sign-off)
     - 0
     - +10.25 (+10.1 at sign-off)
     - 509
     - 0
     - 56%
     - `2026-12-23-eco-stage`_
   * - layout_eco3
     - slew repair in the eco (this commit's flow)
     - eco, final database and GDS
     - +53.01
     - 0
     - +10.13
     - 509
     - 0
     - 56%
     - `2026-12-23-eco-stage`_
   * - hold_lvl1
     - SRAM clock buffers one level up, HB cells, hold -10 (6 threads)
     - eco, final database and GDS
     - +37.79
     - 0
     - +6.02
     - 588
     - 0
     - 54%
     - `2026-12-24-hold-and-routing-room`_
   * - hold_lvl0
     - as hold_lvl1, SRAM buffers on release 1.1's net (6 threads)
     - eco, stopped on slew at 6 pins
     - +19.22
     - 0
     - +5.69
     - 473
     - 0
     - 54%
     - `2026-12-24-hold-and-routing-room`_
   * - hold_m50
     - as hold_lvl1, setup aims 50 / 47 ps, pins frozen (release 1.2's first build)
     - eco, final database and GDS
     - +91.31
     - 0
     - +6.03
     - 472
     - 0
     - 54%
     - `2026-12-24-hold-and-routing-room`_
   * - room_ch24
     - hold_m50 with 24 um channels, bank row from x 60
     - eco, stopped on slew at 2 pins
     - +64.94
     - 0
     - +3.55
     - 1,292
     - 0
     - 54%
     - `2026-12-24-hold-and-routing-room`_
   * - room_soft
     - hold_m50 with soft blockages over the channels
     - eco, final database and GDS
     - +67.04
     - 0
     - +6.01
     - 1,000
     - 0
     - 54%
     - `2026-12-24-hold-and-routing-room`_
   * - room_corr50
     - hold_m50 with the corridor filled to 50% at most
     - eco, stopped on slew at 6 pins
     - +66.61
     - 0
     - +5.62
     - 613
     - 0
     - 54%
     - `2026-12-24-hold-and-routing-room`_
   * - room_band40
     - hold_m50 with the clamp band at 40% density
     - eco, stopped on slew at 9 pins
     - +69.06
     - 0
     - +4.73
     - 683
     - 0
     - 54%
     - `2026-12-24-hold-and-routing-room`_
   * - room_rc85
     - hold_m50 with placement aiming demand at 85% of capacity
     - eco, final database and GDS
     - +73.91
     - 0
     - +5.61
     - 488
     - 0
     - 54%
     - `2026-12-24-hold-and-routing-room`_
   * - ext_r1
     - hold_m50 with row-end M5 pairs, the eco extracting with OpenROAD
     - eco, stopped on slew at 1 pin
     - +89.81
     - 0
     - +4.66
     - 467
     - 0
     - 54%
     - `2026-12-24-extraction-and-channel-rails`_
   * - ext_m6
     - ext_r1 with a second eco round
     - eco, final database and GDS
     - +89.81
     - 0
     - +6.08
     - 467
     - 0
     - 54%
     - `2026-12-24-extraction-and-channel-rails`_
   * - ext_m7
     - ext_m6 with the eco's hold margin at 7 ps (release 1.2's flow)
     - eco, final database and GDS
     - +89.81
     - 0
     - +7.01
     - 467
     - 0
     - 54%
     - `2026-12-24-extraction-and-channel-rails`_
   * - change_p938
     - release 1.2's final database with the first-error patch synthesized at 938 ps
     - eco, first repair (stopped)
     - -296.36
     - -6,092
     - +7.07
     - n/a
     - n/a
     - 54%
     - `2026-12-24-first-error-eco`_
   * - change_p560
     - the patch synthesized at 560 ps, scan links from the new flops unbuffered
     - change stage, timed on placement wires
     - -161.6
     - n/a
     - n/a
     - n/a
     - 0
     - 54%
     - `2026-12-24-first-error-eco`_
   * - change_scan
     - scan links over 10 um buffered; the patch's reset on the root of the reset tree
     - eco, final database and GDS
     - +48.31
     - 0
     - +7.07
     - n/a
     - 0
     - 54%
     - `2026-12-24-first-error-eco`_
   * - change_leaf
     - the patch's reset on leaf nets of the tree and late in its logic; eight base cells resized
       by the eco, one moved
     - eco, final database and GDS
     - +52.14
     - 0
     - +7.07
     - n/a
     - 0
     - 54%
     - `2026-12-24-first-error-eco`_
   * - change_final
     - the base's cells dont_touch in the eco (release 1.3's flow, rebuilt by ``so_rec13``)
     - eco, final database and GDS
     - +53.47
     - 0
     - +7.04
     - n/a
     - 0
     - 54%
     - `2026-12-24-first-error-eco`_

   * - rel14_two_buses
     - ``4e9bf0a``
     - detailed route
     - not reached
     - not reached
     - not reached
     - 3,980
     - 150
     - not read
     - `2026-12-25-release-1.4`_
   * - rel14_same_cycle
     - ``18a5570``
     - eco, round 1
     - -53.5
     - -15,348
     - +6.4
     - 2,943
     - 0
     - not read
     - `2026-12-25-release-1.4`_
   * - rel14
     - ``6d78bf2`` (released)
     - eco, final database and GDS
     - +70.53
     - 0
     - +7.07
     - 1,209
     - 0
     - 55%
     - `2026-12-25-release-1.4`_
   * - rel15_d52
     - ``9ae1126``
     - eco, round 2 (stopped: setup and slew)
     - -35.57
     - -108.82
     - +6.85
     - 3,365
     - 0
     - 54%
     - `2026-12-25-release-1.5`_
   * - rel15_rounds
     - ``9ae1126``, eco up to four rounds (trial)
     - eco, round 4 (stopped by hand)
     - -61.98 (round 3)
     - -207.50
     - +7.05
     - 3,365
     - not read
     - 54%
     - `2026-12-25-release-1.5`_
   * - rel15_d48
     - ``9ae1126``, density 0.48
     - eco, round 2 (stopped by hand)
     - -25.82 (round 1)
     - -72.34
     - +7.91
     - 3,833
     - not read
     - 54%
     - `2026-12-25-release-1.5`_
   * - rel15_slew
     - ``9d89216``, density 0.52, slew margin 30% (trial)
     - eco, last step (stopped: slew at 174 pins)
     - +30.91 (-70.00 before the swaps)
     - 0
     - +6.59
     - 3,365
     - 1,766
     - 54%
     - `2026-12-25-release-1.5`_
   * - rel15
     - ``9d89216``
     - eco, last step (stopped: slew at 95 pins)
     - +47.60 (-37.58 before the swaps)
     - 0
     - +6.69
     - 3,833
     - 87
     - 54%
     - `2026-12-25-release-1.5`_
   * - base14
     - ``6d78bf2``, rebuilt from a clean extract (``eco/base_rebuild.sh``), final DEF md5
       release 1.4's
     - eco, final database and GDS
     - +70.53
     - 0
     - +7.07
     - 1,209
     - 0
     - 54%
     - `2026-12-25-release-1.5`_
   * - change15
     - release 1.4's database with the refill patch (``166d135``): 15 cells, 40 nets routed
       again; eco from it in one round
     - eco, final database and GDS
     - +70.49
     - 0
     - +7.07
     - n/a
     - 0
     - 54%
     - `2026-12-25-release-1.5`_

The change runs start from release 1.2's routed database (``change15``: release 1.4's) and route
only the nets that the change touches, so they have no global-route overflow of their own.

The clock-tree runs (``layout_cts*``) were timed again on their global-route databases with the
constraints as they stood at 07:02, after the change to the reset input delay, so that they
compare. The flow's own figure for ``layout_cts1`` at global route was -232.5 ps, all of it on
the seven reset-to-port paths.

Records
-------

.. _2026-12-22-scan-enable-paths: 2026-12-22-scan-enable-paths.rst
.. _2026-12-22-grid-study: 2026-12-22-grid-study.rst
.. _2026-12-22-first-clock-tree: 2026-12-22-first-clock-tree.rst
.. _2026-12-22-region-output-hold: 2026-12-22-region-output-hold.rst
.. _2026-12-22-clock-tree: 2026-12-22-clock-tree.rst
.. _2026-12-22-global-route-congestion: 2026-12-22-global-route-congestion.rst
.. _2026-12-22-reset-synchronizer: 2026-12-22-reset-synchronizer.rst
.. _2026-12-22-vss-drop: 2026-12-22-vss-drop.rst
.. _signoff: signoff.rst
.. _2026-12-22-spill-copy: 2026-12-22-spill-copy.rst
.. _2026-12-22-first-route: 2026-12-22-first-route.rst
.. _2026-12-23-eco-stage: 2026-12-23-eco-stage.rst
.. _2026-12-23-views: 2026-12-23-views.rst
.. _2026-12-23-margins: 2026-12-23-margins.rst
.. _2026-12-23-scheduler-findings: 2026-12-23-scheduler-findings.rst
.. _2026-12-23-mutants: 2026-12-23-mutants.rst
.. _2026-12-24-hold-and-routing-room: 2026-12-24-hold-and-routing-room.rst
.. _2026-12-24-extraction-and-channel-rails: 2026-12-24-extraction-and-channel-rails.rst
.. _2026-12-24-first-error-eco: 2026-12-24-first-error-eco.rst
.. _2026-12-25-release-1.4: 2026-12-25-release-1.4.rst
.. _2026-12-25-release-1.5: 2026-12-25-release-1.5.rst

* `2026-12-22-scan-enable-paths`_: the die size from the first real netlist, and the scan enable paths.
* `2026-12-22-grid-study`_: static drop and routing cost of the power grid.
* `2026-12-22-first-clock-tree`_: the first clock tree with the stock settings.
* `2026-12-22-region-output-hold`_: repair cells between the switched region and its clamps.
* `2026-12-22-clock-tree`_: the clock tree as planned, with the SRAM clock pins on the register tree.
* `2026-12-22-global-route-congestion`_: overflow in the corridor between the region and the bank row.
* `2026-12-22-first-route`_: the first detailed routes, and the region's straps at the die edge.
* `2026-12-22-reset-synchronizer`_: one reset chain and a bypass select that synthesis keeps.
* `2026-12-22-vss-drop`_: the region's VSS joined to the core's, and M5 straps on narrow macros.
* `2026-12-22-spill-copy`_: the spill copy change that meets the workload goals.
* `2026-12-23-eco-stage`_: the eco stage on extracted wires, and its slack against sign-off's.
* `2026-12-23-views`_: the hand-off views of the final database and how they compare with it.
* `2026-12-23-margins`_: the VSS drop at the south-east corner and the global-route overflow.
* `2026-12-23-scheduler-findings`_: review findings F1 and F3 fixed in the scheduler and frame table.
* `2026-12-23-mutants`_: tests for the surviving mutants, and the reasons of those left.
* `2026-12-24-hold-and-routing-room`_: hold cells by what they fix, their causes and fixes, and the routing-room attempts.
* `2026-12-24-extraction-and-channel-rails`_: the eco's extraction against sign-off's, and M5 pairs at the bank channels' row ends.
* `2026-12-24-first-error-eco`_: release 1.3, the first-error record as a functional ECO on release 1.2's database.
* `2026-12-25-release-1.4`_: release 1.4, eight defects mended at the ports, the workload measured at 100 cycles, and a new layout.
* `2026-12-25-release-1.5`_: release 1.5, ingress while one queue drains through refill, and a new layout.
