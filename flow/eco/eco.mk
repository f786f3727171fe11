export SQ_ECO_FROM = base
export SQ_ECO_MODES = func func_sw_off scan_shift mbist
# model of the rules for each corner, the kit has one
export SQ_ECO_RC_MODELS = slow 0 fast 0
export SQ_ECO_SETUP_MARGIN = 47
export SQ_ECO_HOLD_MARGIN = 6
export SQ_ECO_SLEW_MARGIN = 15
export SQ_ECO_CAP_MARGIN = 10
