# ============================================================================
# floorplan.mk : floorplan, macro, pin and power grid settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export STDCELL_UTILIZATION = 62
export CORE_ASPECT_RATIO   = 0.625
export CORE_MARGIN         = 10
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/route_layers.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# Scan flops replace the plain ones before the grid is built
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export SCAN_FLOP_MAP       = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                             sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_ENABLE_PORT    = scan_en
export TEST_MODE_PORT      = test_mode

# ----------------------------------------------------------------------------
# Macro placement and pins
# ----------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 20 20
export MACRO_GAP_MIN       = 30
export TILE_COLUMNS        = 4
# Both lanes' bank pairs side by side from the west edge, so that the logic
# that the lanes share lies under one of them and near the other. The table
# stands alone at the east edge, and the gap before it takes the north pins.
export NORTH_BANKS        ?= u_filter.g_lane[0].u_lane.u_bank_a. u_filter.g_lane[0].u_lane.u_bank_b. \
                             u_filter.g_lane[1].u_lane.u_bank_a. u_filter.g_lane[1].u_lane.u_bank_b. u_filter.u_table.u_table.
export NORTH_WEST_BANKS   ?= 4
export NORTH_GAP_MIN       = 150
export ECO_RESERVE         = 60 50

export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_LAYER           = Metal4
export IO_PLACER_V         = Metal4
export IO_PLACER_H         = Metal3
export SOUTH_PINS          = sample_data sample_valid turn_rate turn_valid meas_data meas_valid meas_ready
export SOUTH_PIN_PITCH     = 4.80
export SOUTH_GROUP_SPACE   = 24.0
export NORTH_PINS          = clk rst_n pclk presetn apb_sel apb_enable apb_write apb_addr apb_wdata \
                             apb_rdata apb_ready apb_slverr test_mode scan_en scan_in scan_out
export NORTH_PIN_PITCH     = 1.92
export CLOCK_PIN           = clk

# ----------------------------------------------------------------------------
# Rows and power grid
# ----------------------------------------------------------------------------
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
