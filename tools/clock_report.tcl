# ============================================================================
# clock_report.tcl : clock arrivals, leaves and SRAM readers, one corner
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

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------
# The registers that take a macro's read data are found from the netlist:
# every register data pin that a macro output reaches through buffers alone
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [[sta::sta_to_db_pin $pin] getInst] [get_full_name $pin]
}
set is_data_pin [dict create]
foreach pin [all_registers -data_pins] {
  dict set is_data_pin [sta::sta_to_db_pin $pin] 1
}
set ::is_buffer [dict create]
proc buffer_master {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::is_buffer $master]} {
    set cells [get_lib_cells -quiet */$master]
    dict set ::is_buffer $master [expr {[llength $cells] == 1 && [get_property $cells is_buffer]}]
  }
  dict get $::is_buffer $master
}

foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock] || ![dict exists $clock_pin_of $macro]} continue
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set takers [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $is_data_pin $iterm] && [dict exists $clock_pin_of $inst] && ![[$inst getMaster] isBlock]} {
        dict set takers [dict get $clock_pin_of $inst] 1
      } elseif {[buffer_master $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  foreach taker [dict keys $takers] {
    puts $out [format "read %s %s" [dict get $clock_pin_of $macro] $taker]
  }
}
puts $out "end"
close $out
