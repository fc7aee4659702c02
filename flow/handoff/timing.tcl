# Constraints as sign-off reads them, and the timing model, at one corner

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

if {![info exists ::env(LIDAR_LIBERTY)]} {
  exit
}

# timing model
# The arcs carry the tree's insertion delay, so the source latency is zeroed
# to keep the chip's own latency out of them.
set_clock_latency -source 0 [all_clocks]
set raw $::env(LIDAR_LIBERTY).raw
write_timing_model -library_name lidar_seg_$corner -cell_name lidar_seg $raw
set file [open $raw]
set text [read $file]
close $file

# header, without paths or dates, so that two builds give the same text
set late [expr {1.0 + $::grade(ocv)}]
set aging [expr {$corner in $::grade(aging_roles) ? 1.0 + $::grade(aging) : 1.0}]
set libraries [lmap lib $::grade(liberty,$corner) {file rootname [file tail $lib]}]
set header [list \
  "/* lidar_seg timing model at $corner, made by make handoff (flow/handoff/timing.tcl) */" \
  "/*" \
  " * Mode $mode: flow/sdc/$mode.sdc with the grade settings of build/grade/grade.tcl." \
  " * Written by write_timing_model in OpenROAD from the routed database, with" \
  " * sign-off's extracted parasitics at this corner, over the kit's libraries" \
  {*}[lmap lib $libraries {string cat " *   " $lib}] \
  [format " * Derates: %.2f early on cells and nets, %.2f late on nets, %.4f late on cells." \
    [expr {1.0 - $::grade(ocv)}] $late [expr {$late * $aging}]] \
  " * Clock pins give the tree's insertion delay as min and max clock tree paths, and" \
  " * the port arcs count from the clock pin, so the clocks take no source latency." \
  " * The scan shift mode is not modelled." \
  " */"]

# The model lists VDD and VSS as signal inputs and leaves out the semicolon
# after its area, so we make them supply pins and add the semicolon.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  utl::error FLW 1002 "no nominal voltage in the model"
}
set supplies [format "  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" $volts]
set count 0
incr count [regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$supplies" text]
incr count [regsub {comment\s*: "";} $text "comment : \"lidar_seg, $mode mode, $corner corner, from the routed database\";" text]
incr count [regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set shape "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  incr count [regsub $shape $text "pg_pin($pin) {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]
}
if {$count != 5} {
  utl::error FLW 1003 "the model's text is not as expected, $count of 5 edits made"
}

set file [open $::env(LIDAR_LIBERTY) w]
puts $file [join $header \n]
puts -nonewline $file $text
close $file
file delete $raw
