# ============================================================================
# cts.tcl : clock tree checks and mends, then timing repair
# ============================================================================
set ::block     [ord::get_db_block]
set ::fanout    $::env(CLOCK_FANOUT_MAX)
set ::corners   $::env(CORNERS)
set ::buffer_id 0
set ::split_id  0
source $::env(CLOCK_CURRENT_TCL)

proc clock_pin_of {sta_pin} { [sta::sta_to_db_inst [$sta_pin instance]] findITerm CLK }

# Clock latency of a pin at a corner, midway between early and late
proc latency {iterm corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 5 [get_pins [pin_name $iterm]] }
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# A clock input one level up the tree, where the net above has room. Gives
# the net that it left, or nothing.
proc move_up {iterm} {
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![tree_buffer [$driver getInst]]} { return "" }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {[llength [loads_of $parent]] >= $::fanout} { return "" }
  $iterm disconnect
  $iterm connect $parent
  return $net
}

# A tree buffer whose net was left without loads goes
proc remove_if_unloaded {net} {
  if {[llength [loads_of $net]]} return
  set driver [driver_of $net]
  if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
  odb::dbNet_destroy $net
}

proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match $::env(CLOCK_GATE_PATTERN) [$master getName]]} continue
    lappend pins $iterm
  }
  return $pins
}

# The gate or port that a clock net hangs from, through the tree's buffers
proc clock_source {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} { return [lindex [lmap port [$net getBTerms] { $port getName }] 0] }
    set inst [$driver getInst]
    if {![string match $::env(CLOCK_BUFFER_PATTERN) [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

# Loads of a net in groups of at most the fanout limit, each group on a
# buffer of its own. The buffer is legalized later with the rest.
proc split_loads {net cell} {
  set loads [loads_of $net]
  set points [lmap iterm $loads { concat [list $iterm] [location $iterm] }]
  set points [lsort -integer -index 1 $points]
  set groups [expr {([llength $points] + $::fanout - 1) / $::fanout}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {[llength $points] * $group / $groups}]
    set last  [expr {[llength $points] * ($group + 1) / $groups - 1}]
    set pins  [lmap point [lrange $points $first $last] { pin_name [lindex $point 0] }]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -buffer_name clkbuf_mend_$::buffer_id -net_name clknet_mend_$::buffer_id
    incr ::buffer_id
  }
}

# ----------------------------------------------------------------------------
# Clock nets within the fanout limit
# ----------------------------------------------------------------------------
# The tree builder may leave a clock of a few registers on its port, and the
# kit's fanout limit holds on clock nets too. Such nets get buffers.
estimate_parasitics -placement
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$::block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} continue
    lappend clock_ports [$port getName]
    set net [$port getNet]
    set direct 0
    foreach iterm [loads_of $net] {
      if {![string match $::env(CLOCK_BUFFER_PATTERN) [[[$iterm getInst] getMaster] getName]]} { incr direct }
    }
    if {$direct} {
      puts "Clock [get_name $clock] drives $direct sinks from its port: buffered"
      split_loads $net $::env(CLOCK_MEND_BUFFER)
    }
  }
}
set wide {}
foreach net [$::block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [loads_of $net]] > $::fanout} { lappend wide $net }
}
foreach net $wide {
  puts "Clock net [$net getName] drives [llength [loads_of $net]] pins: split"
  split_loads $net $::env(CLOCK_MEND_BUFFER)
}

