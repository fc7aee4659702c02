# After the clock tree

# Port budgets count from the mean arrival of the built tree, so the SDC is read
# again with the tree marked built, and timing is repaired against it here.
# SDC_FILE is gone by this stage, hence our own variable.
set ::clock_tree_built 1
read_sdc $::env(LIDAR_SDC_FILE)
source $::env(LIDAR_FLOW_DIR)/cts/clock_fanout.tcl
estimate_parasitics -placement
report_clock_properties

source $::env(LIDAR_FLOW_DIR)/cts/gate_clock_balance.tcl
source $::env(LIDAR_FLOW_DIR)/cts/sram_clock_advance.tcl

# Setup is repaired in the functional view with scan_en held low, as after
# placement. Hold is repaired with it free, so that shift paths get their
# buffers too.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
if {[catch {detailed_placement} message]} {
  write_db $::env(RESULTS_DIR)/4_1_legalize_error.odb
  error $message
}
check_placement -verbose
estimate_parasitics -placement

source $::env(LIDAR_FLOW_DIR)/cts/trunk_rules.tcl
