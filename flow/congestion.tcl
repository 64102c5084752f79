# ============================================================================
# congestion.tcl : image of the global routing congestion
# ============================================================================
# The layout viewer cannot read the router's own database, so the placed and
# clocked DEF is routed globally again here, with the same layers and
# capacities, and its congestion map is drawn.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORT_FILE)

# Usage from half the capacity up, over the SRAMs and the die outline
set view {
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/*} visible false
  gui::set_display_controls {Instances/Macro} visible true
  gui::set_display_controls {Misc/*} visible false
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing DisplayMin 50
  gui::set_heatmap Routing rebuild
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
}
gui::show "$view; save_image -width 1600 $::env(IMAGE_FILE)" false
