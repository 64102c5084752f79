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
set libraries [dict create slow {} fast {}]
foreach corner {slow fast} setting {EM_SLOW_LIBS EM_FAST_LIBS} {
  foreach lib $::env($setting) {
    set before [lmap library [get_libs -quiet *] { get_full_name $library }]
    read_liberty -corner $corner $lib
    foreach library [get_libs -quiet *] {
      if {[get_full_name $library] ni $before} { dict lappend libraries $corner [get_full_name $library] }
    }
  }
}

# The loads count the metal fill: the extraction of the filled layout, in
# which the fill is one grounded net
foreach corner {slow fast} {
  set spef [lindex [lsort [glob -nocomplain $::env(EM_PARASITICS)/${corner}_*_extracted.spef]] 0]
  if {$spef eq ""} {
    error "no SPEF of the $corner corner with fill in $::env(EM_PARASITICS)"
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
set pins_out [open $::env(EM_PINS) w]
puts $pins_out "net\tinstance\tpin\tcapacitance_f"
set written 0
set pin_lines 0
set pin_tables [dict create]
set port_caps [dict create]
dict for {kind objects} $drivers { foreach driver $objects {
  if {$kind eq "port"} {
    set net [get_nets -quiet [get_full_name $driver]]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net in {"" NULL} || [$net is_power] || [$net is_ground]} continue

  set capacitance [expr {max([$net capacitance $slow max], [$net capacitance $fast max])}]
  set corner [expr {[$net capacitance $slow max] >= [$net capacitance $fast max] ? "slow" : "fast"}]
  set net_name [string map {\\ {}} [get_full_name $net]]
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

  puts $out [join [list $net_name [string map {\\ {}} [get_full_name $driver]] \
                   $class $period $capacitance $slew [lindex $activity 0] [lindex $activity 2]] \t]
  incr written

  # Pin loads at the corner of the larger net load. Each cell pin takes the
  # library value of that corner, and the block's output ports share what
  # the timer's pin load holds beyond the cell pins (their set_load).
  if {[dict exists $pin_tables $net_name]} continue
  dict set pin_tables $net_name 1
  set scene [expr {$corner eq "slow" ? $slow : $fast}]
  set cell_total 0.0
  set ports {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    if {![dict exists $port_caps $corner $cell $port]} {
      set value ""
      foreach library [dict get $libraries $corner] {
        set lib_pin [get_lib_pins -quiet $library/$cell/$port]
        if {[llength $lib_pin]} {
          set value [[lindex $lib_pin 0] capacitance $scene max]
          break
        }
      }
      if {$value eq ""} {
        error "no $corner library holds the pin $cell/$port"
      }
      dict set port_caps $corner $cell $port $value
    }
    set value [dict get $port_caps $corner $cell $port]
    set cell_total [expr {$cell_total + $value}]
    puts $pins_out [join [list $net_name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $port $value] \t]
    incr pin_lines
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { lappend ports $port }
  }
  set wire [$net wire_capacitance $scene max]
  set rest [expr {$capacitance - $wire - $cell_total}]
  foreach port $ports {
    puts $pins_out [join [list $net_name PIN [string map {\\ {}} [get_full_name $port]] [expr {max($rest, 0.0) / [llength $ports]}]] \t]
    incr pin_lines
  }
} }
if {!$written} {
  error "no driven net found"
}
puts $out "end\t$written"
close $out
puts $pins_out "end\t$pin_lines"
close $pins_out
puts "EM NETS $written"
puts "EM PINS $pin_lines"
