# ============================================================================
# check_views.tcl : hand-off views read back for timing
# ============================================================================
set design  $::env(DESIGN_NAME)
set stem    $::env(VIEW_DIR)/$design
set corners {fast typ slow}
set failed  0
proc fail {message} {
  puts "FAIL $message"
  set ::failed 1
}

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $stem.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$stem.lef holds no macro $design"
}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner ${stem}_$corner.lib
}

# ----------------------------------------------------------------------------
# Pins of the abstract against every timing view
# ----------------------------------------------------------------------------
set directions {}
set bits {}
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  lappend lef_pins $name
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit ""
  }
  dict set directions $base [string tolower [$term getIoType]]
  dict lappend bits $base $bit
}
set lef_pins [lsort $lef_pins]

foreach corner $corners {
  set cells [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cells] != 1} {
    fail "$corner: ${stem}_$corner.lib holds no cell $design"
    continue
  }
  set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cells] {get_name $pin}]]
  if {$lib_pins ne $lef_pins} {
    fail "$corner: the Liberty view's [llength $lib_pins] pins differ from the abstract's [llength $lef_pins]"
  }
}
if {$failed} {
  exit 1
}

# ----------------------------------------------------------------------------
# Block alone in a wrapper
# ----------------------------------------------------------------------------
set ports {}
set declarations {}
set connections {}
dict for {base direction} $directions {
  set indices [dict get $bits $base]
  set range ""
  if {[lindex $indices 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend ports $base
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper $::env(VIEW_CHECK_DIR)/${design}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${design}_wrapper

# ----------------------------------------------------------------------------
# Clock-to-output arcs
# ----------------------------------------------------------------------------
# One output of each interface, at no load and the fastest input slew. The
# arc must be there at every corner, and its latest delay must grow from the
# fast corner to the slow one. The timer prints each edge's delays as early
# and late pairs, one pair a corner.
set arcs {
  clk  turn_rate[0]
  clk  meas_valid
  clk  scan_out[0]
  pclk apb_ready
  pclk apb_rdata[0]
}
set lines [list [format "%-6s %-14s %8s %8s %8s" clock output {*}$corners]]
foreach {clock output} $arcs {
  with_output_to_variable text { report_edges -from u_block/$clock -to u_block/$output -digits 4 }
  set latest [lrepeat [llength $corners] ""]
  foreach {match delays} [regexp -all -inline -line {^\s*[\^v] -> [\^v] (\S+)$} $text] {
    set values [split $delays :]
    if {[llength $values] != 2 * [llength $corners]} {
      fail "$clock to $output: delays '$delays' do not hold one pair a corner"
      continue
    }
    for {set index 0} {$index < [llength $corners]} {incr index} {
      set late [lindex $values [expr {2 * $index + 1}]]
      if {[lindex $latest $index] eq "" || $late > [lindex $latest $index]} {
        lset latest $index $late
      }
    }
  }
  if {"" in $latest} {
    fail "no arc from $clock to $output"
    continue
  }
  lappend lines [format "%-6s %-14s %8.4f %8.4f %8.4f" $clock $output {*}$latest]
  if {!([lindex $latest 0] < [lindex $latest 1] && [lindex $latest 1] < [lindex $latest 2])} {
    fail "$clock to $output: [join $latest { ns, }] ns do not grow from the fast corner to the slow one"
  }
}
puts [join $lines \n]
set report [open $::env(VIEW_CHECK_DIR)/arcs.rpt w]
puts $report [join $lines \n]
close $report

if {$failed} {
  exit 1
}
puts "views read back: [llength $corners] corners, [llength $lef_pins] abstract pins in every view, [expr {[llength $arcs] / 2}] interface clock-to-output arcs growing with the corner"
