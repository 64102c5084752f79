# ============================================================================
# eco2.tcl : code step edit on spare or new cells
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(ECO2_EDIT_DIR)/edit.tcl

set block [ord::get_db_block]
set mode  $::env(ECO2_CELLS)
set fill_pattern $::env(REPORT_FILL_PATTERN)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 971 "no instance $name in the ECO database" }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

# ----------------------------------------------------------------------------
# Cells before the edit
# ----------------------------------------------------------------------------
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set report_lines {}
proc note {args} {
  lappend ::report_lines [format {*}$args]
  puts [lindex $::report_lines end]
}

# ----------------------------------------------------------------------------
# Slack through the pins to be moved, before the edit
# ----------------------------------------------------------------------------
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set extraction $::env(OBJECTS_DIR)/$name.spef
  write_spef $extraction
  read_spef $extraction
  file delete $extraction
}
extract_and_read eco2_before
array set slack_before {}
foreach move $eco2_moves {
  set pin_name "[lindex $move 0]/[lindex $move 1]"
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -through [get_pins $pin_name] -scenes $corner -path_delay max \
                        -sort_by_slack -group_path_count 1] 0]
    set slack_before($pin_name,$corner) [expr {$path eq "" ? "" : [get_property $path slack]}]
  }
}

global_route -start_incremental
set touched {}

# ----------------------------------------------------------------------------
# Cells of the edit
# ----------------------------------------------------------------------------
# Spare inputs leave their tie nets and outputs join new nets. A tie cell
# that loses its last load stays where it is, with its pin open. New cells
# start at the place that the mapping gave them.
foreach new_net $eco2_nets {
  if {[find_net $new_net] ne "NULL"} { utl::error FLW 972 "net $new_net already exists" }
  odb::dbNet_create $block $new_net
}
set added_cells {}
if {$mode eq "new"} {
  set db [ord::get_db]
  foreach cell $eco2_cells {
    lassign $cell name master x y
    if {[$block findInst $name] ne "NULL"} { utl::error FLW 984 "instance $name already exists" }
    set found [$db findMaster $master]
    if {$found eq "NULL"} { utl::error FLW 985 "no library cell $master" }
    set inst [odb::dbInst_create $block $found $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added_cells $inst
  }
}
# The base holds spare gates, tie cells and tie nets do-not-touch, so that
# repair leaves them. The flag is lifted on the spares in use and their tie
# nets for the edit, and set again afterwards on the spares, so that no
# later step resizes them.
set held_nets {}
foreach cell $eco2_cells {
  lassign $cell name master x y connections
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} { utl::error FLW 986 "$name is no $master" }
  $inst setDoNotTouch 0
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 973 "$name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        lappend held_nets $old
        $old setDoNotTouch 0
      }
      lappend touched $old
      $iterm disconnect
    }
    set net [find_net $net_name]
    if {$net eq "NULL"} { utl::error FLW 974 "no net $net_name for $name/$pin" }
    if {[$net isDoNotTouch]} { utl::error FLW 979 "$name/$pin would join do-not-touch net $net_name" }
    $iterm connect $net
    lappend touched $net
  }
}
if {$mode eq "spares"} {
  foreach cell $eco2_cells { [find_inst [lindex $cell 0]] setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Pins moved to the corrected nets
# ----------------------------------------------------------------------------
foreach move $eco2_moves {
  lassign $move name pin from to
  if {[[find_inst $name] isDoNotTouch]} { utl::error FLW 980 "moved pin $name/$pin is on a do-not-touch cell" }
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || $old ne [find_net $from]} {
    utl::error FLW 975 "$name/$pin is not on $from"
  }
  $iterm disconnect
  $iterm connect [find_net $to]
  lappend touched $old [find_net $to]
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Fill cells within the window around each new cell go, to give the
# legalizer room, and every other cell is locked while the new ones are
# legalized, then set back to its own status. The legalizer does not see
# fill cells, so fill that still lies under a new cell goes as well, and the
# flow's fill cells close the gaps.
proc remove_fill {boxes} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match $::fill_pattern [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
      odb::dbInst_destroy $inst
      incr count
      break
    }
  }
  return $count
}

