# flow settings that miss the floorplan targets, which scripts/check_floorplan.py must reject:
# a square outline off the frozen one, three chains left in the region and signals let up to M9
export SQ_DIE_WIDTH = 252.00
export SQ_DIE_HEIGHT = 252.00
export SQ_SCAN_CHAINS = 16
export SQ_SCAN_CHAINS_SW = 3
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M9
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
