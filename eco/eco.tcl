# ============================================================================
# eco.tcl : covariance floor ECO on the routed base database
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design base.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_EDIT_DIR)/edit.tcl

set ::block [ord::get_db_block]
set ::db    [ord::get_db]
set ::dbu   [$::block getDbUnitsPerMicron]

# Names from the netlist carry plain brackets, the database escapes those
# of escaped identifiers
proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { utl::error FLW 951 "no instance $name in the base database" }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  if {$net eq "NULL"} { utl::error FLW 952 "no net $name in the base database" }
  return $net
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}
# The scan enable and clock trees are held against repair, and are opened
# only for the connection itself
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $iterm connect $net
  if {$held} { $net setDoNotTouch 1 }
}
proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $iterm disconnect
  if {$held} { $net setDoNotTouch 1 }
}
proc new_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![info exists ::base_place([$inst getName])] && ![string match $::fill_pattern [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Base placement
# ----------------------------------------------------------------------------
# Every base cell is locked while the new ones are legalized, and its place
# is kept for the count of moved cells.
set fill_pattern $::env(REPORT_FILL_PATTERN)
array set base_place {}
foreach inst [$::block getInsts] {
  if {[string match $fill_pattern [[$inst getMaster] getName]]} continue
  set base_place([$inst getName]) [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The router writes this report only where overflow is left. It keeps the
# overflow markers of an earlier route in the database, and a later route
# that finds none writes those old markers into its own report. Markers and
# report are therefore cleared before each route, so that the count is that
# of the last route alone.
set congestion_report $::env(REPORTS_DIR)/congestion_eco.rpt
proc clear_congestion {} {
  set markers [$::block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
  file delete $::congestion_report
}

global_route -start_incremental
set touched {}

# ----------------------------------------------------------------------------
# Dead cells of the old cones
# ----------------------------------------------------------------------------
set removed {}
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# New cells, nets and connections
# ----------------------------------------------------------------------------
set added {}
foreach cell $eco_cells {
  lassign $cell name master x y
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} { utl::error FLW 953 "cannot create $name ($master)" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
}
foreach name $eco_nets {
  set net [odb::dbNet_create $::block [escaped $name]]
  if {$net eq "NULL"} { utl::error FLW 954 "cannot create net $name" }
}
foreach connection $eco_pins {
  lassign $connection name pin net_name
  set net [find_net $net_name]
  attach [[find_inst $name] findITerm $pin] $net
  lappend touched $net
}
foreach connection $eco_reconnect {
  lassign $connection name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  lappend touched [$iterm getNet] [find_net $net_name]
  detach $iterm
  attach $iterm [find_net $net_name]
}

# Nets that the removed cells and moved pins leave with no pin go
set kept {}
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept $net
  }
}
set touched $kept

# ----------------------------------------------------------------------------
# New registers on the write-back leaves and in the chains
# ----------------------------------------------------------------------------
# Each new register takes the nearest leaf of the write-back registers that
# still has room under the fanout limit, the scan enable of its nearest scan
# flop, and a place in that flop's chain right behind it.
set leaves {}
foreach net [$::block getNets] {
  if {[string match clknet_eco_leaf_* [$net getName]]} { lappend leaves $net }
}
set scan_flops {}
foreach inst [$::block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend scan_flops $inst }
}

foreach name $eco_registers {
  set register [find_inst $name]
  set place [center $register]

  set leaf ""
  foreach net $leaves {
    if {[sinks $net] >= $::env(CLOCK_FANOUT_MAX)} continue
    set span [distance [center [[driver_of $net] getInst]] $place]
    if {$leaf eq "" || $span < $best} {
      set leaf $net
      set best $span
    }
  }
  if {$leaf eq ""} { utl::error FLW 955 "no write-back clock leaf has room for $name" }
  attach [$register findITerm CLK] $leaf
  lappend touched $leaf

  # The chain goes on through the new register after the nearest flop that
  # is not the last of its chain
  set before ""
  foreach flop $scan_flops {
    if {$flop eq $register} continue
    set next ""
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
    }
    if {$next eq ""} continue
    set span [distance [center $flop] $place]
    if {$before eq "" || $span < $best} {
      set before $flop
      set after  $next
      set best   $span
    }
  }
  set scan_in [[$before findITerm Q] getNet]
  set scan_out [[$register findITerm Q] getNet]
  attach [$register findITerm SCD] $scan_in
  attach [$register findITerm SCE] [[$before findITerm SCE] getNet]
  detach $after
  attach $after $scan_out
  lappend touched $scan_in $scan_out [[$before findITerm SCE] getNet]
  puts [format "ECO register %s: leaf %s (%d sinks), chain after %s" $name [$leaf getName] [sinks $leaf] [$before getName]]
  lappend scan_flops $register
}

# ----------------------------------------------------------------------------
# Fanout of the edited nets
# ----------------------------------------------------------------------------
# The copied cones are not buffered as synthesis buffered them, and moved pins
# can land on a base driver that already serves several loads. A driver over
# the library's fanout limit gets copies of itself, each with the same inputs
# and up to the limit of its loads, which costs one instance for every eight
# loads where a buffer tree would cost two.
set fanout_max $::env(ECO_FANOUT_MAX)
set clones 0
foreach net [lsort -unique [concat $touched [lmap inst $added {
    lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else { continue } }
  }]]] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] + [llength [$net getBTerms]] <= $fanout_max} continue

  set original [$driver getInst]
  set master [$original getMaster]
  set output [[$driver getMTerm] getName]

  # A copy loads each input net of the driver once more. Where one of them is
  # already at the limit, buffers on the driver's own net take the extra loads.
  set copy 1
  foreach iterm [$original getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set input_loads 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { incr input_loads }
    }
    if {$input_loads + [llength [[$iterm getNet] getBTerms]] >= $fanout_max} { set copy 0 }
  }
  set kept $fanout_max
  if {!$copy} {
    set extra [expr {[llength $loads] - $fanout_max}]
    set kept [expr {$fanout_max - int(ceil(($extra + 1.0) / $fanout_max))}]
  }
  set loads [lrange $loads $kept end]
  while {[llength $loads] > 0} {
    set group [lrange $loads 0 [expr {$fanout_max - 1}]]
    set loads [lrange $loads $fanout_max end]
    incr clones
    set branch [odb::dbNet_create $::block "eco_fanout_net_$clones"]
    if {$copy} {
      set clone [odb::dbInst_create $::block $master "eco_fanout_$clones"]
      foreach iterm [$original getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          attach [$clone findITerm $pin] [$iterm getNet]
          lappend touched [$iterm getNet]
        }
      }
      attach [$clone findITerm $output] $branch
    } else {
      set clone [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(ECO_FANOUT_BUFFER)] "eco_fanout_$clones"]
      attach [$clone findITerm A] $net
      attach [$clone findITerm X] $branch
    }
    set x 0
    set y 0
    foreach iterm $group {
      detach $iterm
      attach $iterm $branch
      lassign [center [$iterm getInst]] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
    lappend added $clone
    lappend touched $net $branch
  }
}
puts "fanout: $clones driver copies"

