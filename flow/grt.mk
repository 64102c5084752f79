# ============================================================================
# grt.mk : global route and antenna settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Capacity by layer from the congestion map of the clocked design. The SRAMs
# close Metal1 to Metal4, so every north-south wire passes the strips beside
# the banks on Metal2 or Metal4. Metal4 has no grid in the core and keeps 5 %
# in hand. Metal2 and Metal3 keep 40 % for the pin access of cells and
# SRAMs: with the clock rule's wide wires, 45 % and 50 % left one gcell edge
# over capacity after the stage's repairs. Metal5, the only layer over the
# banks, keeps 5 %.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export GRT_LAYER_ADJUSTMENTS = Metal2 0.40 Metal3 0.40 Metal4 0.05 Metal5 0.05

# The clock script balances the tree on global routes of its own, with the
# capacity that the stage had before the clock rule
export CLOCK_ROUTE_ADJUSTMENTS = Metal2 0.45 Metal3 0.50 Metal4 0.05 Metal5 0.10
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Antennas are repaired on the global routes, and the router cures what its
# own wires leave
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# ----------------------------------------------------------------------------
# Clock rule
# ----------------------------------------------------------------------------
# Clock nets are routed 0.40 um wide with 0.42 um to their neighbours on
# Metal2 to Metal5 and list the technology's two-cut vias, for the current
# density of specification 16.9: 0.40 mA on a wire and on a two-cut via at
# the derated limit. The route stage adds the second cuts.
export CLOCK_RULE_TCL     = $(FLOW_DIR)/clock_rule.tcl
export CLOCK_RULE         = CLOCK_EM
export CLOCK_RULE_LAYERS  = Metal2:Metal5
export CLOCK_RULE_WIDTH   = 0.40
export CLOCK_RULE_SPACING = 0.42
export CLOCK_RULE_VIAS    = Via?_DC*

# Signal nets whose RMS current on placement estimates, at a toggle in every
# cycle, exceeds this take the clock rule too, in mA. At 0.23 mA, 971 nets
# took it and global routing left 34 gcell edges over capacity; at 0.30 mA,
# 242 nets take it and none is left. The workload's activity keeps the other
# nets under the limit of a wire of the layer's own width.
export SIGNAL_RULE_RMS    = 0.30
