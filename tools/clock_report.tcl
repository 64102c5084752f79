# ============================================================================
# clock_report.tcl : clock arrivals and write-back leaves, one corner
# ============================================================================
# Runs in a layout session of one corner (CORNERS holds one name) on the
# routed database and its extracted parasitics. Without CLOCK_SPEF a stage
# before routing is read with estimated parasitics (CLOCK_PARASITICS is
# placement or global_routing).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
set routed [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(CLOCK_SPEF)
}
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {!$routed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$::env(CLOCK_PARASITICS)
}

# Arrivals are reported without the OCV derates of the constraints, so that
# skew is the spread of the tree itself
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

set corner [lindex $::env(CORNERS) 0]
set out [open $::env(CLOCK_OUT) w]
puts $out "corner $corner"
puts $out "parasitics [expr {$routed ? "extracted" : $::env(CLOCK_PARASITICS)}]"

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------
# Each sink is given with its leaf net and the clock gate above it, if any
proc gate_above {net} {
  if {[info exists ::gate_of($net)]} { return $::gate_of($net) }
  set gate "-"
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::env(CLOCK_GATE_PATTERN) $master]} {
      set gate [$inst getName]
    } elseif {[string match $::env(CLOCK_BUFFER_PATTERN) $master]} {
      set gate [gate_above [[$inst findITerm A] getNet]]
    }
  }
  set ::gate_of($net) $gate
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
    set net [$iterm getNet]
    puts $out [format "sink %s %s %s %s %s %s %s" $name $kind \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin] \
      [$net getName] [gate_above $net]]
  }
}

# ----------------------------------------------------------------------------
# Write-back register leaves
# ----------------------------------------------------------------------------
# Register names as written in the RTL, without escapes and the flop suffix,
# matched against the flow's patterns with literal brackets
proc plain_name {inst} { regsub {\$_.*$} [string map {\\ ""} [$inst getName]] "" }
proc glob_of {pattern} { string map {[ \\[ ] \\]} $pattern }

foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
  foreach pattern $::env(ECO_LEAF_REGISTERS) {
    if {![string match [glob_of $pattern] [plain_name $inst]]} continue
    regexp {g_lane\[([0-9]+)\]} [plain_name $inst] -> lane
    set net [$clock_pin getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    puts $out [format "leaf %s %s %d %s" $lane [$net getName] $sinks [plain_name $inst]]
    break
  }
}
puts $out "end"
close $out
