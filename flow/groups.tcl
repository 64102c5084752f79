# ============================================================================
# groups.tcl : compact groups of placed objects
# ============================================================================
# Points {object x y} are cut into groups of at most size objects. The set is
# halved along its longer side, each half in proportion to the groups that it
# takes, until every part is small enough.
proc compact_groups {points size} {
  set count [llength $points]
  if {$count <= $size} { return [list [lmap point $points { lindex $point 0 }]] }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {$count * ($groups / 2) / $groups}]
  concat [compact_groups [lrange $sorted 0 $first-1] $size] [compact_groups [lrange $sorted $first end] $size]
}
