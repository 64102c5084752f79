# ============================================================================
# clock_rule.tcl : non-default rule of the clock nets
# ============================================================================
# Every clock net, from the root to the register leaves, is routed twice as
# wide and twice as far from its neighbours on Metal2 to Metal5, and lists
# the technology's two-cut vias. The router places single cuts, which the
# route stage replaces afterwards.
set block [ord::get_db_block]
if {[$block findNonDefaultRule $::env(CLOCK_RULE)] eq "NULL"} {
  set vias {}
  foreach via [[ord::get_db_tech] getVias] {
    if {[string match $::env(CLOCK_RULE_VIAS) [$via getName]]} { lappend vias [$via getName] }
  }
  create_ndr -name $::env(CLOCK_RULE) \
    -width   [list $::env(CLOCK_RULE_LAYERS) $::env(CLOCK_RULE_WIDTH)] \
    -spacing [list $::env(CLOCK_RULE_LAYERS) $::env(CLOCK_RULE_SPACING)] \
    -via     [lsort $vias]
}

set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL"} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $::env(CLOCK_RULE)} continue
  assign_ndr -ndr $::env(CLOCK_RULE) -net [$net getName]
  incr ruled
}
puts "Clock rule $::env(CLOCK_RULE): given to $ruled clock nets"

# Signal nets that could carry more RMS current than a wire of the layer's
# own width at a toggle in every cycle take the same rule. The estimate on
# placement lies below the routed load with fill, hence the lower bound.
source $::env(CLOCK_CURRENT_TCL)
estimate_parasitics -placement
set ruled 0
foreach net [fast_signal_nets $::env(SIGNAL_RULE_RMS)] {
  if {[$net getWire] ne "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
  assign_ndr -ndr $::env(CLOCK_RULE) -net [$net getName]
  incr ruled
}
puts "Clock rule $::env(CLOCK_RULE): given to $ruled signal nets"
