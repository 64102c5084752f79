# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================
set block [ord::get_db_block]
set ::dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set ::core_llx [expr {double([$core xMin]) / $::dbu}]
set ::core_lly [expr {double([$core yMin]) / $::dbu}]
set ::core_urx [expr {double([$core xMax]) / $::dbu}]
set ::core_ury [expr {double([$core yMax]) / $::dbu}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Macro halos and every placement blockage, the ECO reserves among them, are
# left to what they hold.
set halo $::env(SPARE_HALO)
set ::keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::keepouts [list [expr {[$box xMin] / $::dbu - $halo}] [expr {[$box yMin] / $::dbu - $halo}] \
                         [expr {[$box xMax] / $::dbu + $halo}] [expr {[$box yMax] / $::dbu + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keepouts [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
                         [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

proc blocked {x y margin} {
  if {$x - $margin < $::core_llx || $x + $margin > $::core_urx} { return 1 }
  if {$y - $margin < $::core_lly || $y + $margin > $::core_ury} { return 1 }
  foreach box $::keepouts {
    lassign $box llx lly urx ury
    if {$x + $margin > $llx && $x - $margin < $urx && $y + $margin > $lly && $y - $margin < $ury} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Grid and cell density
# ----------------------------------------------------------------------------
# The core is cut into tiles of about one pitch. Each tile with room gets a
# cluster near its middle. Global placement spreads cell area evenly, so the
# logic's density shows in its cell count: a tile whose cells per free area
# exceed the core's mean by SPARE_DENSE_RATIO gets a second cluster of the
# kinds that a correction takes, a quarter tile above the middle.
set pitch   $::env(SPARE_PITCH)
set ::columns [expr {int(ceil(($::core_urx - $::core_llx) / $pitch))}]
set ::rows    [expr {int(ceil(($::core_ury - $::core_lly) / $pitch))}]
set ::tile_w  [expr {($::core_urx - $::core_llx) / $::columns}]
set ::tile_h  [expr {($::core_ury - $::core_lly) / $::rows}]
set ::step    10.0

proc tile_of {x y} {
  set column [expr {min($::columns - 1, max(0, int(($x - $::core_llx) / $::tile_w)))}]
  set row    [expr {min($::rows - 1, max(0, int(($y - $::core_lly) / $::tile_h)))}]
  list $column $row
}

for {set column 0} {$column < $::columns} {incr column} {
  for {set row 0} {$row < $::rows} {incr row} {
    set cells($column,$row) 0
    set free_area($column,$row) 0.0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  lassign [tile_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]] column row
  incr cells($column,$row)
}
for {set x [expr {$::core_llx + $::step / 2}]} {$x < $::core_urx} {set x [expr {$x + $::step}]} {
  for {set y [expr {$::core_lly + $::step / 2}]} {$y < $::core_ury} {set y [expr {$y + $::step}]} {
    if {[blocked $x $y 0]} continue
    lassign [tile_of $x $y] column row
    set free_area($column,$row) [expr {$free_area($column,$row) + $::step * $::step}]
  }
}
set total_cells 0
set total_free  0.0
foreach key [array names cells] {
  incr total_cells $cells($key)
  set total_free [expr {$total_free + $free_area($key)}]
}
set mean_density [expr {$total_cells / $total_free}]

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# A site is the free point nearest to its aim whose cluster box stays clear
# of every keep-out.
set ::margin [expr {$::env(SPARE_CLUSTER_SIZE) / 2.0}]

proc site_near {aim_x aim_y column row taken} {
  set llx [expr {$::core_llx + $column * $::tile_w}]
  set lly [expr {$::core_lly + $row * $::tile_h}]
  set best {}
  for {set x [expr {$llx + $::step / 2}]} {$x < $llx + $::tile_w} {set x [expr {$x + $::step}]} {
    for {set y [expr {$lly + $::step / 2}]} {$y < $lly + $::tile_h} {set y [expr {$y + $::step}]} {
      set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
      if {[llength $best] && $distance >= [lindex $best 2]} continue
      if {[blocked $x $y $::margin]} continue
      set clear 1
      foreach site $taken {
        if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) < $::env(SPARE_CLUSTER_SIZE)} { set clear 0 }
      }
      if {$clear} { set best [list $x $y $distance] }
    }
  }
  return $best
}

set sites {}
set dense_count 0
for {set row 0} {$row < $::rows} {incr row} {
  for {set column 0} {$column < $::columns} {incr column} {
    set middle_x [expr {$::core_llx + ($column + 0.5) * $::tile_w}]
    set middle_y [expr {$::core_lly + ($row + 0.5) * $::tile_h}]
    set site [site_near $middle_x $middle_y $column $row {}]
    if {![llength $site]} continue
    lappend sites [concat [lrange $site 0 1] SPARE_CELLS]
    if {$free_area($column,$row) <= 0} continue
    set density [expr {$cells($column,$row) / $free_area($column,$row)}]
    if {$density < $::env(SPARE_DENSE_RATIO) * $mean_density} continue
    set second [site_near $middle_x [expr {$middle_y + $::tile_h / 4}] $column $row [list $site]]
    if {![llength $second]} continue
    lappend sites [concat [lrange $second 0 1] SPARE_DENSE_CELLS]
    incr dense_count
    puts [format "Spare tile %d,%d: %.0f cells per mm2, second cluster at %.1f %.1f um" $column $row \
      [expr {$density * 1e6}] {*}[lrange $second 0 1]]
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Gate inputs are tied low, SPARE_TIE_FANOUT pins to a tie cell. The flop is
# clocked from clk without a gate and joins the chains like every register,
# so that a later change uses it with no new clock or scan wiring. Its reset
# is tied inactive and its data low.
set tie_low  [[ord::get_db] findMaster $::env(SPARE_TIE_LOW)]
set tie_high [[ord::get_db] findMaster $::env(SPARE_TIE_HIGH)]
set clock_net       [[$block findBTerm $::env(CLOCK_PIN)] getNet]
# The scan enable reaches the flops from the port's input buffer
set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set port_loads [lmap iterm [$scan_enable_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} { set scan_enable_net [$iterm getNet] }
  }
}
set ::spare_count 0

proc place_spare {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  incr ::spare_count
}

set cluster 0
foreach site $sites {
  lassign $site x y mix
  set slot 0
  set low_pins {}
  set high_pins {}
  set held {}
  foreach entry $::env($mix) {
    lassign [split $entry :] kind master_name count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 951 "spare master $master_name not found" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_${index}"]
      place_spare $inst [expr {$x - $::margin + ($slot % 6) * $::margin / 3.0}] [expr {$y - $::margin + ($slot / 6) * $::margin / 2.0}]
      incr slot
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable_net
        lappend low_pins [$inst findITerm D]
        lappend high_pins [$inst findITerm RESET_B]
        continue
      }
      lappend held $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend low_pins $iterm }
      }
    }
  }

  foreach pins [list $low_pins $high_pins] master [list $tie_low $tie_high] kind {tielo tiehi} {
    set port [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]
    for {set first 0; set index 0} {$first < [llength $pins]} {incr first $::env(SPARE_TIE_FANOUT); incr index} {
      set tie [odb::dbInst_create $block $master "spare_${cluster}_${kind}_${index}"]
      place_spare $tie [expr {$x - $::margin + ($slot % 6) * $::margin / 3.0}] [expr {$y - $::margin + ($slot / 6) * $::margin / 2.0}]
      incr slot
      set net [odb::dbNet_create $block "spare_${cluster}_${kind}_${index}_net"]
      [$tie findITerm $port] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] { $iterm connect $net }
      lappend held $tie $net
    }
  }
  foreach object $held { $object setDoNotTouch 1 }
  incr cluster
}
global_connect

puts [format "Spare clusters: %d on a %.0f x %.0f um grid of %d x %d tiles, %d of them in dense tiles, %d cells, %.0f cells per mm2 on average" \
  $cluster $::tile_w $::tile_h $::columns $::rows $dense_count $::spare_count [expr {$mean_density * 1e6}]]
