# ============================================================================
# clock_current.tcl : RMS current of clock nets, and drivers split to bound it
# ============================================================================
# The RMS current through a clock driver's output is estimated as the
# current density check of the block specification (section 16.9) takes it:
# each edge moves the net's charge C*V in a triangular pulse as long as the
# fast corner's edge (the library's 20-80 % slew over 0.6), two edges a
# period. A clock net whose estimate exceeds CLOCK_RMS_MAX gets a second
# driver of the same cell beside the first, each driving half of the loads,
# split across the wider side of their spread.

# Nets, pins and cells of the clock tree
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc late_arrival {iterm} { get_property [get_pins [pin_name $iterm]] arrival_max_rise }
proc tree_buffer {inst} { string match $::env(CLOCK_BUFFER_PATTERN) [[$inst getMaster] getName] }
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}
proc clock_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return $iterm }
  }
  return "NULL"
}

set ::em_supply 1.32
if {![info exists ::split_prefix]} { set ::split_prefix split }
set ::em_slew_span 0.60

proc clock_net_period {net} {
  set periods {}
  foreach clock [get_property [get_pins [pin_name [driver_of $net]]] clocks] {
    lappend periods [get_property $clock period]
  }
  if {![llength $periods]} { return "" }
  tcl::mathfunc::min {*}$periods
}

# Estimated RMS current in mA of a clock net driven by a cell, or "" when the
# net has no driver, no clock or no edge. A signal net is taken at a given
# period, two edges a period.
proc clock_net_rms {net {period ""}} {
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  if {$period eq ""} { set period [clock_net_period $net] }
  if {$period eq ""} { return "" }
  set sta_net [get_nets [$net getName]]
  set capacitance 0.0
  foreach scene [sta::scenes] {
    set capacitance [expr {max($capacitance, [$sta_net capacitance $scene max])}]
  }
  set slew [get_property [get_pins [pin_name $driver]] slew_min]
  if {$slew <= 0} { return "" }
  # The timer gives farads and ns: charge in pC, so that pC/ns is mA
  set charge [expr {$capacitance * 1e12 * $::em_supply}]
  set pulse [expr {$slew / $::em_slew_span}]
  set rate [expr {2.0 / $period}]
  expr {2.0 * $charge / $pulse * sqrt($rate * $pulse / 3.0)}
}

# ----------------------------------------------------------------------------
# Driver split
# ----------------------------------------------------------------------------
# The loads of a net are halved across the wider side of their spread, and
# one half moves to a copy of the driver placed beside it. The copy takes the
# same input, so the branch keeps its depth and the net above hardly grows;
# legalizing comes later. A driver whose input net is at the fanout limit
# is not copied.
proc split_clock_driver {net} {
  set driver [driver_of $net]
  set inst [$driver getInst]
  set loads [loads_of $net]
  if {[llength $loads] < 2} { return "" }
  set input [clock_input_of $inst]
  if {$input eq "NULL" || [llength [loads_of [$input getNet]]] >= $::fanout} { return "" }
  set points [lmap iterm $loads { concat [list $iterm] [location $iterm] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set far [lrange $points [expr {[llength $points] / 2}] end]

  set name [format "clkbuf_%s_%d" $::split_prefix $::split_id]
  set copy [odb::dbInst_create $::block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $::block [format "clknet_%s_%d" $::split_prefix $::split_id]]
  incr ::split_id
  $copy_net setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [output_of $copy] connect $copy_net
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach iterm [[$inst getMaster] getMTerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set supply [[$inst findITerm [$iterm getName]] getNet]
    if {$supply ne "NULL"} { [$copy findITerm [$iterm getName]] connect $supply }
  }
  return $copy
}

# Tree buffers whose nets exceed the bound are split, from the root down,
# until none does or a round splits nothing
proc bound_clock_currents {bound title} {
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach net [$::block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [driver_of $net]
      if {$driver eq "" || ![tree_buffer [$driver getInst]]} continue
      set current [clock_net_rms $net]
      if {$current ne "" && $current > $bound} {
        lappend over [list $net $current [late_arrival [[$driver getInst] findITerm A]]]
      }
    }
    if {![llength $over]} break
    set split 0
    foreach entry [lsort -real -index 2 $over] {
      if {[split_clock_driver [lindex $entry 0]] ne ""} { incr split }
    }
    incr total $split
    if {!$split} break
  }
  estimate_parasitics -placement
  set worst 0.0
  set left 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq ""} continue
    set current [clock_net_rms $net]
    if {$current eq ""} continue
    set worst [expr {max($worst, $current)}]
    if {$current > $bound} {
      incr left
      set driver [[driver_of $net] getInst]
      set input [clock_input_of $driver]
      set above [expr {$input eq "NULL" ? 0 : [llength [loads_of [$input getNet]]]}]
      puts [format "  over: %-40s %.3f mA, %s, %d loads, %d on the net above" [$net getName] $current \
        [[$driver getMaster] getName] [llength [loads_of $net]] $above]
    }
  }
  puts [format "Clock currents %s: %d drivers split, worst estimate %.3f mA against %.3f mA, %d nets over" \
    $title $total $worst $bound $left]
}

# Signal nets whose RMS current could pass a bound at any activity, taken as
# two edges in every cycle of the fastest clock
proc fast_signal_nets {bound} {
  set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    set current [clock_net_rms $net $period]
    if {$current ne "" && $current > $bound} { lappend nets $net }
  }
  return $nets
}
