# ============================================================================
# lane_regions.tcl : FMA lanes held at their banks' pin edge
# ============================================================================
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set core    [$::block getCoreArea]
set row     [lindex [$::block getRows] 0]
set ::core_lly   [$core yMin]
set ::row_height [[$row getSite] getHeight]
set ::site_width [[$row getSite] getWidth]

proc snap_row {y} {
  expr {$::core_lly + ($y - $::core_lly) / $::row_height * $::row_height}
}
proc snap_site {x} {
  expr {$x / $::site_width * $::site_width}
}
proc plain_name {inst} { regsub {\$_.*$} [string map {\\ ""} [$inst getName]] "" }
proc glob_of {pattern} { string map {[ \\[ ] \\]} $pattern }
proc is_tie {inst} { string match sg13g2_tie* [[$inst getMaster] getName] }

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

# Gates whose inputs all come from the lane's registers, from other such
# gates or from tie cells belong to the lane
proc lane_logic {seeds} {
  foreach inst $seeds { set member($inst) 1 }
  set added $seeds
  while {[llength $added]} {
    set candidates {}
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {[$load isInputSignal] && ![info exists member($other)] && ![[$other getMaster] isBlock]} {
            lappend candidates $other
          }
        }
      }
    }
    set added {}
    foreach inst [lsort -unique $candidates] {
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set source ""
        if {$net ne "NULL"} {
          foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set source [$pin getInst] }
          }
        }
        if {$source eq "" || !([info exists member($source)] || [is_tie $source])} {
          set inside 0
          break
        }
      }
      if {$inside} {
        set member($inst) 1
        lappend added $inst
      }
    }
  }
  array names member
}

proc add_region {name type boxes insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$urx > $llx && $ury > $lly} { odb::dbBox_create $region $llx $lly $urx $ury }
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane gets four regions under the pin edge of its two banks. The
# write-back registers sit around the ECO reserve, where the two edges meet.
# The cells on each bank's pins fill a strip under that bank, beside the
# write-back registers. The rest of the lane lies below, deep enough for its
# cells at LANE_DENSITY.
lassign $::env(WRITE_BACK_BOX) box_width box_depth
set box_width [expr {round($box_width * $::dbu)}]
set box_depth [expr {round($box_depth * $::dbu)}]

