# ============================================================================
# pins.tcl : port placement on the north and south edges
# ============================================================================
set ::block [ord::get_db_block]
set dbu      [$::block getDbUnitsPerMicron]
set die      [$::block getDieArea]
set die_urx  [expr {double([$die xMax]) / $dbu}]
set die_ury  [expr {double([$die yMax]) / $dbu}]
set core     [$::block getCoreArea]
set core_ury [expr {double([$core yMax]) / $dbu}]
set ::layer  $::env(PIN_LAYER)
set ::track  0.48

# Ports in the order given, buses from bit 0 up
proc ports_of {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} { utl::error FLW 911 "no port named $name" }
    foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
  }
  return $ports
}

proc put {port x y} {
  set x [expr {round($x / $::track) * $::track}]
  place_pin -pin_name $port -layer $::layer -location [list $x $y] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# Samples, turnaround word and measurement stream from west to east, with a
# wider space where the interface changes. The row is centred on the edge.
set south  [ports_of $::env(SOUTH_PINS)]
set pitch  $::env(SOUTH_PIN_PITCH)
set spaced {}
set span   0.0
set last   ""
foreach port $south {
  set interface [lindex [split $port _] 0]
  if {$last ne "" && $interface ne $last} { set span [expr {$span + $::env(SOUTH_GROUP_SPACE)}] }
  lappend spaced [list $port $span]
  set span [expr {$span + $pitch}]
  set last $interface
}
set start [expr {($die_urx - $span + $pitch) / 2}]
foreach entry $spaced {
  lassign $entry port offset
  put $port [expr {$start + $offset}] 0
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# The north pins sit over the gap in the row of filter banks. The clock pin
# goes as near the middle of the edge as the gap allows, with the pins listed
# before it to its west and the rest to its east. Where the gap is narrower
# than the row at its usual pitch, the pitch shrinks to whole tracks.
set north [ports_of $::env(NORTH_PINS)]
set clock [lsearch -exact $north $::env(CLOCK_PIN)]
set halo  [lindex $::env(MACRO_PLACE_HALO) 0]

set covered {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {double([$box yMax]) / $dbu + $halo < $core_ury} continue
  lappend covered [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set gap_start 0.0
set gap_end   0.0
set position  0.0
foreach span [concat [lsort -real -index 0 $covered] [list [list $die_urx $die_urx]]] {
  lassign $span from to
  if {$from - $position > $gap_end - $gap_start} {
    set gap_start $position
    set gap_end   $from
  }
  set position [expr {max($position, $to)}]
}
set pitch $::env(NORTH_PIN_PITCH)
set room  [expr {$gap_end - $gap_start - 2 * $halo}]
if {([llength $north] - 1) * $pitch > $room} {
  set pitch [expr {floor($room / ([llength $north] - 1) / $::track + 1e-6) * $::track}]
  puts [format "North pin pitch cut to %.2f um to fit the gap" $pitch]
}
if {$pitch < 2 * $::track} {
  utl::error FLW 914 [format "north gap of %.1f um cannot hold %d pins" [expr {$gap_end - $gap_start}] [llength $north]]
}
set west_extent [expr {$clock * $pitch + $halo}]
set east_extent [expr {([llength $north] - 1 - $clock) * $pitch + $halo}]
set clock_x [expr {min(max($die_urx / 2, $gap_start + $west_extent), $gap_end - $east_extent)}]
if {$clock_x - $west_extent < $gap_start - 1e-3} {
  utl::error FLW 912 [format "north pins need %.1f um, the gap is %.1f um" \
    [expr {$west_extent + $east_extent}] [expr {$gap_end - $gap_start}]]
}
puts [format "North gap %.1f to %.1f um, clock pin at %.1f um" $gap_start $gap_end $clock_x]

set index 0
foreach port $north {
  put $port [expr {$clock_x + ($index - $clock) * $pitch}] $die_ury
  incr index
}

# Every port has its place
foreach bterm [$::block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni [concat $south $north]} {
    utl::error FLW 913 "port [$bterm getName] is on neither edge list"
  }
}
