# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

set scan_masters {}
foreach pair $::env(SCAN_FLOP_MAP) { lappend scan_masters [lindex [split $pair :] 1] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend inputs $input }
      }
      if {[llength $inputs] != 1} { return "" }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# The cell that a net's value comes from, through buffers
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match $::env(SCAN_BUFFER_PATTERN) [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} { utl::error FLW 931 "no clock port found for [$inst getName]" }
  dict lappend flops $port $inst
  set domain($inst) $port
}

# A flop whose data comes straight from another domain or from a tie cell is
# the first stage of a synchronizer, and no chain may end on it.
foreach flop [concat {*}[dict values $flops]] {
  set source [source_of [[$flop findITerm D] getNet]]
  if {$source eq ""} {
    set first_stage($flop) 0
  } elseif {[info exists domain($source)]} {
    set first_stage($flop) [expr {$domain($source) ne $domain($flop)}]
  } else {
    set first_stage($flop) [string match $::env(SCAN_TIE_PATTERN) [[$source getMaster] getName]]
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each domain is cut into vertical slabs of equal flop count, one a chain.
# A chain runs down the west half of its slab and back up the east half, in
# bands about one flop spacing tall, so that both its ends lie north.
proc order_slab {slab} {
  set placed {}
  foreach flop $slab { lappend placed [concat $flop [location $flop]] }
  set placed [lsort -real -index 1 $placed]
  set half   [expr {[llength $placed] / 2}]
  set order  {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {down up} {
    if {![llength $part]} continue
    set xs [lsort -real [lmap entry $part {lindex $entry 1}]]
    set ys [lsort -real [lmap entry $part {lindex $entry 2}]]
    set area [expr {max(1.0, ([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0]))}]
    set band [expr {max(1.0, sqrt($area / [llength $part]))}]
    set banded {}
    foreach entry $part {
      lassign $entry flop x y
      set index [expr {int(floor($y / $band))}]
      if {$direction eq "down"} { set index [expr {-$index}] }
      set sweep [expr {$index % 2 ? -$x : $x}]
      lappend banded [list $flop $index $sweep]
    }
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $banded]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

set chains {}
foreach assignment $::env(SCAN_CLOCK_CHAINS) {
  lassign [split $assignment :] clock count
  if {![dict exists $flops $clock]} { utl::error FLW 932 "no flops on clock $clock" }
  set members [dict get $flops $clock]
  set placed {}
  foreach flop $members { lappend placed [list $flop [lindex [location $flop] 0]] }
  set members [lmap entry [lsort -real -index 1 $placed] {lindex $entry 0}]
  set total [llength $members]
  for {set slab 0} {$slab < $count} {incr slab} {
    set first [expr {$slab * $total / $count}]
    set last  [expr {($slab + 1) * $total / $count - 1}]
    lappend chains [order_slab [lrange $members $first $last]]
  }
  dict unset flops $clock
}
if {[dict size $flops]} { utl::error FLW 933 "flops on clocks without chains: [dict keys $flops]" }
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  utl::error FLW 934 "[llength $chains] chains made, $::env(SCAN_CHAINS) planned"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$flop getName]"]
    $q connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  # The last flop must not be a synchronizer's first stage
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && $first_stage([lindex $chain $end])} { incr end -1 }
  if {$end < 0} { utl::error FLW 935 "chain $index holds only synchronizer first stages" }
  set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

  # Scan input: the port's net, or the net behind its port buffer
  set in_net [[$::block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"] getNet]
  set loads {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [string match $::env(SCAN_BUFFER_PATTERN) [[[lindex $loads 0] getMaster] getName]]} {
    set in_net [[[lindex $loads 0] findITerm X] getNet]
  }

  set previous $in_net
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop]
  }

  # Scan output: the port buffer is driven from the last flop. Where the
  # port was tied low with no buffer, the tie goes and a buffer takes over.
  set port    [$::block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
  set out_net [$port getNet]
  set driver  [driver_of $out_net]
  if {$driver ne "" && [string match $::env(SCAN_BUFFER_PATTERN) [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match $::env(SCAN_TIE_PATTERN) [[$tie getMaster] getName]] && [[$tie findITerm [[$driver getMTerm] getName]] getNet] eq "NULL"} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "scan_out_buffer_$index"]
    [$buffer findITerm X] connect $out_net
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$::block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
  }
  set buffer_input [$buffer findITerm A]
  set tied [$buffer_input getNet]
  if {$tied ne "NULL"} { $buffer_input disconnect }
  $buffer_input connect $previous

  # The tie cell that held the port low goes once it drives nothing
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match $::env(SCAN_TIE_PATTERN) [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }

  puts [format "Scan chain %2d: %5d flops on %s" $index [llength $chain] $domain([lindex $chain 0])]
  incr index
}
