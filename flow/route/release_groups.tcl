# Lane cells from their groups to their regions

# Every cell is placed for good once fill is in. check_placement in this
# OpenROAD reports each group member as misplaced (DPL-0008) even inside its
# region, so the final database keeps the regions and their members without
# the groups, which it reads correctly.
source $::env(LIDAR_FLOW_DIR)/place/fences.tcl
::check_fences
set released 0
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      $region addInst $inst
      incr released
    }
  }
}
puts "fences: $released lane cells moved from their groups to their regions"

# the stock check, since the fence check above wants the groups
::check_placement_grouped -verbose
