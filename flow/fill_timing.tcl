# ============================================================================
# fill_timing.tcl : worst slack of one mode and corner by parasitics
# ============================================================================
foreach library $::env(FILL_LIBS) {
  read_liberty $library
}
read_db $::env(FILL_DB)

proc read_parasitics {path} {
  set channel [open $path]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The sign-off parasitics are read ahead of the constraints, as the sign-off
# reads them, and the constraints are sourced from the project's root.
set variants $::env(FILL_SPEFS)
read_parasitics [dict get $variants signoff]

set ::clock_tree_built 1
set here [pwd]
cd $::env(FILL_ROOT)
source $::env(FILL_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Slack by parasitics
# ----------------------------------------------------------------------------
# The sign-off parasitics are read again at the end, and must give the first
# figures back, which shows that every read replaced the one before.
set out [open $::env(FILL_OUT) w]
foreach variant [concat [dict keys $variants] again] {
  if {$variant eq "again"} {
    read_parasitics [dict get $variants signoff]
  } elseif {$variant ne "signoff"} {
    read_parasitics [dict get $variants $variant]
  }
  foreach side {max min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set lines {}
    foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
      lappend lines [list [expr {[$end slack] * 1e9}] [$end check_role] [get_full_name [$end pin]]]
    }
    set endpoint [expr {[llength $lines] ? [lindex $lines 0 2] : "-"}]
    puts $out [format "worst %s %s %.6f %s" $variant $side $worst $endpoint]
    foreach line [lrange $lines 0 4] {
      puts $out [format "path %s %s %.6f %s %s" $variant $side {*}$line]
    }
  }
  flush $out
}
close $out
