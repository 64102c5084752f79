# ============================================================================
# clock_picture.tcl : routed clock nets over the SRAMs
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Clock wires alone, with the SRAM outlines for orientation
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Nets/Clock} visible true
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/*} visible false
  gui::set_display_controls {Layers/Metal1} visible false
  gui::set_display_controls {Layers/TopMetal1} visible false
  gui::set_display_controls {Layers/TopMetal2} visible false
  save_image -width $width $::env(IMAGE_FILE)
" false
