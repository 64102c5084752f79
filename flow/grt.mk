# ============================================================================
# grt.mk : global route and antenna settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Capacity by layer from the congestion map of the clocked design. The SRAMs
# close Metal1 to Metal4, so every north-south wire passes the strips beside
# the banks on Metal2 or Metal4, and all overflow was vertical there. Metal4
# has no grid in the core and keeps 5 % in hand. Metal2 keeps 45 % for the
# pin access of cells and SRAMs, the most at which the routes that follow
# the stage's repairs still leave no edge over capacity. Metal3 never
# overflowed and keeps half, and Metal5, the only layer over the banks,
# keeps 10 %.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export GRT_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.50 Metal4 0.05 Metal5 0.10
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Antennas are repaired on the global routes, and the router cures what its
# own wires leave
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
