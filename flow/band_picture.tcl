# ============================================================================
# band_picture.tcl : filter band with the lanes and the shared registers
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Registers by unit, in the viewer's highlight groups: lane 0, lane 1, the
# covariance controller and register files, the scalar unit, the sequencer
# and predict unit
set units {
  0 {u_filter.g_lane??0??.*}
  1 {u_filter.g_lane??1??.*}
  2 {u_filter.u_cov.* u_filter.u_file_*}
  3 {u_filter.u_scalar.*}
  4 {u_filter.u_sequencer.* u_filter.u_predict.*}
}
set view {
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Misc/*} visible false
  gui::set_display_controls {Instances/StdCells/*} visible false
}
foreach {group patterns} $units {
  foreach pattern $patterns {
    append view "\nselect -type Inst -name {$pattern} -highlight $group"
  }
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {double([$die xMin]) / $dbu}] $::env(BAND_FLOOR) \
                [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
append view "\nsave_image -area {$area} -width $width $::env(IMAGE_FILE)"
gui::show $view false
