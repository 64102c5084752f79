# ============================================================================
# views.tcl : abstract and timing view of the routed block
# ============================================================================
# Run once for the abstract and once for each corner's timing view, with that
# corner alone loaded: with several, every view gets the slow corner's clock
# to output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set stem $::env(VIEW_DIR)/$::env(DESIGN_NAME)
set corner $::env(CORNERS)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
} else {
  set ::clock_tree_built 1
  source $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef

  # The model carries the tree's own delay, and the source latency is the chip's
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner ${stem}_$corner.lib
}
