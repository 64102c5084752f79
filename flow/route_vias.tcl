# ============================================================================
# route_vias.tcl : second cuts on clock vias after detailed routing
# ============================================================================
source $::env(CLOCK_CURRENT_TCL)

# Currents are taken from the extracted wires, read back into the timer
proc extract_for_currents {} {
  set spef $::env(RESULTS_DIR)/5_route_currents.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Signal nets that could pass the single-cut limit at a toggle in every
# cycle take second cuts as well
extract_for_currents
set ::cv_signal_nets [fast_signal_nets [expr {$::env(CLOCK_SINGLE_CUT_MAX) / $::env(CLOCK_FILL_MARGIN)}]]
puts "Clock vias: [llength $::cv_signal_nets] signal nets take second cuts too"
source $::env(CLOCK_VIAS_TCL)
set report $::env(REPORTS_DIR)/5_route_clock_vias.rpt

proc clock_vias {report} {
  double_clock_vias $report
  relocate_driver_vias $report
  set markers [widen_driver_tapers $report]
  if {$markers} {
    error "clock vias: $markers rule markers after the second cuts"
  }
}
clock_vias $report

# ----------------------------------------------------------------------------
# Nets that keep a weak element
# ----------------------------------------------------------------------------
# A clock net whose driver keeps a single-cut via, or a wire of the layer's
# own width within a micron, carries its whole current through it. Such a
# net whose extracted RMS current, with a margin for fill, comes near that
# element's limit gets a second driver, and the nets are routed again with
# every other clock net held, in up to two rounds. A revision whose clock
# tree is frozen only reports such nets.
set ::block        [ord::get_db_block]
set ::fanout       $::env(CLOCK_FANOUT_MAX)
set ::split_id     0
set ::split_prefix split_route
if {![info exists ::clock_tree_frozen]} { set ::clock_tree_frozen 0 }

proc weak_clock_nets {} {
  set weak [dict create]
  foreach entry $::cv_single {
    lassign $entry name index point via
    set net [$::block findNet $name]
    if {[$net getSigType] ne "CLOCK"} continue
    lassign $point x y
    set at_load 0
    foreach iterm [loads_of $net] {
      set box [$iterm getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set at_load 1 }
    }
    if {!$at_load} { dict set weak $name $::env(CLOCK_SINGLE_CUT_MAX) }
  }
  foreach name $::cv_narrow {
    if {[[$::block findNet $name] getSigType] ne "CLOCK"} continue
    if {![dict exists $weak $name]} { dict set weak $name $::env(CLOCK_NARROW_MAX) }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $weak [$net getName]]} continue
    if {[tapered_at_driver $net]} { dict set weak [$net getName] $::env(CLOCK_NARROW_MAX) }
  }
  return $weak
}

# A wire of the layer's own width within a micron of the driver
proc tapered_at_driver {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} { return 0 }
  set box [[$driver getInst] getBBox]
  set reach [$::block getDbUnitsPerMicron]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set tapered 0
  set points 0
  foreach op [cv_read [$net getWire]] {
    switch [lindex $op 0] {
      path - junction - short - vwire {
        set kind [lindex $op 0]
        set layer [lindex $op [expr {$kind eq "path" ? 1 : 2}]]
        set tapered [expr {[lindex $op end] eq "NULL" && [$layer getRoutingLevel] > 1}]
        set points 0
      }
      point - point_ext {
        incr points
        lassign [lrange $op 1 2] x y
        if {$tapered && $points > 1 && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
      }
      tech_via { set tapered 0 }
    }
  }
  return 0
}

for {set round 1} {$round <= 3} {incr round} {
  extract_for_currents
  set over {}
  dict for {name bound} [weak_clock_nets] {
    set net [$::block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "" || ![tree_buffer [$driver getInst]]} continue
    set current [clock_net_rms $net]
    if {$current ne "" && $current * $::env(CLOCK_FILL_MARGIN) > $bound} { lappend over $net }
  }
  puts "Clock currents after routing, round $round: [llength $over] nets near the limit of a weak element"
  foreach net $over { puts "  near: [$net getName] [format %.3f [clock_net_rms $net]] mA" }
  if {![llength $over] || $::clock_tree_frozen || $round == 3} break

  global_route -start_incremental
  set copies {}
  set touched {}
  foreach net $over {
    if {[catch {
      set input [clock_input_of [[driver_of $net] getInst]]
      set copy ""
      if {$input ne "NULL"} {
        set above [$input getNet]
        set copy [split_clock_driver $net]
      }
    } failure]} {
      error "clock currents: split of [$net getName] failed: $::errorInfo"
    }
    if {$copy eq ""} continue
    lappend copies $copy
    lappend touched $net [[output_of $copy] getNet] $above
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $copies} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  source $::env(CLOCK_RULE_TCL)
  global_route -end_incremental
  set held [hold_clock_nets $touched]
  detailed_route {*}$::env(DETAILED_ROUTE_ARGS)
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$::env(DETAILED_ROUTE_ARGS)
    incr antenna_rounds
  }
  release_clock_nets $held
  puts "Clock currents after routing, round $round: [llength $copies] drivers split"
  clock_vias $report
}
write_clock_via_report $::env(REPORTS_DIR)/5_route_clock_vias.txt

# The second cuts add metal round the vias, which can take a wire past the
# antenna ratio
set held [hold_clock_nets {}]
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$::env(DETAILED_ROUTE_ARGS)
  incr antenna_rounds
}
release_clock_nets $held

# That route takes second cuts of the clock nets back despite the hold, so
# the clock nets alone take them again
if {$antenna_rounds} {
  set ::cv_signal_nets {}
  clock_vias $report
  write_clock_via_report $::env(REPORTS_DIR)/5_route_clock_vias.txt
  check_antennas
}
orient_paths
