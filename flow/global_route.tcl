# ============================================================================
# global_route.tcl : global routing capacity by layer
# ============================================================================
# Placement ran with the floorplan's adjustments. Global routing takes its
# own, chosen from the congestion map of the clocked design.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
