# ============================================================================
# view_arcs.tcl : routed boundary timing at the views' operating point
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Conditions of the timing views
# ----------------------------------------------------------------------------
# Read as flow/views.tcl reads them: the corner's SPEF on both sides of the
# views' constraints, propagated clocks without source latency, no derates
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set out [open $::env(VIEW_ARCS_OUT) w]
puts $out "corner $corner"

proc value {object property} {
  set number [get_property $object $property]
  if {![string is double -strict $number] || abs($number) > 1e9} { return "-" }
  format %.5f $number
}

# ----------------------------------------------------------------------------
# Ports and their clocks
# ----------------------------------------------------------------------------
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

# An input takes the clock of the registers it reaches, an output the clock
# that launches it. An input without a clock of its own is asynchronous.
set inputs {}
set outputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} continue
  set ends [find_timing_paths -from $port -path_delay max]
  if {![llength $ends]} {
    puts $out "untimed $name input"
    continue
  }
  set end [lindex $ends 0]
  set launch [get_property $end startpoint_clock]
  lappend inputs $port [get_name [get_property $end endpoint_clock]] [expr {$launch eq "" || $launch eq "NULL"}]
}
foreach port [all_outputs] {
  set ends [find_timing_paths -to $port -path_delay max]
  if {![llength $ends]} {
    puts $out "untimed [get_full_name $port] output"
    continue
  }
  lappend outputs $port [get_name [get_property [lindex $ends 0] startpoint_clock]]
}

# ----------------------------------------------------------------------------
# Ports against an ideal clock edge at the clock pin
# ----------------------------------------------------------------------------
# A view's constraint is the data time at the pin against the clock edge at
# the clock pin, with no uncertainty. Each input is therefore given a zero
# delay from its clock, and an asynchronous input loses its delay bound so
# that its recovery check is timed against the clock edge as the view's is.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
foreach {port clock asynchronous} $inputs {
  set_input_delay 0 -clock $clock $port
  if {$asynchronous} {
    unset_path_exceptions -setup -from $port
  }
}

# ----------------------------------------------------------------------------
# Clock pins: insertion delay over every clocked pin
# ----------------------------------------------------------------------------
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock_pins -clock $clock]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_min_rise }]]
  foreach port [get_property $clock sources] {
    puts $out [format "clock %s %s slew %s tree %.5f %.5f" [get_full_name $port] $name \
      [value $port slew_max_rise] $earliest $latest]
  }
}

# ----------------------------------------------------------------------------
# Inputs: setup and hold margins
# ----------------------------------------------------------------------------
foreach {port clock asynchronous} $inputs {
  set period [get_property [get_clocks $clock] period]
  set margins {}
  foreach edge {rise fall} {
    set slack [value $port slack_max_$edge]
    lappend margins [expr {$slack eq "-" ? "-" : [format %.5f [expr {$period - $slack}]]}]
  }
  foreach edge {rise fall} {
    set slack [value $port slack_min_$edge]
    lappend margins [expr {$slack eq "-" ? "-" : [format %.5f [expr {-$slack}]]}]
  }
  puts $out [format "input %s %s slew %s setup %s %s hold %s %s" [get_full_name $port] $clock \
    [value $port slew_max_rise] {*}$margins]
}

# ----------------------------------------------------------------------------
# Outputs: clock to output at the constraints' load
# ----------------------------------------------------------------------------
foreach {port clock} $outputs {
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
  puts $out [format "output %s %s load %.6f late %s %s early %s %s" [get_full_name $port] $clock $load \
    [value $port arrival_max_rise] [value $port arrival_max_fall] \
    [value $port arrival_min_rise] [value $port arrival_min_fall]]
}
puts $out "end"
close $out
