# Lane fences dissolved before global routing

# Every logic cell is placed for good once the tree and its repairs are legal.
# The legalizer could not place antenna diodes beside lane cells while the
# exclusive regions stood (DPL-0036, run r07), and check_placement in this
# OpenROAD reads each fence member as misplaced (DPL-0008), in a group or in
# its region alone. So the fences are checked once more here, then their
# groups and regions are removed, and routing, fill and the final database go
# without.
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
