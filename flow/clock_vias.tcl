# ============================================================================
# clock_vias.tcl : second cuts on the vias of the routed clock nets
# ============================================================================
# The router places single-cut vias only, also on nets whose rule lists
# two-cut vias. After detailed routing, every single-cut via of a clock net
# is replaced by a two-cut via of the technology, the second cut on one of
# four sides and with either of the technology's two enclosure styles. A
# replacement is kept where the router's own rule check finds nothing new
# around it; each via tries the next style while any is left. The vias that
# keep a single cut are counted by layer and by what they join.
set ::cv_block [ord::get_db_block]
# Signal nets that take second cuts too, set by the caller
if {![info exists ::cv_signal_nets]} { set ::cv_signal_nets {} }
set ::cv_tech  [ord::get_db_tech]
set ::cv_dbu   [$::cv_block getDbUnitsPerMicron]

proc cv_cut_count {via} {
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} { incr cuts }
  }
  return $cuts
}
proc cv_cut_layer {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} { return [[$box getTechLayer] getName] }
  }
  return ""
}

# Two-cut vias of each cut layer, in the order in which they are tried
set ::cv_styles [dict create]
foreach via [$::cv_tech getVias] {
  if {[cv_cut_count $via] != 2} continue
  dict lappend ::cv_styles [cv_cut_layer $via] $via
}
foreach cut [dict keys $::cv_styles] {
  dict set ::cv_styles $cut [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [dict get $::cv_styles $cut]]
}

# ----------------------------------------------------------------------------
# Wires as lists of operations
# ----------------------------------------------------------------------------
# A wire is read into a list and written back operation by operation, so
# that its junction numbers stay as they were; only the vias change.
proc cv_read {wire} {
  set ops {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  while {1} {
    set op [$dec next]
    switch $op {
      0 { lappend ops [list path [$dec getLayer] [$dec getWireType] NULL] }
      1 { lappend ops [list junction [$dec getJunctionValue] [$dec getLayer] [$dec getWireType] NULL] }
      2 { lappend ops [list short [$dec getJunctionValue] [$dec getLayer] [$dec getWireType] NULL] }
      3 { lappend ops [list vwire [$dec getJunctionValue] [$dec getLayer] [$dec getWireType] NULL] }
      4 { lappend ops [list point {*}[$dec getPoint] [$dec getJunctionId]] }
      5 { lappend ops [list point_ext {*}[$dec getPoint_ext] [$dec getJunctionId]] }
      6 { lappend ops [list via [$dec getVia] [$dec getJunctionId]] }
      7 { lappend ops [list tech_via [$dec getTechVia] [$dec getJunctionId]] }
      8 { lappend ops [list rect {*}[$dec getRect]] }
      9 { lappend ops [list iterm [$dec getITerm]] }
      10 { lappend ops [list bterm [$dec getBTerm]] }
      11 {
        # A rule belongs to the path that it follows
        set last [lindex $ops end]
        if {[lindex $last 0] ni {path junction short vwire}} { error "clock_vias: a rule follows [lindex $last 0]" }
        lset ops end end [$dec getRule]
      }
      12 { break }
      default { error "clock_vias: unknown wire operation $op" }
    }
  }
  return $ops
}

proc cv_write {wire ops} {
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set ids [dict create]
  foreach op $ops {
    set args [lrange $op 1 end]
    switch [lindex $op 0] {
      path     { lassign $args layer type rule
                 if {$rule eq "NULL"} { $enc newPath $layer $type } else { $enc newPath $layer $type $rule } }
      junction { lassign $args id layer type rule
                 set id [dict get $ids $id]
                 if {$rule eq "NULL"} { $enc newPath $id $type } else { $enc newPath $id $type $rule } }
      short    { lassign $args id layer type rule
                 set id [dict get $ids $id]
                 if {$rule eq "NULL"} { $enc newPathShort $id $layer $type } else { $enc newPathShort $id $layer $type $rule } }
      vwire    { lassign $args id layer type rule
                 set id [dict get $ids $id]
                 if {$rule eq "NULL"} { $enc newPathVirtualWire $id $layer $type } else { $enc newPathVirtualWire $id $layer $type $rule } }
      point     { lassign $args x y old
                  set new [$enc addPoint $x $y]
                  if {$old ne ""} { dict set ids $old $new } }
      point_ext { lassign $args x y ext old
                  set new [$enc addPoint $x $y $ext]
                  if {$old ne ""} { dict set ids $old $new } }
      via       { lassign $args via old
                  set new [$enc addVia $via]
                  if {$old ne ""} { dict set ids $old $new } }
      tech_via  { lassign $args via old
                  set new [$enc addTechVia $via]
                  if {$old ne ""} { dict set ids $old $new } }
      rect      { $enc addRect {*}$args }
      iterm     { $enc addITerm {*}$args }
      bterm     { $enc addBTerm {*}$args }
    }
  }
  $enc end
}

proc cv_raw {wire} {
  set raw {}
  for {set k 0} {$k < [$wire count]} {incr k} { lappend raw [$wire getOpcode $k] [$wire getData $k] }
  return $raw
}

# ----------------------------------------------------------------------------
# Single-cut vias of the clock nets and their styles
# ----------------------------------------------------------------------------
# Each entry: net, index of the via in the net's operations, its location,
# the styles left to try. The style whose second cut lies along the wire
# below comes first, then along the wire above, then the rest.
proc cv_direction {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$x1 > $x0} { return L }
  if {$x1 < $x0} { return R }
  if {$y1 > $y0} { return B }
  if {$y1 < $y0} { return T }
  return ""
}
proc cv_order {styles first second} {
  set ordered {}
  foreach side [list $first $second] {
    if {$side eq ""} continue
    foreach via $styles {
      if {[string index [$via getName] end] eq $side && $via ni $ordered} { lappend ordered $via }
    }
  }
  foreach via $styles { if {$via ni $ordered} { lappend ordered $via } }
  return $ordered
}

