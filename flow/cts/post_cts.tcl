# After the clock tree

# Port budgets count from the mean arrival of the built tree, so the SDC is read
# again with the tree marked built, and timing is repaired against it here.
# SDC_FILE is gone by this stage, hence our own variable.
set ::clock_tree_built 1
read_sdc $::env(LIDAR_SDC_FILE)
estimate_parasitics -placement
report_clock_properties
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