# ----------------------------------------------------------------------------
# Placement beside the registers that take the new logic
# ----------------------------------------------------------------------------
# Each new cell starts on the base cell it serves. Fill cells within the
# window around those places go, the partial blockages of the ECO reserve are
# released for good, and the base cells stay locked while the new ones are
# legalized. The write-back registers stand beside the reserves, so the new
# logic lands in them.

# New logic that drives no macro pin and no register is pulled to the mean
# of the cells on its nets, a few rounds, so that a chain such as the floor
# compare sits together instead of hopping between the registers it was
# copied beside. Nets of more than ECO_PULL_PINS pins (the selects) are left
# out of the mean.
set pulled {}
foreach inst $added {
  if {[string match {sg13g2_*df*} [[$inst getMaster] getName]]} continue
  set fixed 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set fixed 1 }
    }
  }
  if {!$fixed} { lappend pulled $inst }
}
for {set round 0} {$round < $::env(ECO_PULL_ROUNDS)} {incr round} {
  foreach inst $pulled {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pins [$net getITerms]
      if {[llength $pins] > $::env(ECO_PULL_PINS)} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {$other eq $inst} continue
        lassign [center $other] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
      }
    }
    if {$count} { $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}] }
  }
}

# A new cell that drives macro pins starts below them instead, midway
# between them where it drives a bit of both banks, because the wire from the
# base driver's place broke the pins' slew limit
foreach inst $added {
  set xs {}
  set floor ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![[[$load getInst] getMaster] isBlock]} continue
      lassign [$load getAvgXY] found x y
      if {!$found} continue
      lappend xs $x
      set bottom [[[$load getInst] getBBox] yMin]
      if {$floor eq "" || $bottom < $floor} { set floor $bottom }
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {$floor - [[$inst getBBox] getDY]}]
  }
}