proc cv_collect {} {
  set ::cv_nets [dict create]
  set entries {}
  foreach net [concat [lmap net [$::cv_block getNets] { if {[$net getSigType] eq "CLOCK"} { set net } else continue }] $::cv_signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ops [cv_read $wire]
    dict set ::cv_nets [$net getName] [list $net $ops]
    set previous ""
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
      set op [lindex $ops $index]
      switch [lindex $op 0] {
        path - junction - short - vwire { set previous "" }
        point - point_ext { set previous [lrange $op 1 2] }
        tech_via {
          set via [lindex $op 1]
          if {[cv_cut_count $via] != 1 || $previous eq ""} continue
          set cut [cv_cut_layer $via]
          if {![dict exists $::cv_styles $cut]} continue
          # The wire below ends here from the point before the previous
          # one, and the wire above leaves towards the next point
          set before ""
          for {set back [expr {$index - 2}]} {$back >= 0} {incr back -1} {
            set kind [lindex $ops $back 0]
            if {$kind in {point point_ext}} { set before [lrange [lindex $ops $back] 1 2]; break }
            if {$kind ni {rect iterm bterm}} break
          }
          set after ""
          for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
            set kind [lindex $ops $next 0]
            if {$kind in {point point_ext}} { set after [lrange [lindex $ops $next] 1 2]; break }
            if {$kind ni {rect iterm bterm}} break
          }
          set below [expr {$before eq "" ? "" : [cv_direction $previous $before]}]
          set above [expr {$after eq "" ? "" : [cv_direction $previous $after]}]
          lappend entries [list [$net getName] $index $previous $via [cv_order [dict get $::cv_styles $cut] $below $above]]
        }
      }
    }
  }
  return $entries
}

# ----------------------------------------------------------------------------
# Rule check and the vias that it finds fault with
# ----------------------------------------------------------------------------
proc cv_check {report} {
  file delete -force $report
  drt::check_drc -output_file $report
  set markers [$::cv_block findMarkerCategory DRC]
  if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
  set boxes {}
  if {![file exists $report]} { return $boxes }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox\s*=\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $stream
  return $boxes
}

# Box of a via placed at a point, in um
proc cv_via_box {via point} {
  lassign $point x y
  set box [$via getBBox]
  list [expr {($x + [$box xMin]) / double($::cv_dbu)}] [expr {($y + [$box yMin]) / double($::cv_dbu)}] \
       [expr {($x + [$box xMax]) / double($::cv_dbu)}] [expr {($y + [$box yMax]) / double($::cv_dbu)}]
}
proc cv_touches {a b margin} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 + $margin && $bx0 <= $ax1 + $margin && $ay0 <= $by1 + $margin && $by0 <= $ay1 + $margin}
}

proc cv_apply {names} {
  foreach name [lsort -unique $names] {
    lassign [dict get $::cv_nets $name] net ops
    cv_write [$net getWire] $ops
  }
}
proc cv_set_via {name index via} {
  set entry [dict get $::cv_nets $name]
  set ops [lindex $entry 1]
  lset ops $index 1 $via
  dict set ::cv_nets $name [list [lindex $entry 0] $ops]
}

