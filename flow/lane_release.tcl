# ============================================================================
# lane_release.tcl : lane regions lifted after global placement
# ============================================================================
# The placer keeps every other cell out of a region, buffers of repair and
# of the clock tree too. Once the lanes have their places, the regions are
# removed, so that legalization moves the lanes' cells little and new
# buffers can use the room left in them.
set block [ord::get_db_block]
set count 0
foreach region [$block getRegions] {
  set name [$region getName]
  foreach prefix [concat $::env(LANES) shared] {
    if {[string first [string trimright $prefix .] $name] != 0} continue
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
    incr count
    break
  }
}
puts "Lane regions removed: $count"
