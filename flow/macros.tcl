# ============================================================================
# macros.tcl : SRAM placement on the channel tile grid
# ============================================================================
set ::block      [ord::get_db_block]
set ::dbu        [$::block getDbUnitsPerMicron]
set core         [$::block getCoreArea]
set ::core_llx   [expr {double([$core xMin]) / $::dbu}]
set ::core_lly   [expr {double([$core yMin]) / $::dbu}]
set core_urx     [expr {double([$core xMax]) / $::dbu}]
set core_ury     [expr {double([$core yMax]) / $::dbu}]
set row          [lindex [$::block getRows] 0]
set ::site_width [expr {double([[$row getSite] getWidth]) / $::dbu}]
set ::row_height [expr {double([[$row getSite] getHeight]) / $::dbu}]

set halo [lindex $::env(MACRO_PLACE_HALO) 0]

proc snap_x {x} {
  expr {$::core_llx + floor(($x - $::core_llx) / $::site_width + 1e-6) * $::site_width}
}
proc snap_y {y} {
  expr {$::core_lly + floor(($y - $::core_lly) / $::row_height + 1e-6) * $::row_height}
}
proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Names as written in the RTL, without the escapes of the netlist
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}
proc place {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Banks by role
# ----------------------------------------------------------------------------
# The filter banks are found by name in their west-to-east order. Every other
# SRAM is a history bank, and its channel is the first index in its name.
set macros {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set north {}
foreach fragment $::env(NORTH_BANKS) {
  set matches {}
  foreach inst $macros {
    if {[string first $fragment [plain_name $inst]] >= 0} { lappend matches $inst }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 901 "north bank '$fragment' matches [llength $matches] SRAMs"
  }
  lappend north [lindex $matches 0]
}

set history {}
foreach inst $macros {
  if {$inst in $north} continue
  if {![regexp {^(.*?\[([0-9]+)\]\.)} [plain_name $inst] -> prefix channel]} {
    utl::error FLW 902 "history bank [plain_name $inst] has no channel index"
  }
  lappend history [list $channel $inst $prefix]
}
set history [lsort -integer -index 0 $history]

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------
# Tiles are a quarter of the core wide. Their height holds the largest
# channel at the utilization target beside its bank and halo.
set columns    $::env(TILE_COLUMNS)
set tile_rows  [expr {([llength $history] + $columns - 1) / $columns}]
set tile_width [expr {($core_urx - $::core_llx) / $columns}]

foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set scan_twin($plain) [[ord::get_db] findMaster $scan]
}
foreach entry $history { set channel_area([lindex $entry 2]) 0.0 }
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![regexp {^(.*?\[[0-9]+\]\.)} [plain_name $inst] -> prefix]} continue
  if {![info exists channel_area($prefix)]} continue
  if {[info exists scan_twin([$master getName])]} { set master $scan_twin([$master getName]) }
  set channel_area($prefix) [expr {$channel_area($prefix) + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set largest 0.0
foreach {prefix area} [array get channel_area] { set largest [expr {max($largest, $area)}] }

lassign [size_of [lindex $history 0 1]] bank_width bank_height
set bank_box_area [expr {($bank_width + 2 * $halo) * ($bank_height + 2 * $halo)}]
set tile_area     [expr {$largest / ($::env(STDCELL_UTILIZATION) / 100.0) + $bank_box_area}]
set tile_height   [expr {ceil($tile_area / $tile_width / $::row_height) * $::row_height}]

lassign [size_of [lindex $north 0]] north_width north_height
set band_height [expr {$core_ury - $::core_lly - $tile_rows * $tile_height}]
if {$band_height < $north_height + 2 * $halo} {
  utl::error FLW 903 [format "filter band of %.1f um cannot hold the north banks" $band_height]
}
puts [format "Tile grid: %d x %d tiles of %.1f x %.1f um, filter band %.1f um, largest channel %.0f um2" \
  $columns $tile_rows $tile_width $tile_height $band_height $largest]

# ----------------------------------------------------------------------------
# History banks
# ----------------------------------------------------------------------------
# Each bank stands at the top of its tile with its pins facing down into the
# channel. Rows snake, so that the read chain passes the banks in order.
foreach entry $history {
  lassign $entry channel inst
  set tile_row [expr {$channel / $columns}]
  set column   [expr {$channel % $columns}]
  if {$tile_row % 2} { set column [expr {$columns - 1 - $column}] }
  set x [snap_x [expr {$::core_llx + $column * $tile_width + $halo}]]
  set y [snap_y [expr {$::core_lly + ($tile_row + 1) * $tile_height - $halo - $bank_height}]]
  place $inst $x $y
}

# ----------------------------------------------------------------------------
# North row
# ----------------------------------------------------------------------------
# The first NORTH_WEST_BANKS are packed from the west edge and the rest from
# the east edge, leaving one gap for the north pins and the APB slave.
set west_count $::env(NORTH_WEST_BANKS)
set y [snap_y [expr {$core_ury - $north_height}]]
set x $::core_llx
foreach inst [lrange $north 0 [expr {$west_count - 1}]] {
  place $inst [snap_x $x] $y
  set x [expr {[snap_x $x] + $north_width + 2 * $halo}]
}
set west_end [expr {$x - $halo}]

set x [expr {$core_urx - $north_width}]
foreach inst [lreverse [lrange $north $west_count end]] {
  place $inst [snap_x $x] $y
  set x [expr {[snap_x $x] - 2 * $halo - $north_width}]
}
set east_end [expr {$x + $north_width + $halo}]
if {$east_end - $west_end < $::env(NORTH_GAP_MIN)} {
  utl::error FLW 904 [format "north gap of %.1f um is under %.1f um" [expr {$east_end - $west_end}] $::env(NORTH_GAP_MIN)]
}

# ----------------------------------------------------------------------------
# ECO reserve
# ----------------------------------------------------------------------------
# Each lane's write-back register sits where the pin edges of its two banks
# meet. A partial blockage there keeps free area for the covariance floor ECO.
lassign $::env(ECO_RESERVE) reserve_size reserve_density
set pairs {}
foreach west [lrange $north 0 end-1] east [lrange $north 1 end] {
  if {[regexp {g_lane\[([0-9]+)\]} [plain_name $west] -> lane] &&
      [string first "g_lane\[$lane\]" [plain_name $east]] >= 0} {
    lappend pairs [list $west $east]
  }
}
foreach pair $pairs {
  lassign $pair west east
  set middle [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $::dbu}]
  set top    [expr {double([[$west getBBox] yMin]) / $::dbu - $halo}]
  set reserve [odb::dbBlockage_create $::block \
    [expr {round(($middle - $reserve_size / 2.0) * $::dbu)}] [expr {round(($top - $reserve_size) * $::dbu)}] \
    [expr {round(($middle + $reserve_size / 2.0) * $::dbu)}] [expr {round($top * $::dbu)}]]
  $reserve setMaxDensity $reserve_density
  puts [format "ECO reserve at x %.1f um under %s and %s, %.0f %% dense at most" \
    $middle [plain_name $west] [plain_name $east] $reserve_density]
}

# ----------------------------------------------------------------------------
# Narrow gaps
# ----------------------------------------------------------------------------
# Space between a halo and a neighbouring halo or the core edge that is too
# narrow for useful logic gets a hard placement blockage.
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {double([$box xMin]) / $::dbu - $halo}] [expr {double([$box yMin]) / $::dbu - $halo}] \
                      [expr {double([$box xMax]) / $::dbu + $halo}] [expr {double([$box yMax]) / $::dbu + $halo}]]
}
proc block_gap {llx lly urx ury} {
  if {$urx - $llx <= 0 || $ury - $lly <= 0} return
  set blockage [odb::dbBlockage_create $::block [expr {round($llx * $::dbu)}] [expr {round($lly * $::dbu)}] \
                  [expr {round($urx * $::dbu)}] [expr {round($ury * $::dbu)}]]
  puts [format "Hard blockage %.1f %.1f %.1f %.1f" $llx $lly $urx $ury]
}
set narrow $::env(MACRO_GAP_MIN)
foreach box $boxes {
  lassign $box llx lly urx ury
  if {$llx > $::core_llx && $llx - $::core_llx < $narrow} { block_gap $::core_llx $lly $llx $ury }
  if {$urx < $core_urx && $core_urx - $urx < $narrow} { block_gap $urx $lly $core_urx $ury }
  if {$lly > $::core_lly && $lly - $::core_lly < $narrow} { block_gap $llx $::core_lly $urx $lly }
  if {$ury < $core_ury && $core_ury - $ury < $narrow} { block_gap $llx $ury $urx $core_ury }
  foreach other $boxes {
    lassign $other other_llx other_lly other_urx other_ury
    set overlap_y [expr {min($ury, $other_ury) - max($lly, $other_lly)}]
    set overlap_x [expr {min($urx, $other_urx) - max($llx, $other_llx)}]
    set gap_x [expr {$other_llx - $urx}]
    set gap_y [expr {$other_lly - $ury}]
    if {$overlap_y > 0 && $gap_x > 0 && $gap_x < $narrow} {
      block_gap $urx [expr {max($lly, $other_lly)}] $other_llx [expr {min($ury, $other_ury)}]
    }
    if {$overlap_x > 0 && $gap_y > 0 && $gap_y < $narrow} {
      block_gap [expr {max($llx, $other_llx)}] $ury [expr {min($urx, $other_urx)}] $other_lly
    }
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "%-50s %9.2f %9.2f %s" [plain_name $inst] [expr {double([$box xMin]) / $::dbu}] \
    [expr {double([$box yMin]) / $::dbu}] [$inst getOrient]]
}
