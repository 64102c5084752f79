# ============================================================================
# crossings.tcl : stage time of the register groups that cross into the lanes
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc group_cells {group} {
  set pattern [string map {[ \\[ ] \\]} $group]
  concat [get_cells "${pattern}\\\[*"] [get_cells "${pattern}\$*"]
}

# Logic and wire time runs from the launching register's output to the
# capturing register's data pin
set input [open $::env(CROSSINGS)]
set output [open $::env(CROSSINGS_OUT) w]
foreach line [split [read $input] \n] {
  if {[llength $line] < 2} continue
  lassign $line source sink source_bits sink_bits distance
  set from [group_cells $source]
  set to   [group_cells $sink]
  if {![llength $from] || ![llength $to]} {
    puts $output "$source $sink missing"
    continue
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts $output "$source $sink unconstrained"
    continue
  }
  set path   [lindex $paths 0]
  set points [get_property $path points]
  set launch [get_property [lindex $points 1] arrival]
  puts $output [format "%-48s %-48s %4d %4d %6.0f %6.3f %6.3f" $source $sink $source_bits $sink_bits $distance \
    [expr {[get_property $path arrival] - $launch}] [get_property $path slack]]
}
close $input
close $output
