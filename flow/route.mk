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

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only, since the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