set window [expr {round($::env(ECO_FILL_WINDOW) * $::dbu)}]
set reserves {}
foreach blockage [$::block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set box [$blockage getBBox]
    lappend reserves [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}

set boxes {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
set fills_gone 0
foreach inst [$::block getInsts] {
  if {![string match $fill_pattern [[$inst getMaster] getName]]} continue
  set cell [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
    odb::dbInst_destroy $inst
    incr fills_gone
    break
  }
}

array set is_new {}
foreach inst $added { set is_new($inst) 1 }
set locked {}
foreach inst [$::block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Touched nets lose their wires and are routed anew. New cells are held, so
# that the router's repairs leave them as they are.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst $added { $inst setDoNotTouch 1 }
clear_congestion
source $::env(CLOCK_RULE_TCL)
global_route -end_incremental -congestion_report_file $congestion_report

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)]
source $::env(CLOCK_VIAS_TCL)
set held [hold_clock_nets $touched]
detailed_route {*}$route_args
release_clock_nets $held
foreach inst $added { $inst setDoNotTouch 0 }

# ----------------------------------------------------------------------------
# Setup repair of the new logic
# ----------------------------------------------------------------------------
# The new logic lengthens paths that end in the ECO's cells. Those cells,
# and the base cells a few levels ahead of them, are sized on extracted
# parasitics, first for slew and then for setup, with a margin for the
# sign-off extraction and derates. Only nets that new cells drive may take a
# buffer, and every other base cell is held. A base cell that is sized may
# move a little to stay legal. Cells are only sized up, because a smaller
# base driver slows the base nets that the new logic loads. Timing takes the
# extraction only through its parasitics file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extraction $::env(OBJECTS_DIR)/5_eco.spef
write_spef $extraction
read_spef $extraction

array set feeding {}
set front {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
  }
}
for {set level 0} {$level < $::env(ECO_FEED_LEVELS)} {incr level} {
  set next {}
  foreach net $front {
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] findITerm CLK] ne "NULL"} continue
    set inst [$driver getInst]
    if {[info exists feeding($inst)]} continue
    set feeding($inst) 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
    }
  }
  set front $next
}