set fills_removed 0
if {$mode eq "new"} {
  set window [expr {round($::env(ECO2_FILL_WINDOW) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst $added_cells {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  }
  incr fills_removed [remove_fill $boxes]

  array set is_new {}
  foreach inst $added_cells { set is_new($inst) 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set boxes {}
  foreach inst $added_cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  incr fills_removed [remove_fill $boxes]
  filler_placement -prefix eco2_fill_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set congestion_report $::env(REPORTS_DIR)/congestion_eco2.rpt
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
file delete $congestion_report
source $::env(CLOCK_RULE_TCL)
global_route -end_incremental -congestion_report_file $congestion_report

set route_drc $::env(REPORTS_DIR)/5_route_drc.rpt
source $::env(CLOCK_VIAS_TCL)
set held_clocks [hold_clock_nets $touched]
detailed_route -output_drc $route_drc {*}$::env(DETAILED_ROUTE_ARGS)
foreach net [lsort -unique $held_nets] { $net setDoNotTouch 1 }

# Antenna diodes are new cells, so only the new-cell edit may repair
set antenna_rounds 0
if {$mode eq "new"} {
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $route_drc {*}$::env(DETAILED_ROUTE_ARGS)
    incr antenna_rounds
  }
}
release_clock_nets $held_clocks
set ::clock_tree_frozen 1
source $::env(POST_DETAIL_ROUTE_TCL)

# ----------------------------------------------------------------------------
# Cells after the edit
# ----------------------------------------------------------------------------
# Metal only: the same cells, masters and places as before, fill included.
# New cells: fill apart, no cell of the ECO revision moved, resized or
# removed, and at most ECO2_CELLS_MAX added.
set added       0
set moved       0
set resized     0
set removed     0
set fills_added 0
array set after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set after($name) 1
  set fill [string match $fill_pattern [[$inst getMaster] getName]]
  if {![info exists before($name)]} {
    if {$mode eq "new" && $fill} { incr fills_added } else { incr added }
    continue
  }
  lassign $before($name) x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
  if {[[$inst getMaster] getName] ne $master} { incr resized }
}
foreach name [array names before] {
  if {[info exists after($name)]} continue
  if {$mode eq "new" && [string match $fill_pattern [lindex $before($name) 3]]} continue
  incr removed
}

set open 0
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted net [$net getName]"
    incr open
  }
}
set violations 0
if {[file exists $route_drc]} {
  set channel [open $route_drc]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas]
set edges  0
set tracks 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  foreach {all congestion} [regexp -all -inline {congestion:([0-9]+)} [read $channel]] {
    incr edges
    incr tracks $congestion
  }
  close $channel
}

note "%-28s %6s" "edit on"                 $mode
note "%-28s %6d" "cells of the edit"       [llength $eco2_cells]
note "%-28s %6d" "pins moved"              [llength $eco2_moves]
note "%-28s %6d" "nets rerouted"           [llength $touched]
note "%-28s %6d" "cells added"             $added
note "%-28s %6d" "cells removed"           $removed
note "%-28s %6d" "cells moved"             $moved
note "%-28s %6d" "cells resized"           $resized
note "%-28s %6d" "fill cells removed"      $fills_removed
note "%-28s %6d" "fill cells added"        $fills_added
note "%-28s %6d" "unrouted nets"           $open
note "%-28s %6d" "router violations"       $violations
note "%-28s %6d" "antenna repair rounds"   $antenna_rounds
note "%-28s %6d" "antenna violations"      $antennas
note "global route overflow: %d gcell edges over their adjusted capacity, %d tracks in all" $edges $tracks

# ----------------------------------------------------------------------------
# Timing of the changed paths
# ----------------------------------------------------------------------------
# Worst path through each spare output and through each moved pin, at both
# corners, on the stage's own extraction. The parasitics files are only read
# back and then deleted, since the finish extracts again.
extract_and_read eco2_after

set through {}
foreach cell $eco2_cells {
  set inst [find_inst [lindex $cell 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend through "[lindex $cell 0]/[[$iterm getMTerm] getName]" }
  }
}
foreach move $eco2_moves {
  lappend through "[lindex $move 0]/[lindex $move 1]"
}
note "%-40s %-6s %9s %9s %9s  %s" "through" corner "setup" "before" "hold" "setup end point"
foreach pin_name $through {
  set pin [get_pins $pin_name]
  foreach corner $::env(CORNERS) {
    set setup [lindex [find_timing_paths -through $pin -scenes $corner -path_delay max -sort_by_slack -group_path_count 1] 0]
    set hold  [lindex [find_timing_paths -through $pin -scenes $corner -path_delay min -sort_by_slack -group_path_count 1] 0]
    if {$setup eq "" || $hold eq ""} { utl::error FLW 976 "no timed path through $pin_name at $corner" }
    set earlier [expr {[info exists slack_before($pin_name,$corner)] ? $slack_before($pin_name,$corner) : ""}]
    if {$earlier ne ""} { set earlier [format %.3f $earlier] }
    note "%-40s %-6s %9.3f %9s %9.3f  %s" $pin_name $corner [get_property $setup slack] $earlier [get_property $hold slack] \
      [get_full_name [get_property $setup endpoint]]
  }
}
foreach corner $::env(CORNERS) {
  report_checks -through [get_pins $through] -scenes $corner -path_delay max -fields {slew capacitance fanout}
}

set report [open $::env(ECO2_REPORT) w]
puts $report [join $report_lines \n]
close $report

if {$mode eq "spares" && ($added || $removed || $moved || $resized)} {
  utl::error FLW 977 "the edit changed the cells: not metal-only"
}
if {$mode eq "new" && ($removed || $moved || $resized)} {
  utl::error FLW 987 "the edit moved, resized or removed cells of the ECO revision"
}
if {$added > $::env(ECO2_CELLS_MAX)} { utl::error FLW 988 "$added cells added, more than $::env(ECO2_CELLS_MAX)" }
if {$open} { utl::error FLW 978 "$open touched nets are left without wires" }

# The flow's fill step copies this database unchanged, since it runs no
# density fill
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
