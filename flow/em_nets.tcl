# ============================================================================
# em_nets.tcl : load, edge rate and activity of every driven net
# ============================================================================
read_db $::env(EM_DB)

# ----------------------------------------------------------------------------
# Corners and parasitics
# ----------------------------------------------------------------------------
# The charge comes from the larger load of the two corners, and the edge from
# the fast corner, so that each net gets its worst pulse.
define_corners slow fast
foreach lib $::env(EM_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(EM_FAST_LIBS) { read_liberty -corner fast $lib }

# A sign-off run that extracted only the typical corner leaves its SPEF for
# both corners
foreach corner {slow fast} {
  set spef [lindex [lsort [glob -nocomplain $::env(EM_PARASITICS)/${corner}_*.spef]] 0]
  if {$spef eq ""} {
    set spef [lindex [lsort [glob -nocomplain $::env(EM_PARASITICS)/typ_*.spef]] 0]
  }
  if {$spef eq ""} {
    error "no SPEF of the $corner or typical corner in $::env(EM_PARASITICS)"
  }
  puts "EM SPEF $corner $spef"
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

read_sdc $::env(EM_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
# The sign-off's own annotation of the workload run, sourced as its power
# session does
namespace eval ::so {}
source $::env(EM_ACTIVITY)

# ----------------------------------------------------------------------------
# One line per driver
# ----------------------------------------------------------------------------
# Capacitance is written in farads, slew in ns at the library's thresholds
# and density in transitions per second. The smallest slew over both corners
# is the fast corner's faster edge.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set drivers [dict create port [get_ports * -filter "direction == input"] \
                         pin [get_pins -hierarchical * -filter "direction == output"]]

set out [open $::env(EM_OUT) w]
puts $out "net\tdriver\tclass\tperiod_ns\tcapacitance_f\tslew_ns\tdensity\torigin"
set written 0
dict for {kind objects} $drivers { foreach driver $objects {
  if {$kind eq "port"} {
    set net [get_nets -quiet [get_full_name $driver]]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net in {"" NULL} || [$net is_power] || [$net is_ground]} continue

  set capacitance [expr {max([$net capacitance $slow max], [$net capacitance $fast max])}]
  set slew [get_property $driver slew_min]
  set activity [get_property $driver activity]

  # The timer keeps no activity on a macro's clocked outputs, so the
  # workload's own figure is taken there
  set name [string map {\\ {} / .} [get_full_name $driver]]
  if {[lindex $activity 2] ne "user" && [info exists ::so::activity($name)]} {
    set activity [list [lindex $::so::activity($name) 0] [lindex $::so::activity($name) 1] workload]
  }

  if {$kind eq "port"} {
    set periods [lmap clock [all_clocks] {
      if {[get_full_name $driver] ni [lmap source [get_property $clock sources] { get_full_name $source }]} continue
      get_property $clock period
    }]
  } else {
    set periods [lmap clock [get_property $driver clocks] { get_property $clock period }]
  }
  set class [expr {[llength $periods] ? "clock" : "signal"}]
  set period [expr {[llength $periods] ? [tcl::mathfunc::min {*}$periods] : "-"}]

  puts $out [join [list [string map {\\ {}} [get_full_name $net]] [string map {\\ {}} [get_full_name $driver]] \
                   $class $period $capacitance $slew [lindex $activity 0] [lindex $activity 2]] \t]
  incr written
} }
if {!$written} {
  error "no driven net found"
}
puts $out "end\t$written"
close $out
puts "EM NETS $written"
