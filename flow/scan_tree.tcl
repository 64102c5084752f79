# ============================================================================
# scan_tree.tcl : buffer tree of the scan enable
# ============================================================================
# Repair after placement leaves scan_en behind chains of small buffers and
# inverter pairs, tens of levels deep. The chains go, and a tree of compact
# groups within the fanout limit takes their place, one for each polarity
# that the loads need.
source [file join [file dirname [info script]] groups.tcl]
set ::block   [ord::get_db_block]
set ::fanout  $::env(CLOCK_FANOUT_MAX)
set ::tree_id 0

proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern pin} $::env(SCAN_TREE_REPEATERS) {
    if {[string match $pattern $master]} { return $pin }
  }
  return ""
}
proc point_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A new buffer at the centre of the pins it drives
proc repeater {master pins} {
  set inst [odb::dbInst_create $::block $master "scan_tree_$::tree_id"]
  set net  [odb::dbNet_create $::block "scan_tree_net_$::tree_id"]
  incr ::tree_id
  [$inst findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    $pin connect $net
    lassign [point_of $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# Levels of groups from the loads up, until the source can drive what is left
proc build_tree {source loads} {
  set buffer [[ord::get_db] findMaster $::env(SCAN_TREE_BUFFER)]
  set level $loads
  set depth 0
  while {[llength $level] > $::fanout} {
    set points [lmap pin $level { concat [list $pin] [point_of $pin] }]
    set level [lmap group [compact_groups $points $::fanout] { repeater $buffer $group }]
    incr depth
  }
  foreach pin $level { $pin connect $source }
  return $depth
}

# The repeaters behind a net, the nets between them, and the loads after an
# even and an odd number of inversions
proc walk_repeaters {net} {
  set found [dict create repeaters {} nets {} even {} odd {}]
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {$output eq ""} {
          dict lappend found [expr {$inverted ? "odd" : "even"}] $iterm
          continue
        }
        set out_net [[$inst findITerm $output] getNet]
        dict lappend found repeaters $inst
        dict lappend found nets $out_net
        lappend next [list $out_net [expr {$inverted ^ ($output eq "Y")}]]
      }
    }
    set frontier $next
  }
  return $found
}

# The tree keeps its cells once repair has sized them for slew: timing repair
# would otherwise size the untimed buffers down and string inverter pairs on
# the nets again
proc keep_scan_tree {} {
  set tree [walk_repeaters [[$::block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
  foreach inst [dict get $tree repeaters] { $inst setDoNotTouch 1 }
  foreach net [dict get $tree nets] { $net setDoNotTouch 1 }
  puts "Scan enable: [llength [dict get $tree repeaters]] repeaters kept as they stand"
}

# ----------------------------------------------------------------------------
# Loads and their polarity
# ----------------------------------------------------------------------------
# The port keeps its own input buffer. Behind it every buffer and inverter is
# taken out, and each load is noted with the number of inversions before it.
set port_net [[$::block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set port_loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $port_loads] != 1 || [repeater_output [[lindex $port_loads 0] getInst]] ne "X"} {
  utl::error FLW 961 "$::env(SCAN_ENABLE_PORT) has no input buffer of its own"
}
set source [[[lindex $port_loads 0] getInst] findITerm X]
set source_net [$source getNet]

set tree [walk_repeaters $source_net]
set removed [dict get $tree repeaters]
set polarity_loads(0) [dict get $tree even]
set polarity_loads(1) [dict get $tree odd]

foreach inst $removed { odb::dbInst_destroy $inst }
foreach pin [concat $polarity_loads(0) $polarity_loads(1)] { $pin disconnect }
foreach net [dict get $tree nets] { odb::dbNet_destroy $net }

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set depth [build_tree $source_net $polarity_loads(0)]
set inverted_depth 0
if {[llength $polarity_loads(1)]} {
  set inverter [[ord::get_db] findMaster $::env(SCAN_TREE_INVERTER)]
  set inverter_net [odb::dbNet_create $::block "scan_tree_net_inverted"]
  set inverter_inst [odb::dbInst_create $::block $inverter "scan_tree_inverted"]
  [$inverter_inst findITerm A] connect $source_net
  [$inverter_inst findITerm Y] connect $inverter_net
  set box [[$source getInst] getBBox]
  $inverter_inst setLocation [$box xMin] [$box yMin]
  $inverter_inst setPlacementStatus PLACED
  set inverted_depth [build_tree $inverter_net $polarity_loads(1)]
}
puts [format "Scan enable: %d repeaters taken out, %d loads on %d levels, %d inverted loads on %d levels, %d buffers" \
  [llength $removed] [llength $polarity_loads(0)] $depth [llength $polarity_loads(1)] $inverted_depth $::tree_id]

global_connect
detailed_placement
