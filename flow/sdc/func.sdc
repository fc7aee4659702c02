# lidar_seg functional mode

if {[info exists ::env(LIDAR_GRADE_TCL)]} {
  source $::env(LIDAR_GRADE_TCL)
} else {
  source build/grade/grade.tcl
}

# clk
set clk_period 8.47
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring_clk
set ring_period 40.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# test_mode is held low in functional mode, so the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]
# The flow sets LIDAR_SCAN_EN_FREE to leave scan_en open, so that it repairs hold on
# shift paths too. Sign-off holds scan_en low here and high in scan_shift.
if {![info exists ::env(LIDAR_SCAN_EN_FREE)]} {
  # scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# grade
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}
set late_cell [expr {1.0 + $::grade(ocv)}]
if {$role in $::grade(aging_roles)} {
  set late_cell [expr {$late_cell * (1.0 + $::grade(aging))}]
}
set_timing_derate -early [expr {1.0 - $::grade(ocv)}] -cell_delay
set_timing_derate -early [expr {1.0 - $::grade(ocv)}] -net_delay
set_timing_derate -late $late_cell -cell_delay
set_timing_derate -late [expr {1.0 + $::grade(ocv)}] -net_delay
set_max_transition $::grade(max_transition) [current_design]
set_max_transition $::grade(max_clock_transition) -clock_path [all_clocks]

# drivers and loads
# The timing models leave every driver to the chip, which drives the clock pins
# with its own tree; their setup and hold tables run over the pin's transition.
if {![info exists ::env(LIDAR_TIMING_MODEL)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.030 [all_outputs]
set_load 0.060 [get_ports {obj_valid obj_data[*]}]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# return stream
set_input_delay {*}$clk_edge -max 3.4 [get_ports {ret_valid ret_data[*]}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$clk_edge -max 3.4 [get_ports ret_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports ret_ready]

# label stream
set_input_delay {*}$clk_edge -max 3.8 [get_ports lbl_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports lbl_ready]
set_output_delay {*}$clk_edge -max 3.8 [get_ports {lbl_valid lbl_data[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {lbl_valid lbl_data[*]}]

# object stream
set_input_delay {*}$clk_edge -max 4.2 [get_ports obj_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports obj_ready]
set_output_delay {*}$clk_edge -max 4.2 [get_ports {obj_valid obj_data[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {obj_valid obj_data[*]}]

# ring
set ring_inputs [get_ports {ring_rst_n ring_sin ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 16.0 [get_ports ring_sout]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_sout]

# scan, at 40% of the chain's clock
# scan_en is timed on clk alone. A second delay on ring_clk would make its 16 ns
# arrival a crossing into the clk registers when the flow leaves scan_en free.
set clk_scan [expr {ceil(0.4 * $clk_period * 1000.0) / 1000.0}]
set ring_scan [expr {ceil(0.4 * $ring_period * 1000.0) / 1000.0}]
set clk_chains {0 1 2 3 4 5 6 7}
set clk_scan_inputs [get_ports [concat scan_en [lmap chain $clk_chains {string cat scan_in\[$chain\]}]]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$clk_edge -max $clk_scan $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max $clk_scan $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs
set_input_delay {*}$ring_edge -max $ring_scan [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max $ring_scan [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# core reset
# rst_n is asynchronous to clk and enters through a three-stage synchronizer for both
# edges, so we bound its wire to one core period and leave hold to the synchronizer.
# The zero input delay only gives the bound a start, since OpenSTA leaves the
# synchronizer input unconstrained without one.
set_input_delay {*}$clk_edge 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n has no hold relation to clk, see the bound above. The flow keeps the
# check, since scan_shift times rst_n as a port of clk with no minimum delay
# (its hold at u_rst_core/stage1 failed by 0.18 ns in run r06).
if {![info exists ::env(LIDAR_SCAN_EN_FREE)]} {
  set_false_path -hold -from [get_ports rst_n]
}

# crossings between clk and ring_clk
# The clocks are asynchronous. Every crossing goes through a request and acknowledge
# handshake over three-stage synchronizers, with the data held steady while it is open,
# so we bound each crossing to one core period and check no hold across it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# clk to ring_clk has its bound above, and the handshake holds the data
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk, bounded as above
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk to clk has its bound above, and the handshake holds the data
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