# ----------------------------------------------------------------------------
# Branch balance on global routes
# ----------------------------------------------------------------------------
# The tree builder balances the branches behind clock gates coarsely, takes
# the write-back leaves as plain sinks, and prices long clock wires higher
# than they route. Its skew is therefore judged again on a global route of
# the whole design. From the root down, a branch whose registers end more
# than half a stage late moves one level up, and one as early gets a buffer
# ahead of it. Tree buffers are then sized where that brings their registers
# nearer the mean. The global routing stage routes the design afresh.
proc clock_gate {inst} { string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName] }
proc branch_registers {net} {
  set pins {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[tree_buffer $inst] || [clock_gate $inst]} {
      lappend pins {*}[branch_registers [[output_of $inst] getNet]]
    } elseif {[info exists ::register_arrival($iterm)]} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc branch_offset {root {fresh 0}} {
  set pins [branch_registers [[output_of $root] getNet]]
  if {![llength $pins]} { return "" }
  set arrivals [lmap pin $pins { expr {$fresh ? [late_arrival $pin] : $::register_arrival($pin)} }]
  expr {[mean $arrivals] - $::tree_mean}
}
proc branch_slew {root} {
  tcl::mathfunc::max {*}[lmap pin [branch_registers [[output_of $root] getNet]] {
    get_property [get_pins [pin_name $pin]] slew_max
  }]
}

# Delay of the stage that drives a branch
proc stage_delay {root} {
  set driver [driver_of [[clock_input_of $root] getNet]]
  if {$driver eq "" || ![tree_buffer [$driver getInst]]} { return 0.0 }
  expr {[late_arrival $driver] - [late_arrival [[$driver getInst] findITerm A]]}
}

# Arrivals at the registers of one clock, and their mean
proc select_clock {clock} {
  array unset ::register_arrival
  foreach pin [dict get $::tree_registers $clock] { set ::register_arrival($pin) [late_arrival $pin] }
  set values [lmap pin [dict get $::tree_registers $clock] { set ::register_arrival($pin) }]
  set ::tree_mean [mean $values]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
proc report_spread {title} {
  foreach clock [dict keys $::tree_registers] {
    lassign [select_clock $clock] low high
    puts [format "Clock %s %s: %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock $title $low $high \
      $::tree_mean [expr {$high - $low}]]
  }
}

# Clock gates and tree buffers above registers of the selected clock, from
# the root down, or the leaf drivers alone
proc branch_roots {kind} {
  set roots {}
  foreach inst [$::block getInsts] {
    set gate [clock_gate $inst]
    if {!$gate && ![tree_buffer $inst]} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {$kind eq "leaf"} {
      if {$gate} continue
      foreach iterm [loads_of $net] {
        if {[info exists ::register_arrival($iterm)]} {
          lappend roots $inst
          break
        }
      }
    } elseif {[llength [branch_registers $net]]} {
      lappend roots [list $inst [late_arrival [clock_input_of $inst]]]
    }
  }
  if {$kind eq "leaf"} { return $roots }
  lmap entry [lsort -real -index 1 $roots] { lindex $entry 0 }
}
proc under_edited {inst edited} {
  set iterm [clock_input_of $inst]
  while {$iterm ne "NULL"} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} { return 0 }
    if {[dict exists $edited [[$driver getInst] getName]]} { return 1 }
    set iterm [clock_input_of [$driver getInst]]
  }
  return 0
}

# Each stage edit is routed and timed at once, and taken back unless the
# branch ends nearer the mean without widening the spread. An early branch
# tries each delay buffer and keeps the best.
proc rerouted {script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
proc spread {clock} {
  set values [lmap pin [dict get $::tree_registers $clock] { late_arrival $pin }]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
proc better {root offset clock before} {
  set after [branch_offset $root 1]
  expr {abs($after) < abs($offset) - $::env(CLOCK_STAGE_GAIN) && [spread $clock] <= $before + 0.005
        && [within_current [[clock_input_of $root] getNet]]}
}
proc within_current {net} {
  set current [clock_net_rms $net]
  expr {$current eq "" || $current <= $::env(CLOCK_RMS_MAX)}
}

proc balance_stages {} {
  set edits 0
  foreach clock [dict keys $::tree_registers] {
    select_clock $clock
    set edited [dict create]
    foreach root [branch_roots branch] {
      if {[under_edited $root $edited]} continue
      set offset [branch_offset $root]
      set limit [expr {max($::env(CLOCK_STAGE_OFFSET), [stage_delay $root] / 2)}]
      if {abs($offset) <= $limit} continue
      set pin [clock_input_of $root]
      set before [spread $clock]

      if {$offset > 0} {
        set left ""
        rerouted { set left [move_up $pin] }
        if {$left eq ""} continue
        if {[better $root $offset $clock $before]} {
          rerouted { remove_if_unloaded $left }
          puts [format "  %-56s %+.3f ns, one level up" [$root getName] $offset]
        } else {
          rerouted {
            $pin disconnect
            $pin connect $left
          }
          continue
        }
      } else {
        set box [$root getBBox]
        set dbu [$::block getDbUnitsPerMicron]
        set index $::buffer_id
        incr ::buffer_id
        rerouted {
          insert_buffer -buffer_cell [lindex $::env(CLOCK_DELAY_BUFFERS) 0] -load_pins [get_pins [pin_name $pin]] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name clkbuf_delay_$index -net_name clknet_delay_$index
          [$pin getNet] setSigType CLOCK
        }
        set buffer [driver_of [$pin getNet]]
        set best ""
        set best_offset $offset
        foreach cell $::env(CLOCK_DELAY_BUFFERS) {
          replace_cell [[$buffer getInst] getName] $cell
          if {[better $root $best_offset $clock $before]} {
            set best $cell
            set best_offset [branch_offset $root 1]
          }
        }
        if {$best eq ""} {
          rerouted {
            set above [[[$buffer getInst] findITerm A] getNet]
            set net [$pin getNet]
            $pin disconnect
            odb::dbInst_destroy [$buffer getInst]
            odb::dbNet_destroy $net
            $pin connect $above
          }
          continue
        }
        replace_cell [[$buffer getInst] getName] $best
        puts [format "  %-56s %+.3f ns, %s ahead" [$root getName] $offset $best]
      }
      dict set edited [$root getName] 1
      incr edits
    }
  }
  return $edits
}

# Sizes of one tree buffer, tried in turn. The best is kept if its branch
# ends nearer the mean, its registers keep sharp edges and, for a buffer
# above the leaves, the spread of the clock does not widen.
proc best_size {root clock sizes} {
  set leaf [expr {$sizes eq $::env(CLOCK_LEAF_SIZES)}]
  set old [[$root getMaster] getName]
  set best $old
  set best_offset [branch_offset $root 1]
  set before [expr {$leaf ? 0.0 : [spread $clock]}]
  foreach cell $sizes {
    if {$cell eq $old} continue
    replace_cell [$root getName] $cell
    set after [branch_offset $root 1]
    if {abs($after) < abs($best_offset) - 0.01 && [branch_slew $root] <= $::env(CLOCK_SINK_SLEW_MAX)
        && ($leaf || [spread $clock] <= $before + 0.005) && [within_current [[output_of $root] getNet]]} {
      set best $cell
      set best_offset $after
    }
  }
  replace_cell [$root getName] $best
  expr {$best ne $old}
}

# Buffers above the leaves first, from the root down, then the leaves. The
# write-back leaves keep their size for the flops that the ECO adds.
proc balance_sizes {} {
  set edits 0
  foreach clock [dict keys $::tree_registers] {
    select_clock $clock
    set leaves [branch_roots leaf]
    set is_leaf [dict create]
    foreach root $leaves { dict set is_leaf $root 1 }
    set edited [dict create]
    foreach root [branch_roots branch] {
      if {[clock_gate $root] || [dict exists $is_leaf $root] || [under_edited $root $edited]} continue
      set offset [branch_offset $root]
      if {abs($offset) < $::env(CLOCK_SIZE_OFFSET) || [[$root getMaster] getName] ni $::env(CLOCK_BRANCH_SIZES)} continue
      if {[best_size $root $clock $::env(CLOCK_BRANCH_SIZES)]} {
        dict set edited [$root getName] 1
        incr edits
      }
    }
    select_clock $clock
    foreach root $leaves {
      if {[string match clknet_eco_leaf_* [[[output_of $root] getNet] getName]]} continue
      set offset [branch_offset $root]
      if {abs($offset) < $::env(CLOCK_SIZE_OFFSET) || [[$root getMaster] getName] ni $::env(CLOCK_LEAF_SIZES)} continue
      incr edits [best_size $root $clock $::env(CLOCK_LEAF_SIZES)]
    }
  }
  return $edits
}

# Nets past the RMS current bound get a second driver before the balance
bound_clock_currents $::env(CLOCK_RMS_MAX) "as built"
detailed_placement

set ::tree_registers [dict create]
foreach clock [lmap object [all_clocks] { get_name $object }] {
  dict set ::tree_registers $clock [clock_registers $clock]
}

set_routing_layers -signal $::env(CLOCK_ROUTE_LAYERS)
foreach {layer adjustment} $::env(CLOCK_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 10
estimate_parasitics -global_routing
report_spread "as built"

for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set moves [balance_stages]
  rerouted { set resized [balance_sizes] }
  report_spread "after round $round, $moves stages and $resized sizes"
  if {!$moves && !$resized} break
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The SRAM's read data is registered at its pin edge and takes most of the
# cycle, so a bank is clocked ahead of the earliest register that takes its
# data. A bank with too little lead moves up the tree, one level a step,
# where there is room. The routed lead can come out below the placement
# estimate, so the tree aims SRAM_LEAD_MARGIN above the target.
estimate_parasitics -placement
set macros {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set clock_pin [$macro findITerm $::env(SRAM_CLOCK_PIN)]
  set read_pins [get_pins -quiet "[$macro getName]/$::env(SRAM_READ_PINS)"]
  set takers {}
  foreach endpoint [get_fanout -from $read_pins -endpoints_only] {
    set taker [clock_pin_of $endpoint]
    if {$taker ne "NULL"} { lappend takers $taker }
  }
  set takers [lsort -unique $takers]
  if {![llength $takers]} continue
  for {set step 0} {$step < 4} {incr step} {
    set leads {}
    foreach corner $::corners {
      set earliest [tcl::mathfunc::min {*}[lmap pin $takers { latency $pin $corner }]]
      lappend leads [expr {$earliest - [latency $clock_pin $corner]}]
    }
    puts [format "SRAM %-48s %d registers take its data, clocked %s ns ahead of the earliest" \
      [$macro getName] [llength $takers] [join [lmap lead $leads { format %.3f $lead }] " / "]]
    if {[tcl::mathfunc::min {*}$leads] >= $::env(SRAM_CLOCK_LEAD) + $::env(SRAM_LEAD_MARGIN)} break
    set left [move_up $clock_pin]
    if {$left eq ""} {
      utl::warn FLW 951 "SRAM [$macro getName] has too little lead and its tree no room above it"
      break
    }
    remove_if_unloaded $left
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Port registers near the mean arrival
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so a
# register on a port path that sits far from the mean costs the budget. Such
# a register moves to a nearby leaf with room, under the same clock gate,
# whose arrival is closest to the mean at every corner.
set port_pins {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $::env(PORT_SKEW_IGNORE)} continue
  foreach endpoint [get_fanout -from $port -endpoints_only] {
    set clock_pin [clock_pin_of $endpoint]
    if {$clock_pin ne "NULL"} { lappend port_pins $clock_pin }
  }
}
foreach port [all_outputs] {
  foreach startpoint [get_fanin -to $port -startpoints_only] {
    if {[get_full_name $startpoint] ne [get_full_name $port] && [get_property $startpoint direction] eq "input"} {
      lappend port_pins [sta::sta_to_db_pin $startpoint]
    }
  }
}
set port_pins [lsort -unique $port_pins]

proc offset {pin clock} {
  tcl::mathfunc::max {*}[lmap corner $::corners { expr {abs([latency $pin $corner] - $::arrival($clock,$corner))} }]
}

foreach clock [lmap object [all_clocks] { get_name $object }] {
  set registers [clock_registers $clock]
  array unset member
  foreach pin $registers { set member($pin) 1 }
  foreach corner $::corners {
    set ::arrival($clock,$corner) [mean [lmap pin $registers { latency $pin $corner }]]
  }
  set on_ports [lmap pin $port_pins { if {$pin in $registers} { set pin } else continue }]
  set moved 0
  set moves {}
  foreach pin $on_ports {
    set off [offset $pin $clock]
    if {$off <= $::env(PORT_SKEW_MAX)} continue

    lassign [location $pin] x y
    set source [clock_source [$pin getNet]]
    set best ""
    set best_off $off
    foreach net [$::block getNets] {
      if {[$net getSigType] ne "CLOCK" || [string match clknet_eco_leaf_* [$net getName]]} continue
      set loads [loads_of $net]
      if {![llength $loads] || [llength $loads] >= $::fanout} continue
      set first [lindex $loads 0]
      if {![info exists member($first)] || [clock_source $net] ne $source} continue
      lassign [location $first] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $::env(LEAF_SEARCH_DISTANCE) * [$::block getDbUnitsPerMicron]} continue
      set leaf_off [offset $first $clock]
      if {$leaf_off < $best_off} {
        set best $net
        set best_off $leaf_off
      }
    }
    if {$best eq ""} {
      utl::warn FLW 952 [format "port register %s lies %.3f ns off the mean of %s with no leaf nearer" [pin_name $pin] $off $clock]
      continue
    }
    lappend moves [list $pin [$pin getNet] $off]
    $pin disconnect
    $pin connect $best
    incr moved
  }

  # A move that loads its new leaf so that the register ends further off is
  # taken back
  if {$moved} {
    estimate_parasitics -placement
    foreach move $moves {
      lassign $move pin old_net old_off
      if {[offset $pin $clock] > $old_off} {
        $pin disconnect
        $pin connect $old_net
        incr moved -1
      }
    }
    estimate_parasitics -placement
  }
  set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $on_ports { offset $pin $clock }]]
  puts [format "Clock %s: mean arrival %s ns, %d port registers, %d moved, at most %.3f ns off" $clock \
    [join [lmap corner $::corners { format %.3f $::arrival($clock,$corner) }] " / "] [llength $on_ports] $moved $worst]
}

# Moves above may load a net past the current bound
bound_clock_currents $::env(CLOCK_RMS_MAX) "after the moves"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
source $::env(SCAN_TREE_TCL)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every input that switches meets a buffer of its own at the port. The scan
# inputs were stitched straight to their first flops, and repair buffered
# only some of them. Antenna diodes on a port net are no load here.
proc buffered_port {net} {
  set loads {}
  foreach iterm [loads_of $net] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return 0 }
  set master [[[lindex $loads 0] getInst] getMaster]
  foreach pattern $::env(PORT_BUFFER_PATTERNS) {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
}
set buffered {}
foreach port [$::block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || ![llength [loads_of $net]]} continue
  if {[$port getName] in $clock_ports} continue
  if {[buffered_port $net]} continue
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set dbu [$::block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name port_buffer_[llength $buffered] -net_name port_net_[llength $buffered]
  lappend buffered [$port getName]
}
puts "Port buffers added on [llength $buffered] inputs: $buffered"
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------
# Port delays count from the mean arrival of the built tree, so the
# constraints are read again now that it stands.
set ::clock_tree_built 1
source $::env(CONSTRAINTS)

# As in placement, repair also sees the shift paths at the functional clocks
unset_case_analysis [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]

# Hold into the SRAMs gets a margin of its own, because their hold window is
# wide and extraction reads these short paths at the pin edge faster than the
# estimate does.
set sram_clocks [get_pins -quiet [lmap macro $macros { format "%s/%s" [$macro getName] $::env(SRAM_CLOCK_PIN) }]]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clocks

estimate_parasitics -placement
repair_design_helper
keep_scan_tree
repair_timing_helper
detailed_placement
check_placement -verbose