# Markers by 5 um bucket
proc cv_bucket_markers {markers} {
  set buckets [dict create]
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1
    for {set bx [expr {int(floor($x0 / 5.0))}]} {$bx <= int(floor($x1 / 5.0))} {incr bx} {
      for {set by [expr {int(floor($y0 / 5.0))}]} {$by <= int(floor($y1 / 5.0))} {incr by} {
        dict lappend buckets $bx,$by $marker
      }
    }
  }
  return $buckets
}
proc cv_marked {buckets box margin} {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {int(floor(($x0 - $margin) / 5.0))}]} {$bx <= int(floor(($x1 + $margin) / 5.0))} {incr bx} {
    for {set by [expr {int(floor(($y0 - $margin) / 5.0))}]} {$by <= int(floor(($y1 + $margin) / 5.0))} {incr by} {
      if {![dict exists $buckets $bx,$by]} continue
      foreach marker [dict get $buckets $bx,$by] {
        if {[cv_touches $box $marker $margin]} { return 1 }
      }
    }
  }
  return 0
}

# One cut layer at a time, so that the vias of one pin's stack do not stand
# in each other's way. In each round every via still single tries its next
# style; those that the check finds fault with go back to one cut, and the
# check runs again until it finds no more markers than before.
proc cv_rounds {entries before report margin} {
  set doubled 0
  set pending $entries
  set single {}
  while {[llength $pending]} {
    set trying {}
    foreach entry $pending {
      lassign $entry name index point original styles
      set style [lindex $styles 0]
      cv_set_via $name $index $style
      lappend trying [list $name $index $point $original [lrange $styles 1 end] $style]
    }
    cv_apply [lmap entry $trying { lindex $entry 0 }]
    set kept $trying
    set failed {}
    while {1} {
      set markers [cv_check $report]
      if {[llength $markers] <= $before} break
      set buckets [cv_bucket_markers $markers]
      set faulty {}
      set good {}
      foreach entry $kept {
        if {[cv_marked $buckets [cv_via_box [lindex $entry 5] [lindex $entry 2]] $margin]} {
          lappend faulty $entry
        } else {
          lappend good $entry
        }
      }
      # A marker that no new cut touches takes back the cuts within 1 um of
      # it, or else every cut of the round
      if {![llength $faulty]} {
        set good {}
        foreach entry $kept {
          if {[cv_marked $buckets [cv_via_box [lindex $entry 5] [lindex $entry 2]] 1.0]} {
            lappend faulty $entry
          } else {
            lappend good $entry
          }
        }
        puts "Clock vias: [llength $markers] rule markers, $before before, none at a new cut;\
          taking back [expr {[llength $faulty] ? [llength $faulty] : [llength $kept]}] cuts"
      }
      if {![llength $faulty]} {
        set faulty $kept
        set good {}
      }
      if {![llength $faulty]} {
        error "clock vias: [llength $markers] rule markers, $before before, and no new cut left"
      }
      foreach entry $faulty {
        lassign $entry name index point original styles style
        cv_set_via $name $index $original
      }
      cv_apply [lmap entry $faulty { lindex $entry 0 }]
      lappend failed {*}$faulty
      set kept $good
    }
    incr doubled [llength $kept]
    set pending {}
    foreach entry $failed {
      if {[llength [lindex $entry 4]]} {
        lappend pending [lrange $entry 0 4]
      } else {
        lappend single [lrange $entry 0 3]
      }
    }
  }
  list $doubled $single
}

proc double_clock_vias {report {margin 0.05}} {
  set before [llength [cv_check $report]]
  set entries [cv_collect]
  set ::cv_single {}
  foreach cut [lsort [dict keys $::cv_styles]] {
    set layer_entries [lmap entry $entries { if {[cv_cut_layer [lindex $entry 3]] eq $cut} { set entry } else continue }]
    if {![llength $layer_entries]} continue
    lassign [cv_rounds $layer_entries $before $report $margin] doubled single
    lappend ::cv_single {*}$single
    puts [format "Clock vias: %-5s %6d single-cut vias, %6d took a second cut, %6d keep one" $cut \
      [llength $layer_entries] $doubled [llength $single]]
  }
  set after [llength [cv_check $report]]
  puts "Clock vias: rule markers $before before, $after after"
  return $after
}

