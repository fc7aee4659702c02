# Timing of the placed design at one corner, with the clock tree once it is built

# One corner a session, as sign-off reads it: the SDC takes the aging derate from
# the corner's role, and scan_en is held by case analysis.
set corner $::env(LIDAR_CORNER)
source $::env(LIDAR_GRADE_TCL)
foreach lib $::grade(liberty,$corner) {
  read_liberty $lib
}
read_db $::env(LIDAR_ODB)
set ::env(SIGNOFF_ROLE) $::grade(role,$corner)
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(LIDAR_SCAN_EN_FREE)
set built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc flow/sdc/func.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set clocks [expr {$built ? "built clock tree" : "ideal clocks"}]

set check [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $::env(LIDAR_REPORT) w]
foreach out [list stdout $report] {
  puts $out "corner $corner, role $::grade(role,$corner), mode func, placement parasitics, $clocks"
}
close $report

sta::redirect_file_append_begin $::env(LIDAR_REPORT)
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end

set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set summary [format "timing: %s %s worst slack %.3f ns, TNS %.3f ns" $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst $total]
puts $summary
set report [open $::env(LIDAR_REPORT) a]
puts $report $summary
close $report
