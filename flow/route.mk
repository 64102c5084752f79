# ============================================================================
# route.mk : detailed route and fill settings
# ============================================================================

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5. TopMetal1 carries the grid, and TopMetal2
# belongs to the chip.
export DETAILED_ROUTE_ARGS          = -top_routing_layer Metal5 -verbose 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Clock vias take a second cut after routing, where the rules allow. A net
# that keeps a single cut at its driver, or a wire of the layer's own width
# there, is held to that element's derated limit (0.20 and 0.30 mA), less a
# tenth, with its extracted current raised by a tenth for fill, or its
# driver is split.
export POST_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/route_vias.tcl
export CLOCK_VIAS_TCL               = $(FLOW_DIR)/clock_vias.tcl
export CLOCK_SINGLE_CUT_MAX         = 0.18
export CLOCK_NARROW_MAX             = 0.27
export CLOCK_FILL_MARGIN            = 1.1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only, since the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