# ----------------------------------------------------------------------------
# Vias that keep one cut
# ----------------------------------------------------------------------------
# Each is written with the pin that it lands on, if any, so that the current
# density check and the run record can name it.
proc write_clock_via_report {path} {
  set stream [open $path w]
  puts $stream "net\tcut\tx_um\ty_um\tpin\tdirection"
  foreach entry $::cv_single {
    lassign $entry name index point via
    lassign $point x y
    set net [$::cv_block findNet $name]
    set pin "-"
    set direction "-"
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set direction [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
        break
      }
    }
    puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [cv_cut_layer $via] \
      [expr {$x / double($::cv_dbu)}] [expr {$y / double($::cv_dbu)}] $pin $direction]
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Driver vias moved to room for two cuts
# ----------------------------------------------------------------------------
# The router enters a driver's output pin where it likes, often on a narrow
# finger with no room for a second cut. Such an entry is moved onto a part
# of the same pin that holds a two-cut via whole, joined to the old spot by
# a short Metal2 wire, nearest first.
proc cv_clamp {value low high} { expr {$value < $low ? $low : ($value > $high ? $high : $value)} }

proc cv_driver_spots {iterm point via_layer} {
  lassign $point px py
  set spots {}
  foreach style [dict get $::cv_styles $via_layer] {
    set lower [[$style getBottomLayer] getName]
    set box {}
    foreach shape [$style getBoxes] {
      if {[[$shape getTechLayer] getName] eq $lower} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    lassign $box bx0 by0 bx1 by1
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] ne $lower} continue
      set xlow [expr {[$rect xMin] - $bx0}]
      set xhigh [expr {[$rect xMax] - $bx1}]
      set ylow [expr {[$rect yMin] - $by0}]
      set yhigh [expr {[$rect yMax] - $by1}]
      if {$xlow > $xhigh || $ylow > $yhigh} continue
      # Spots on a 5 nm grid
      set x [expr {int(ceil([cv_clamp $px $xlow $xhigh] / 5.0)) * 5}]
      set y [expr {int(ceil([cv_clamp $py $ylow $yhigh] / 5.0)) * 5}]
      if {$x > $xhigh || $y > $yhigh} continue
      lappend spots [list [expr {abs($x - $px) + abs($y - $py)}] $x $y $style]
    }
  }
  lmap spot [lsort -integer -index 0 [lsort -unique $spots]] { lrange $spot 1 3 }
}

# The pin entry as the router writes it: a path of its own on the pin's
# layer, one point, one via, and nothing after on that path
proc cv_entry {ops index} {
  if {$index < 2} { return 0 }
  if {[lindex $ops [expr {$index - 2}] 0] ne "path" || [lindex $ops [expr {$index - 1}] 0] ne "point"} { return 0 }
  set next [lindex $ops [expr {$index + 1}] 0]
  expr {$next eq "" || $next in {path junction short vwire}}
}

# The joining wire takes the net's rule on the via's upper layer, since it
# carries the whole current of the net. Where that does not fit, a wire of
# the layer's own width is tried after all spots.
proc cv_moved_entry {net ops index spot} {
  lassign $spot x y style wide
  set point [lindex $ops [expr {$index - 1}]]
  lassign $point kind px py
  set type [lindex $ops [expr {$index - 2}] 2]
  set new [list [list point $x $y ""] [list tech_via $style ""]]
  if {$x != $px || $y != $py} {
    set rule "NULL"
    set ndr [$net getNonDefaultRule]
    if {$wide && $ndr ne "NULL"} { set rule [$ndr getLayerRule [$style getTopLayer]] }
    lappend new [list path [$style getTopLayer] $type $rule] [list point $x $y ""]
    if {$x != $px && $y != $py} { lappend new [list point $x $py ""] }
    lappend new [list point $px $py ""]
  }
  lreplace $ops [expr {$index - 1}] $index {*}$new
}

