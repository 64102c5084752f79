# ============================================================================
# slack.tcl : setup slack through the program decode
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics of the routed ECO revision
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extraction $::env(OBJECTS_DIR)/eco2_slack.spef
write_spef $extraction
read_spef $extraction
file delete $extraction

# ----------------------------------------------------------------------------
# Worst path through the driver and each load of every cone net
# ----------------------------------------------------------------------------
# One line per net and corner: slack, and the arrival at the driver on that
# path. Then one line per load pin and corner, after the word "pin": slack
# through that pin, and the arrival at it. A net or pin without a timed
# path is written with slack "none".
set channel [open $::env(ECO2_CONE)]
set nets [split [string trim [read $channel]] \n]
close $channel

set out [open $::env(ECO2_SLACK) w]
set untimed 0
foreach name $nets {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq ""} { utl::error FLW 981 "no net $name in the ECO database" }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { utl::error FLW 982 "net $name has [llength $driver] driver pins" }
  set driver_name [get_full_name $driver]
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -through $driver -scenes $corner -path_delay max -sort_by_slack \
                        -group_path_count 1] 0]
    if {$path eq ""} {
      puts $out "$name $corner none none"
      incr untimed
      continue
    }
    set arrival ""
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $driver_name} { set arrival [get_property $point arrival] }
    }
    if {$arrival eq ""} { utl::error FLW 983 "path through $driver_name does not pass it" }
    puts $out [format "%s %s %.4f %.4f" $name $corner [get_property $path slack] $arrival]
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set load_name [get_full_name $load]
    foreach corner $::env(CORNERS) {
      set path [lindex [find_timing_paths -through $load -scenes $corner -path_delay max -sort_by_slack \
                          -group_path_count 1] 0]
      if {$path eq ""} {
        puts $out "pin $load_name $corner none none"
        continue
      }
      set arrival ""
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $load_name} { set arrival [get_property $point arrival] }
      }
      if {$arrival eq ""} { utl::error FLW 989 "path through $load_name does not pass it" }
      puts $out [format "pin %s %s %.4f %.4f" $load_name $corner [get_property $path slack] $arrival]
    }
  }
}
close $out
puts "slack of [llength $nets] cone nets at $::env(CORNERS), $untimed without a timed path"
