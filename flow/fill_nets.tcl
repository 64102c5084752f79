# ============================================================================
# fill_nets.tcl : clock and setup-critical nets for the fill keep-out
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FILL_EXTRACT)

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
# As the sign-off times the block: the corner's parasitics, propagated
# clocks and 5% on-chip variation
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
source $::env(FILL_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Net list
# ----------------------------------------------------------------------------
# A net is kept when it carries a clock or its driver's worst setup slack is
# under the threshold
set threshold $::env(FILL_CRITICAL_SLACK)
if {![string is double -strict $threshold]} {
  utl::error FLW 990 "FILL_CRITICAL_SLACK '$threshold' is no slack in ns"
}
set out [open $::env(FILL_NETS) w]
set clocks 0
set critical 0
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$net getName]
  if {$type eq "CLOCK"} {
    puts $out "clock $name"
    incr clocks
    continue
  }
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst < $threshold} {
    puts $out [format "critical %s %.4f" $name $worst]
    incr critical
  }
}
close $out
puts "fill keep-out nets: $clocks clock, $critical under $threshold ns"
