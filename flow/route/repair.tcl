# Repair on global-route parasitics

# The stock repair at this stage times setup with scan_en free, so the repair
# would spend itself on the scan_en tree against a clk cycle that shift never
# runs at. We repair here instead, as after the tree: setup with scan_en held
# low, hold with it free.
proc ::grt_figures {tag} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "grt repair %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    $tag $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Metal5 signal wires on this block run between the macro grid's Metal5
# straps and under the TopMetal1 straps. Sign-off's slow-corner extraction of
# the r08 base layout gave 0.18 fF/um on Metal5 (least squares over 26,722
# routed nets) against the platform's 0.086, and nets routed mostly on Metal5
# carried 2.0 times the estimated capacitance, while those on Metal2 to Metal4
# agreed within 16% (run r09).
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.80E-04

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
::grt_figures before

repair_design -verbose -slew_margin $::env(LIDAR_GRT_SLEW_MARGIN) -cap_margin $::env(LIDAR_GRT_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
::grt_figures "after repair_design"

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(LIDAR_GRT_SETUP_MARGIN) -repair_tns $::env(LIDAR_GRT_TNS_PERCENT) -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# diodes for the nets that the repairs added or moved
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log

estimate_parasitics -global_routing
::grt_figures after
