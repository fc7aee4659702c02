# lidar_seg scan shift mode

if {[info exists ::env(LIDAR_GRADE_TCL)]} {
  source $::env(LIDAR_GRADE_TCL)
} else {
  source build/grade/grade.tcl
}

# clk, from the tester
set clk_period 40.0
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
# test_mode is high in scan shift, so the reset synchronizers are bypassed and the clock gates open
set_case_analysis 1 [get_ports test_mode]
# scan_en is high for the whole shift
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.030 [all_outputs]
set_load 0.060 [get_ports {obj_valid obj_data[*]}]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set budget 16.0

# streams and core reset
set clk_inputs [get_ports {rst_n test_mode ret_valid ret_data[*] lbl_ready obj_ready}]
set clk_outputs [get_ports {ret_ready lbl_valid lbl_data[*] obj_valid obj_data[*]}]
set_input_delay {*}$clk_edge -max $budget $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max $budget $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# ring
set ring_inputs [get_ports {ring_rst_n ring_sin ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_edge -max $budget $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max $budget [get_ports ring_sout]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_sout]

# scan, chains 0 to 7 on clk and chain 8 on ring_clk, scan_en on clk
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

# crossings between clk and ring_clk
# The tester runs both clocks without a fixed phase and no chain crosses between them.
# Functional crossings go through handshakes over three-stage synchronizers, so we
# bound each crossing to one period and check no hold across it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# clk to ring_clk has its bound above, and the handshake holds the data
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk, bounded as above
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk to clk has its bound above, and the handshake holds the data
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
