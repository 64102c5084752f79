# ============================================================================
# global_route.tcl : global routing capacity, stale overflow cleared
# ============================================================================
# Placement ran with the floorplan's adjustments. Global routing takes its
# own, chosen from the congestion map of the clocked design.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The clock tree stage's own global route leaves its overflow markers in the
# database, and the router writes old markers into the report of a later
# route that finds none. They are cleared, so that the stage reports its own
# overflow alone.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
source $::env(CLOCK_RULE_TCL)
