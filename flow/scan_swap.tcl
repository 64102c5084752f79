# ============================================================================
# scan_swap.tcl : flops to scan flops, scan enable connected
# ============================================================================
set block [ord::get_db_block]

foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set scan_twin($plain) [[ord::get_db] findMaster $scan]
}

# The twins have two pins more, so each flop is rebuilt under its own name
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists scan_twin($name)]} continue
  set flop [$inst getName]
  set twin [odb::dbInst_create $block $scan_twin($name) "${flop}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  odb::dbInst_destroy $inst
  $twin rename $flop
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped, enable on $::env(SCAN_ENABLE_PORT)"

# Test pins free
# Sign-off holds each mode by case analysis. The layout times scan_en and
# test_mode as free inputs, so that repair also sees the shift paths at the
# functional clocks.
unset_case_analysis [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]
