# ============================================================================
# clock_report.tcl : clock arrivals and write-back leaves, one corner
# ============================================================================
# Runs in a layout session of one corner (CORNERS holds one name) on the
# routed database and its extracted parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Arrivals are reported without the OCV derates of the constraints, so that
# skew is the spread of the tree itself
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

set corner [lindex $::env(CORNERS) 0]
set out [open $::env(CLOCK_OUT) w]
puts $out "corner $corner"

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    puts $out [format "sink %s %s %s %s %s" $name $kind \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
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
