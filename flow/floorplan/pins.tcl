# Every signal pin keeps the layer and place of release 1.1, whatever the macros and cells do.
# Release 1.1 placed them thus (its flow/floorplan/pins.tcl): the pass-through bits at equal steps
# from x 2 to 68 um on M5 and M7, pt_in on the north edge and pt_out right below on the south one;
# clk and rst_n on M7 over the channel between banks 1 and 2; the rest by the pin placer, the
# JTAG and ingress pins on the west edge, egress on the east edge above the map and pool
# macros, the AXI port and the region's two scan chains on the south edge over the region, the
# other scan and test pins on the north edge east of the banks.
source $::env(FLOW_DIR)/floorplan/pins_frozen.tcl
