# ============================================================================
# place.mk : global and detailed placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.66
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS         = 16
export SCAN_CLOCK_CHAINS   = clk:15 pclk:1
export SCAN_IN_PORT        = scan_in
export SCAN_OUT_PORT       = scan_out
export SCAN_BUFFER_PATTERN = sg13g2_buf_*
export SCAN_TIE_PATTERN    = sg13g2_tie*
export SCAN_PORT_BUFFER    = sg13g2_buf_2
