# ============================================================================
# place.mk : global and detailed placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.66
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare clusters go in once the cells have their places, then the chains are
# stitched by location, spare flops included
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export SCAN_CHAINS         = 16
export SCAN_CLOCK_CHAINS   = clk:15 pclk:1
export SCAN_IN_PORT        = scan_in
export SCAN_OUT_PORT       = scan_out
export SCAN_BUFFER_PATTERN = sg13g2_buf_*
export SCAN_TIE_PATTERN    = sg13g2_tie*
export SCAN_PORT_BUFFER    = sg13g2_buf_2

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One cluster per tile of about SPARE_PITCH um, and a second one of the kinds
# that a correction takes in tiles whose cells per free area exceed the
# core's mean by SPARE_DENSE_RATIO. Every register must lie within
# SPARE_REACH um of a spare of each kind.
export SPARE_PITCH         = 190
export SPARE_DENSE_RATIO   = 1.15
export SPARE_REACH         = 200
export SPARE_CLUSTER_SIZE  = 24
export SPARE_HALO          = $(firstword $(MACRO_PLACE_HALO))
export SPARE_TIE_FANOUT    = 8
export SPARE_TIE_LOW       = sg13g2_tielo
export SPARE_TIE_HIGH      = sg13g2_tiehi
export SPARE_CELLS         = inv:sg13g2_inv_1:1 nand2:sg13g2_nand2_1:1 nand3:sg13g2_nand3_1:1 \
                             nor2:sg13g2_nor2_1:1 nor3:sg13g2_nor3_1:1 a21oi:sg13g2_a21oi_1:1 \
                             o21ai:sg13g2_o21ai_1:1 xor2:sg13g2_xor2_1:1 xnor2:sg13g2_xnor2_1:1 \
                             mux2:sg13g2_mux2_1:1 buf:sg13g2_buf_2:1 flop:sg13g2_sdfrbpq_1:1
export SPARE_DENSE_CELLS   = inv:sg13g2_inv_1:1 nand2:sg13g2_nand2_1:2 nor2:sg13g2_nor2_1:2 \
                             xor2:sg13g2_xor2_1:2 xnor2:sg13g2_xnor2_1:2 mux2:sg13g2_mux2_1:2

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
