# ============================================================================
# outline.tcl : die and core from the utilization target
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Flops are counted at the size of their scan twins, which replace them
# right after the floorplan.
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set scan_twin($plain) [[ord::get_db] findMaster $scan]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
set halo        [lindex $::env(MACRO_PLACE_HALO) 0]
set macro_area  0.0
set macro_count 0
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    incr macro_count
    continue
  }
  if {[info exists scan_twin([$master getName])]} {
    set master $scan_twin([$master getName])
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization [expr {$::env(STDCELL_UTILIZATION) / 100.0}]
set core_area   [expr {$macro_area + $cell_area / $utilization}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set aspect      $::env(CORE_ASPECT_RATIO)
set core_width  [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# The outline is frozen at RTL freeze (commit f3fcd9a), where the rule above
# gave this core, and it never grows. A later netlist only changes the
# utilization, which is reported.
set frozen_width  2452.32
set frozen_height 1534.68
puts [format "Rule's core %.2f x %.2f um, frozen core %.2f x %.2f um, utilization %.1f %%" \
  $core_width $core_height $frozen_width $frozen_height \
  [expr {100.0 * $cell_area / ($frozen_width * $frozen_height - $macro_area)}]]
set core_width  $frozen_width
set core_height $frozen_height

# Core origin on the site and row grid, so that tracks and rows line up
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts "Outline from the utilization target"
puts [format "  standard cells, scan sizes  %12.0f um2" $cell_area]
puts [format "  %2d macros with %4.1f um halo %12.0f um2" $macro_count $halo $macro_area]
puts [format "  utilization                 %12.1f %%" $::env(STDCELL_UTILIZATION)]
puts [format "  core                        %8.2f x %8.2f um" $core_width $core_height]
puts [format "  die                         %8.2f x %8.2f um, %.3f mm2, aspect %.3f" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
