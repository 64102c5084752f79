# ============================================================================
# stage_report.tcl : timing, size and routing figures of one stage
# ============================================================================
# Reads a stage's database in a session of its own and times it with the
# project's constraints, in both modes at every corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block   [ord::get_db_block]
set stage   $::env(REPORT_STAGE)
set lines   {}
proc note {args} {
  lappend ::lines [format {*}$args]
  puts [lindex $::lines end]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Placed stages are estimated, global routes estimated along their routes,
# detailed routes extracted
set ::clock_tree_built [expr {$::env(REPORT_PARASITICS) ne "placement"}]
switch $::env(REPORT_PARASITICS) {
  placement      { set parasitics {estimate_parasitics -placement} }
  global_routing { set parasitics {estimate_parasitics -global_routing} }
  extraction     {
    set spef $::env(OBJECTS_DIR)/$stage.spef
    set parasitics {extract_parasitics -ext_model_file $::env(RCX_RULES); write_spef $spef; read_spef $spef}
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Worst slack and the sum of the negative ones, in ns
proc slacks {corner delay} {
  set worst ""
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set total 0.0
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  list $worst $total
}

note "%-10s %-6s %-6s %9s %10s %9s %10s" stage mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"
foreach mode $::env(REPORT_MODES) {
  lassign [split $mode :] name constraints
  source $constraints
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  eval $parasitics
  foreach corner $::env(CORNERS) {
    lassign [slacks $corner max] setup_wns setup_tns
    lassign [slacks $corner min] hold_wns hold_tns
    note "%-10s %-6s %-6s %9.3f %10.2f %9.3f %10.2f" $stage $name $corner $setup_wns $setup_tns $hold_wns $hold_tns
  }
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set fill 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match $::env(REPORT_FILL_PATTERN) [$master getName]]} {
    incr fill
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note "%-10s cells %d, fill %d, cell area %.0f um2, utilization %.1f %% (cells and SRAMs over the core)" \
  $stage $cells $fill $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc log_text {name} {
  set path $::env(LOG_DIR)/$name.log
  if {![file exists $path]} { return "" }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
# Overflow as the last congestion report of the stage lists it: gcell edges
# at or over their adjusted capacity, and the tracks that they lack
if {$::env(REPORT_PARASITICS) eq "global_routing"} {
  set edges 0
  set tracks 0
  foreach name {congestion_post_recover_power congestion_post_repair_timing congestion} {
    set path $::env(REPORTS_DIR)/$name.rpt
    if {![file exists $path]} continue
    set file [open $path]
    foreach {all congestion} [regexp -all -inline {congestion:([0-9]+)} [read $file]] {
      incr edges
      incr tracks $congestion
    }
    close $file
    break
  }
  note "%-10s global route overflow: %d gcell edges over their adjusted capacity, %d tracks in all" $stage $edges $tracks
}
if {$::env(REPORT_PARASITICS) eq "extraction"} {
  set markers 0
  set drc $::env(REPORTS_DIR)/5_route_drc.rpt
  if {[file exists $drc]} {
    set file [open $drc]
    set markers [regexp -all {violation type} [read $file]]
    close $file
  }
  note "%-10s router DRC markers %d, antenna violations %d" $stage $markers [check_antennas]
}

# ----------------------------------------------------------------------------
# Run time
# ----------------------------------------------------------------------------
foreach log $::env(REPORT_LOGS) {
  if {[regexp {Elapsed time: ([0-9:.]+)} [log_text $log] -> elapsed]} {
    note "%-10s run time of %s: %s" $stage $log $elapsed
  }
}

set file [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
puts $file [join $lines \n]
close $file