set ::lane_spans {}
set ::lane_bottoms {}
foreach prefix $::env(LANES) {
  # Banks and named cells
  set banks {}
  set named {}
  foreach inst [$::block getInsts] {
    set name [plain_name $inst]
    if {[string first $prefix $name] != 0} continue
    if {[[$inst getMaster] isBlock]} {
      lappend banks $inst
    } elseif {![is_tie $inst]} {
      lappend named $inst
    }
  }
  if {[llength $banks] != 2} {
    utl::error FLW 951 "lane $prefix owns [llength $banks] SRAMs, 2 expected"
  }
  lassign [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $banks] west east

  # Write-back registers and the rest of the lane
  foreach inst [lane_logic $named] {
    set role($inst) lane
    foreach pattern $::env(ECO_LEAF_REGISTERS) {
      if {[string match [glob_of $pattern] [plain_name $inst]]} { set role($inst) write_back }
    }
  }

  # Cells that take a bank's read data or drive its other pins
  set clock_pin [[$west getMaster] findMTerm $::env(SRAM_CLOCK_PIN)]
  foreach bank [list $west $east] side {west east} {
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm getMTerm] eq $clock_pin} continue
      foreach pin [$net getITerms] {
        set other [$pin getInst]
        if {$other eq $bank || [is_tie $other] || [[$other getMaster] isBlock]} continue
        if {[$iterm isOutputSignal] != [$pin isInputSignal]} continue
        if {[info exists role($other)] && $role($other) eq "write_back"} continue
        set role($other) $side
      }
    }
  }

  set lane {}
  set registers {}
  set pins(west) {}
  set pins(east) {}
  foreach {inst kind} [array get role] {
    switch $kind {
      lane       { lappend lane $inst }
      write_back { lappend registers $inst }
      default    { lappend pins($kind) $inst }
    }
  }
  array unset role

  # Region edges
  set left  [[$west getBBox] xMin]
  set right [[$east getBBox] xMax]
  set edge  [[$west getBBox] yMin]
  set top   0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] <= $edge} { set top [expr {max($top, [$box yMax])}] }
  }

  set area   [area_of $lane]
  lappend ::lane_spans [list $left $right]
  set depth  [expr {$area / ((double($right - $left) / $::dbu) * $::env(LANE_DENSITY)) * $::dbu}]
  set bottom [snap_row [expr {round($top - $depth)}]]
  lappend ::lane_bottoms $bottom

  set middle      [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  set box_left    [snap_site [expr {$middle - $box_width / 2}]]
  set box_right   [snap_site [expr {$middle + $box_width / 2}]]
  set box_floor   [snap_row [expr {$top - $box_depth}]]
  set strip_floor [snap_row [expr {$top - round($::env(PIN_EDGE_DEPTH) * $::dbu)}]]

  # Regions
  set label [string trimright $prefix .]
  add_region "${label}.lane" INCLUSIVE [list \
    [list $left $bottom $box_left $strip_floor] \
    [list $box_right $bottom $right $strip_floor] \
    [list $box_left $bottom $box_right $box_floor]] $lane
  add_region "${label}.pin_edge_west" INCLUSIVE [list \
    [list $left $strip_floor [expr {min($box_left, [[$west getBBox] xMax])}] $top]] $pins(west)
  add_region "${label}.pin_edge_east" INCLUSIVE [list \
    [list [expr {max($box_right, [[$east getBBox] xMin])}] $strip_floor $right $top]] $pins(east)
  add_region "${label}.write_back" INCLUSIVE [list [list $box_left $box_floor $box_right $top]] $registers

  puts [format "Lane %s: %d cells, %.0f um2, region %.1f to %.1f um by %.1f to %.1f um" \
    $label [llength $lane] $area [expr {double($left) / $::dbu}] [expr {double($right) / $::dbu}] \
    [expr {double($bottom) / $::dbu}] [expr {double($top) / $::dbu}]]
  puts [format "Lane %s: %d and %d cells at the pin edges, down to %.1f um" $label \
    [llength $pins(west)] [llength $pins(east)] [expr {double($strip_floor) / $::dbu}]]
  puts [format "Lane %s: %d write-back registers, region %.1f to %.1f um by %.1f to %.1f um" \
    $label [llength $registers] [expr {double($box_left) / $::dbu}] [expr {double($box_right) / $::dbu}] \
    [expr {double($box_floor) / $::dbu}] [expr {double($top) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Shared logic
# ----------------------------------------------------------------------------
# The covariance controller and the register files feed both lanes. With
# SHARED_UNITS set, their registers and every gate fed only by them (the
# files' read multiplexers among them) are held in one region under the
# meeting point of the two lanes, directly below the lower lane floor.
if {[info exists ::env(SHARED_UNITS)] && [llength $::env(SHARED_UNITS)]} {
  set seeds {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_tie $inst]} continue
    set name [plain_name $inst]
    foreach prefix $::env(SHARED_UNITS) {
      if {[string first $prefix $name] == 0} { lappend seeds $inst; break }
    }
  }
  set shared {}
  foreach inst [lane_logic $seeds] {
    if {[$inst getGroup] eq "NULL"} { lappend shared $inst }
  }

  lassign [lsort -integer -index 0 $::lane_spans] first second
  set middle [expr {([lindex $first 1] + [lindex $second 0]) / 2}]
  set top    [tcl::mathfunc::min {*}$::lane_bottoms]
  set width  [expr {round($::env(SHARED_WIDTH) * $::dbu)}]
  set area   [area_of $shared]
  set depth  [expr {$area / ($::env(SHARED_WIDTH) * $::env(SHARED_DENSITY)) * $::dbu}]
  set left   [snap_site [expr {$middle - $width / 2}]]
  set right  [snap_site [expr {$middle + $width / 2}]]
  set bottom [snap_row [expr {round($top - $depth)}]]
  add_region shared INCLUSIVE [list [list $left $bottom $right $top]] $shared
  puts [format "Shared logic: %d cells, %.0f um2, region %.1f to %.1f um by %.1f to %.1f um" \
    [llength $shared] $area [expr {double($left) / $::dbu}] [expr {double($right) / $::dbu}] \
    [expr {double($bottom) / $::dbu}] [expr {double($top) / $::dbu}]]
}
