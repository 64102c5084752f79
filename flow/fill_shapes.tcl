# ============================================================================
# fill_shapes.tcl : fill of the GDS as one grounded net of the database
# ============================================================================
# Fill pieces become the special wires of one grounded net of their own. The
# extraction counts special wires as neighbours at ground, so each signal net
# sees the fill as a grounded conductor. The file holds one piece a line:
# layer and corners in database units.
proc add_fill_shapes {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block FILL_SHAPES]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign $line name x0 y0 x1 y1
    if {![info exists fill_layer($name)]} {
      set fill_layer($name) [$tech findLayer $name]
      if {$fill_layer($name) eq "NULL"} {
        error "fill layer $name is not in the technology"
      }
    }
    odb::dbSBox_create $wire $fill_layer($name) $x0 $y0 $x1 $y1 FILLWIRE
    incr count
  }
  close $channel
  if {$count == 0} {
    error "no fill piece in $path"
  }
  puts "fill shapes added: $count"
}