proc relocate_driver_vias {report {margin 0.05}} {
  set ::cv_narrow {}
  set before [llength [cv_check $report]]
  set pending {}
  set kept_single {}
  foreach entry $::cv_single {
    lassign $entry name index point via
    set net [$::cv_block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set driver $iterm }
    }
    set ops [lindex [dict get $::cv_nets $name] 1]
    if {$driver eq "" || ![cv_entry $ops $index]} { lappend kept_single $entry; continue }
    set spots [lrange [cv_driver_spots $driver $point [cv_cut_layer $via]] 0 7]
    set spots [concat [lmap spot $spots { linsert $spot end 1 }] [lmap spot $spots { linsert $spot end 0 }]]
    if {![llength $spots]} { lappend kept_single $entry; continue }
    lappend pending [list $name $index $point $via $spots $ops]
  }
  set moved 0
  set tried [llength $pending]
  while {[llength $pending]} {
    set trying {}
    foreach entry $pending {
      lassign $entry name index point via spots ops
      set spot [lindex $spots 0]
      set net [$::cv_block findNet $name]
      dict set ::cv_nets $name [list $net [cv_moved_entry $net $ops $index $spot]]
      lappend trying [list $name $index $point $via [lrange $spots 1 end] $ops $spot]
    }
    cv_apply [lmap entry $trying { lindex $entry 0 }]
    set kept $trying
    set failed {}
    while {1} {
      set markers [cv_check $report]
      if {[llength $markers] <= $before} break
      set buckets [cv_bucket_markers $markers]
      set faulty {}
      set good {}
      foreach entry $kept {
        lassign $entry name index point via spots ops spot
        lassign $spot x y style
        set box [cv_via_box $style [list $x $y]]
        lassign $point px py
        set reach [list [expr {min($x, $px) / double($::cv_dbu)}] [expr {min($y, $py) / double($::cv_dbu)}] \
                        [expr {max($x, $px) / double($::cv_dbu)}] [expr {max($y, $py) / double($::cv_dbu)}]]
        if {[cv_marked $buckets $box $margin] || [cv_marked $buckets $reach [expr {$margin + 0.2}]]} {
          lappend faulty $entry
        } else {
          lappend good $entry
        }
      }
      if {![llength $faulty]} {
        error "clock vias: [llength $markers] rule markers, $before before, none at a moved driver via"
      }
      foreach entry $faulty {
        lassign $entry name index point via spots ops spot
        dict set ::cv_nets $name [list [$::cv_block findNet $name] $ops]
      }
      cv_apply [lmap entry $faulty { lindex $entry 0 }]
      lappend failed {*}$faulty
      set kept $good
    }
    incr moved [llength $kept]
    foreach entry $kept {
      if {![lindex $entry 6 3]} { lappend ::cv_narrow [lindex $entry 0] }
    }
    set pending {}
    foreach entry $failed {
      if {[llength [lindex $entry 4]]} {
        lappend pending [lrange $entry 0 5]
      } else {
        lappend kept_single [lrange $entry 0 3]
      }
    }
  }
  set ::cv_single $kept_single
  puts "Clock vias: $moved of $tried single-cut driver vias moved to two cuts on their pins"
  llength [cv_check $report]
}

# ----------------------------------------------------------------------------
# Clock wires held during later routing
# ----------------------------------------------------------------------------
# A later detailed route would take the second cuts for breaches of the
# rule's doubled spacing and write the wires there at the layer's own width.
# Clock nets that keep their wires are therefore held while other nets are
# routed; the nets given are routed as usual.
proc hold_clock_nets {free} {
  set free_names [lmap net $free { $net getName }]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [$net isDoNotTouch]} continue
    if {[$net getName] in $free_names} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}
proc release_clock_nets {held} {
  foreach net $held { $net setDoNotTouch 0 }
}

# ----------------------------------------------------------------------------
# Path order
# ----------------------------------------------------------------------------
# Some layout readers join a new path to a net only at its first point, so a
# plain wire whose last point alone meets the net read as an open in
# extraction. Such a wire is written the other way round.
proc cv_layer_after {layer via} {
  set bottom [$via getBottomLayer]
  set top [$via getTopLayer]
  expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}
}
proc orient_paths {} {
  set turned 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ops [cv_read $wire]
    set seen [dict create]
    set changed 0
    set count [llength $ops]
    set index 0
    while {$index < $count} {
      set op [lindex $ops $index]
      set kind [lindex $op 0]
      if {$kind ni {path junction short vwire}} { incr index; continue }
      set layer [lindex $op [expr {$kind eq "path" ? 1 : 2}]]
      set end $index
      set plain 1
      for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
        set inner [lindex $ops $next 0]
        if {$inner in {path junction short vwire}} break
        if {$inner ne "point"} { set plain 0 }
        set end $next
      }
      set first [lindex $ops [expr {$index + 1}]]
      set last [lindex $ops $end]
      if {$kind eq "path" && $plain && $end > $index + 1 && [lindex $first 0] eq "point" && [dict size $seen]} {
        set start_key "[$layer getName],[lindex $first 1],[lindex $first 2]"
        set end_key "[$layer getName],[lindex $last 1],[lindex $last 2]"
        if {![dict exists $seen $start_key] && [dict exists $seen $end_key]} {
          set points [lreverse [lrange $ops [expr {$index + 1}] $end]]
          set ops [lreplace $ops [expr {$index + 1}] $end {*}$points]
          set changed 1
          incr turned
        }
      }
      set current $layer
      set at ""
      for {set next [expr {$index + 1}]} {$next <= $end} {incr next} {
        set inner [lindex $ops $next]
        switch [lindex $inner 0] {
          point - point_ext { dict set seen "[$current getName],[lindex $inner 1],[lindex $inner 2]" 1 ; set at [lrange $inner 1 2] }
          tech_via {
            set current [cv_layer_after $current [lindex $inner 1]]
            if {$at ne ""} { dict set seen "[$current getName],[lindex $at 0],[lindex $at 1]" 1 }
          }
        }
      }
      set index [expr {$end + 1}]
    }
    if {$changed} {
      cv_write $wire $ops
      incr nets
    }
  }
  puts "Path order: $turned wires of $nets nets written the other way round"
}