set held_cells {}
foreach inst [$::block getInsts] {
  if {[info exists is_new($inst)] || [info exists feeding($inst)] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
# Nets that the new cells drive stay free, so that their drivers can be sized
# for slew
set held_nets {}
foreach net [$::block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
  set driver [driver_of $net]
  if {$driver ne "" && [info exists is_new([$driver getInst])]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

foreach inst $locked { set master_before($inst) [[$inst getMaster] getName] }
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size,swap -skip_size_down
set added [new_cells]
foreach inst $added { set start_place($inst) [$inst getLocation] }
set sized {}
foreach inst $locked {
  if {[[$inst getMaster] getName] ne $master_before($inst)} {
    lappend sized $inst
    set start_place($inst) [$inst getLocation]
    continue
  }
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

set moved_nets {}
foreach inst [concat $added $sized] {
  if {[$inst getLocation] eq $start_place($inst)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend moved_nets $net
    }
  }
}
foreach inst $added { $inst setDoNotTouch 1 }
clear_congestion
source $::env(CLOCK_RULE_TCL)
global_route -end_incremental -congestion_report_file $congestion_report
set held [hold_clock_nets $moved_nets]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
release_clock_nets $held
set ::clock_tree_frozen 1
source $::env(POST_DETAIL_ROUTE_TCL)
foreach inst $added { $inst setDoNotTouch 0 }

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# New fill cells close the gaps, the released reserves among them.
# The legalizer does not see fill cells, so every fill cell under a new or
# sized cell goes, found through a grid of buckets rather than by pairs
set bucket [expr {10 * $::dbu}]
array set fill_at {}
foreach inst [$::block getInsts] {
  if {![string match $fill_pattern [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend fill_at([expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]) $inst
}
foreach cell [concat $added $sized] {
  set other [$cell getBBox]
  for {set i [expr {[$other xMin] / $bucket - 1}]} {$i <= [$other xMax] / $bucket} {incr i} {
    for {set j [expr {[$other yMin] / $bucket - 1}]} {$j <= [$other yMax] / $bucket} {incr j} {
      if {![info exists fill_at($i,$j)]} continue
      set kept {}
      foreach inst $fill_at($i,$j) {
        set box [$inst getBBox]
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && \
            [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
          odb::dbInst_destroy $inst
          incr fills_gone
        } else {
          lappend kept $inst
        }
      }
      set fill_at($i,$j) $kept
    }
  }
}
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose


# Every signal net with a load must have its wire
set open 0
foreach net [$::block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted net [$net getName]"
    incr open
  }
}
if {$open} { utl::error FLW 957 "$open nets are left without wires" }

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
set moved   0
set resized 0
set new     0
set fill    0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[string match $fill_pattern [[$inst getMaster] getName]]} {
    if {[string match eco_fill_* $name]} { incr fill }
    continue
  }
  if {![info exists base_place($name)]} {
    incr new
    continue
  }
  lassign $base_place($name) x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
  if {[[$inst getMaster] getName] ne $master} { incr resized }
}
# New cells by their distance from the nearest reserve
set reach [expr {50 * $::dbu}]
set inside 0
set near   0
foreach inst $added {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap ""
  foreach reserve $reserves {
    lassign $reserve x0 y0 x1 y1
    set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$gap eq "" || $distance < $gap} { set gap $distance }
  }
  if {$gap ne "" && $gap == 0} { incr inside } elseif {$gap ne "" && $gap <= $reach} { incr near }
}

set edges 0
set tracks 0
if {[file exists $congestion_report]} {
  set file [open $congestion_report]
  foreach {all congestion} [regexp -all -inline {congestion:([0-9]+)} [read $file]] {
    incr edges
    incr tracks $congestion
  }
  close $file
}

set report [open $::env(ECO_REPORT) w]
foreach line [list \
    [format "%-28s %6d" "cells added"            $new] \
    [format "%-28s %6d" "cells moved"            $moved] \
    [format "%-28s %6d" "cells resized"          $resized] \
    [format "%-28s %6d" "cells removed"          [llength $removed]] \
    [format "%-28s %6d" "fill cells removed"     $fills_gone] \
    [format "%-28s %6d" "fill cells added"       $fill] \
    [format "%-28s %6d" "new cells in a reserve"  $inside] \
    [format "%-28s %6d" "new cells within 50 um"  $near] \
    [format "%-28s %6d" "nets rerouted"          [llength $touched]] \
    [format "%-28s %6d" "antenna repair rounds"  $rounds] \
    [format "global route overflow: %d gcell edges over their adjusted capacity, %d tracks in all" $edges $tracks]] {
  puts $line
  puts $report $line
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
