# ============================================================================
# views.tcl : abstract and timing views of the routed block
# ============================================================================
set stem $::env(VIEW_DIR)/$::env(DESIGN_NAME)

if {$::env(VIEW) eq "lef"} {
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $stem.lef

} else {
  # Each corner is written in a session of its own. With several corners
  # loaded, every view gets the slow corner's clock to output.
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(VIEW_DB)
  set corner $::env(CORNERS)

  # The SDC finds its reference registers from the parasitics, and its port
  # loads count only once the parasitics are read after them, so the corner's
  # SPEF is read on both sides of it
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  source $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)

  # The chip's own OCV derates apply to the model's arcs as to any cell, so
  # the block's are taken off to avoid counting them twice
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late  1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late  1.0 -net_delay

  # The model carries the tree's own delay, and the source latency is the chip's
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner ${stem}_$corner.lib
}