# ----------------------------------------------------------------------------
# Driver wires at the rule's width
# ----------------------------------------------------------------------------
# The router writes a ruled net's wire at the layer's own width where it
# could not keep the rule's spacing, often right at the driver, where the
# whole current flows. Each such wire within a micron of the driver is
# given the rule's width again where the rule check finds nothing new.
proc cv_driver_box {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return "" }
  set box [[$driver getInst] getBBox]
  set reach $::cv_dbu
  list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}
proc cv_tapered_paths {net ops} {
  set box [cv_driver_box $net]
  if {$box eq "" || [$net getNonDefaultRule] eq "NULL"} { return {} }
  lassign $box x0 y0 x1 y1
  set found {}
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    if {[lindex $op 0] ne "path" || [lindex $op 3] ne "NULL" || [[lindex $op 1] getRoutingLevel] < 2} continue
    set points {}
    for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
      set kind [lindex $ops $next 0]
      if {$kind ne "point"} break
      lappend points [lrange [lindex $ops $next] 1 2]
    }
    if {[llength $points] < 2 || $next < $count && [lindex $ops $next 0] ni {path junction short vwire}} continue
    foreach point $points {
      lassign $point x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set first [lindex $points 0]
        set last [lindex $points end]
        lappend found [list $index [list [tcl::mathfunc::min [lindex $first 0] [lindex $last 0]] \
                                         [tcl::mathfunc::min [lindex $first 1] [lindex $last 1]] \
                                         [tcl::mathfunc::max [lindex $first 0] [lindex $last 0]] \
                                         [tcl::mathfunc::max [lindex $first 1] [lindex $last 1]]]]
        break
      }
    }
  }
  return $found
}

proc widen_driver_tapers {report {margin 0.05}} {
  set before [llength [cv_check $report]]
  set kept [dict create]
  set trying {}
  dict for {name entry} $::cv_nets {
    lassign $entry net ops
    foreach found [cv_tapered_paths $net $ops] {
      lassign $found index span
      set layer [lindex $ops $index 1]
      lset ops $index 3 [[$net getNonDefaultRule] getLayerRule $layer]
      lappend trying [list $name $index $span]
    }
    dict set ::cv_nets $name [list $net $ops]
  }
  cv_apply [lsort -unique [lmap entry $trying { lindex $entry 0 }]]
  set widened [llength $trying]
  while {1} {
    set markers [cv_check $report]
    if {[llength $markers] <= $before} break
    set buckets [cv_bucket_markers $markers]
    set faulty {}
    set good {}
    foreach entry $trying {
      lassign $entry name index span
      set box [lmap value $span { expr {$value / double($::cv_dbu)} }]
      if {[cv_marked $buckets $box [expr {$margin + 0.2}]]} { lappend faulty $entry } else { lappend good $entry }
    }
    if {![llength $faulty]} {
      error "clock vias: [llength $markers] rule markers, $before before, none at a widened wire"
    }
    foreach entry $faulty {
      lassign $entry name index span
      lassign [dict get $::cv_nets $name] net ops
      lset ops $index 3 NULL
      dict set ::cv_nets $name [list $net $ops]
    }
    cv_apply [lsort -unique [lmap entry $faulty { lindex $entry 0 }]]
    set trying $good
  }
  puts "Clock vias: [llength $trying] of $widened wires at a driver given the rule's width again"
  llength [cv_check $report]
}
