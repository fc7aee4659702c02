# Lane fences dissolved before fill

# Every logic cell is placed for good once routing is done, and check_placement in this
# OpenROAD reads each fence member as misplaced (DPL-0008), in a group or in
# its region alone. So the fences are checked once more here, then their
# groups and regions are removed, and fill and the final database go without.
source $::env(LIDAR_FLOW_DIR)/place/fences.tcl
::check_fences
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
  }
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
puts "fences: $released lane cells released, [llength [$block getRegions]] regions left"
