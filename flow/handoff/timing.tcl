# Constraints as sign-off reads them, at one corner

# One corner a session, because the constraints set their derates from the
# corner's role and a session holds one set, so the slow corner's aging
# derate would land on the other corners too.
set corner $::env(LIDAR_CORNER)
set mode $::env(LIDAR_MODE)
source $::env(LIDAR_GRADE_TCL)
foreach lib $::grade(liberty,$corner) {
  read_liberty $lib
}
read_db $::env(LIDAR_ODB)

# Parasitics go in ahead of the constraints, because the port budgets count
# from the mean clock arrival at the registers.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(LIDAR_SPEF)] 1]
read_spef $::env(LIDAR_SPEF)
sta::set_path_divider /

set ::env(SIGNOFF_ROLE) $::grade(role,$corner)
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(LIDAR_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(LIDAR_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
