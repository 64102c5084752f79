# ============================================================================
# cts.mk : clock tree and post-tree repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too. The tool's own bound on
# skew comes from tools/layout.mk.
export CLOCK_FANOUT_MAX     = 8
export CTS_ARGS             = -sink_clustering_size $(CLOCK_FANOUT_MAX) -buf_list "$(CLOCK_TREE_BUFFERS)" \
                              -root_buf $(CLOCK_ROOT_BUFFER) -sink_buffer_max_cap_derate $(CLOCK_LOAD_SHARE) \
                              $(PNR_CTS_ARGS)
export CLOCK_BUFFER_PATTERN = sg13g2_buf_*

# The RMS current through a tree buffer's output grows with its load and its
# strength. Tree buffers stop at sg13g2_buf_8 and drive at most 3 % of their
# Liberty load limit (72 fF for sg13g2_buf_8), and a net whose estimated RMS
# current still exceeds CLOCK_RMS_MAX gets a second driver. The routed load
# with fill read up to 1.4 times the placement estimate, so the bound keeps
# a tenth under the 0.40 mA that the clock rule's wires and two-cut vias
# carry.
export CLOCK_TREE_BUFFERS   = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_ROOT_BUFFER    = sg13g2_buf_8
export CLOCK_LOAD_SHARE     = 0.03
export CLOCK_RMS_MAX        = 0.25
export CLOCK_CURRENT_TCL    = $(FLOW_DIR)/clock_current.tcl
export CLOCK_GATE_PATTERN   = sg13g2_*lgcp_*
export CLOCK_MEND_BUFFER    = sg13g2_buf_4

# Write-back registers of both lanes get leaves of 6 sinks, so that the
# covariance floor ECO can add its flops without a new buffer
export PRE_CTS_TCL          = $(FLOW_DIR)/clock_leaves.tcl
export ECO_LEAF_REGISTERS   = u_filter.g_lane[*].u_lane.u_fma.result[*] u_filter.g_lane[*].u_lane.wb_*
export ECO_LEAF_SINKS       = 6
export ECO_LEAF_BUFFER      = sg13g2_buf_4

# The built tree is balanced on a global route with the stage's own layers.
# A branch moves a whole stage (about 0.15 ns at the slow corner) when it
# ends more than half a stage, and at least 0.06 ns, off the mean, and keeps
# the move only if it ends 0.02 ns nearer. A tree buffer is sized when its
# branch ends more than 0.02 ns off. Leaves stop at sg13g2_buf_8, because a
# sg13g2_buf_16 gains a leaf of eight loads under 0.02 ns for twice the width
# beside crowded pin edges. No size may leave a register clock pin with a
# slew over 0.18 ns at the slow corner.
export CLOCK_ROUTE_LAYERS   = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_BALANCE_ROUNDS = 3
export CLOCK_STAGE_OFFSET   = 0.06
export CLOCK_STAGE_GAIN     = 0.02
export CLOCK_SIZE_OFFSET    = 0.02
export CLOCK_DELAY_BUFFERS  = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
export CLOCK_BRANCH_SIZES   = sg13g2_buf_4 sg13g2_buf_8
export CLOCK_LEAF_SIZES     = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_SINK_SLEW_MAX  = 0.18

# SRAM clock pins lead the earliest register that takes the read data, at
# every corner, by at least SRAM_CLOCK_LEAD, aimed with a margin
export SRAM_CLOCK_PIN       = A_CLK
export SRAM_READ_PINS       = A_DOUT*
export SRAM_CLOCK_LEAD      = 0.05
export SRAM_LEAD_MARGIN     = 0.03

# Registers on port paths within this much of the mean arrival, at every corner
export PORT_SKEW_MAX        = 0.10
export PORT_SKEW_IGNORE     = clk pclk rst_n presetn scan_en test_mode
export LEAF_SEARCH_DISTANCE = 100

# scan_en gets a tree of its own in place of the cells that repair strung on it
export SCAN_TREE_TCL        = $(FLOW_DIR)/scan_tree.tcl
export SCAN_TREE_REPEATERS  = sg13g2_buf_* X sg13g2_inv_* Y
export SCAN_TREE_BUFFER     = sg13g2_buf_4
export SCAN_TREE_INVERTER   = sg13g2_inv_4

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# The stock repair runs before the port delays follow the tree, so it is
# skipped and the hook repairs once the constraints are read again.
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SDC_FILE is gone by the time the hooks run
export CONSTRAINTS            = $(PROJECT_DIR)/constraints/potteryl_vtd_func.sdc

# Each input port gets a buffer unless it has one
export PORT_BUFFER            = sg13g2_buf_2
export PORT_BUFFER_PATTERNS   = sg13g2_buf_* sg13g2_dlygate*

# Sign-off read hold 8 ps below the flow's own extracted figure, so hold
# repair keeps 50 ps in hand
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 0.05
# The constraints' 0.05 ns of hold uncertainty and 0.10 ns of margin
export SRAM_HOLD_UNCERTAINTY  = 0.15
