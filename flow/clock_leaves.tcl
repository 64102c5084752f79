# ============================================================================
# clock_leaves.tcl : own clock leaves of the lanes' write-back registers
# ============================================================================
source [file join [file dirname [info script]] groups.tcl]
set ::block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Register names as written in the RTL, without escapes and the suffix that
# synthesis gives flops, matched against patterns with literal brackets
proc plain_name {inst} { regsub {\$_.*$} [string map {\\ ""} [$inst getName]] "" }
proc glob_of {pattern} { string map {[ \\[ ] \\]} $pattern }

# ----------------------------------------------------------------------------
# Write-back registers
# ----------------------------------------------------------------------------
# The covariance floor ECO adds flops beside each lane's write-back register
# and hangs them on its clock leaves, which the tree must leave room on.
set registers {}
foreach inst [$::block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
  foreach pattern $::env(ECO_LEAF_REGISTERS) {
    if {[string match [glob_of $pattern] [plain_name $inst]]} {
      regexp {g_lane\[([0-9]+)\]} [plain_name $inst] -> lane
      dict lappend registers $lane $inst
      break
    }
  }
}
if {[dict size $registers] != 2} {
  utl::error FLW 941 "write-back registers found in [dict size $registers] lanes, 2 expected"
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# Each group gets a leaf buffer of its own at its centre. The tree builds down
# to these buffers and leaves the nets below them as they are.
set master  [[ord::get_db] findMaster $::env(ECO_LEAF_BUFFER)]
set leaves  {}
set index   0
dict for {lane members} $registers {
  set groups [compact_groups [lmap inst $members { concat $inst [center $inst] }] $::env(ECO_LEAF_SINKS)]
  foreach group $groups {
    set source [[[lindex $group 0] findITerm CLK] getNet]
    set buffer [odb::dbInst_create $::block $master "clkbuf_eco_leaf_$index"]
    set net    [odb::dbNet_create $::block "clknet_eco_leaf_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach register $group {
      set pin [$register findITerm CLK]
      $pin disconnect
      $pin connect $net
      lassign [center $register] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend leaves [$net getName]
    incr index
  }
  puts [format "Lane %s: %d write-back registers on %d leaves of at most %d sinks" \
    $lane [llength $members] [llength $groups] $::env(ECO_LEAF_SINKS)]
}

global_connect
detailed_placement
set_cts_config -skip_nets $leaves
