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

# ----------------------------------------------------------------------------
# FMA lanes
# ----------------------------------------------------------------------------
# Each lane, its bank pin registers and its write-back registers are grouped
# into regions under the pin edge of the lane's two banks for global
# placement. The lane's region is sized for its own cells at LANE_DENSITY,
# so that repair and clock buffers find room there once the regions are
# lifted. At 0.60 the lanes pushed the spill of the filter band into the
# south tile row (72.5 %), so they are packed at 0.68.
LANE_REGIONS ?= 1
ifeq ($(LANE_REGIONS),1)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lane_regions.tcl
export PRE_RESIZE_TCL      = $(FLOW_DIR)/lane_release.tcl
endif
export LANES               = u_filter.g_lane[0].u_lane. u_filter.g_lane[1].u_lane.
export LANE_DENSITY        = 0.68
export PIN_EDGE_DEPTH      = 30
export WRITE_BACK_BOX      = 180 60

# A region for the logic that both lanes share is left out: held at 0.62
# under the lanes' meeting point, its read multiplexers overflowed 3,031
# gcell edges (filter band run record)
export SHARED_UNITS       ?=
export SHARED_WIDTH        = 700
export SHARED_DENSITY      = 0.62
