# Timing models at one corner, late and early

# One corner a session, because the constraints set their derates from the
# corner's role and a session holds one set.
set corner $::env(LIDAR_CORNER)
source $::env(LIDAR_GRADE_TCL)
foreach lib $::grade(liberty,$corner) {
  read_liberty $lib
}
read_db $::env(LIDAR_ODB)

# OpenSTA adds a port's load to its net's parasitics as it reads them. A load
# set later took the place of the wire instead, so the parasitics are read
# again after every change of load.
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(LIDAR_SPEF)] 1]
  read_spef $::env(LIDAR_SPEF)
  sta::set_path_divider /
}
read_parasitics

# The chip drives the clock pins with its own tree, so the functional
# constraints leave out the clock ports' driving cell here. The arcs carry the
# tree's insertion delay, so the source latency is zeroed too.
set ::env(SIGNOFF_ROLE) $::grade(role,$corner)
set ::env(SIGNOFF_MODE) func
set ::env(LIDAR_TIMING_MODEL) 1
unset -nocomplain ::env(LIDAR_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# arcs and pin capacitances
# write_timing_model gives the arcs and pins that the chip needs, but its
# values leave out the derates and differ from the flat timing by up to a few
# tenths of a ns, so every port arc is measured again below and replaced.
set work $::env(LIDAR_LIBERTY).work
file mkdir $work
write_timing_model -library_name lidar_seg_$corner -cell_name lidar_seg $work/raw.lib
puts [exec python3 flow/handoff/port_arcs.py plan --raw $work/raw.lib --out $work/plan.txt]

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
set outputs {}
set inputs {}
set trees {}
set transitions {}
set channel [open $work/plan.txt]
foreach line [split [string trim [read $channel]] \n] {
  set rest [lassign $line kind pin]
  switch $kind {
    output {
      foreach load [lassign $rest clock] {
        dict lappend outputs $load [list $pin $clock]
      }
    }
    input {
      lappend inputs [list $pin {*}$rest]
    }
    clock {
      lappend trees $pin
    }
    transitions {
      dict set transitions $pin $rest
    }
  }
}
close $channel
set measured [open $work/measured.txt w]

proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

if {![dict exists $transitions data] || ![dict exists $transitions clock]} {
  utl::error FLW 1004 "the plan lists no input transitions"
}
# Every arc is measured at each transition of the clock pins, which the chip's
# tree drives.
set clock_ports [lmap pin $trees {dict get $ports $pin}]

# insertion delay, earliest and latest register clock pin
foreach clock_transition [dict get $transitions clock] {
  set_input_transition $clock_transition $clock_ports
  foreach pin $trees {
    set clock_pins [all_registers -clock [get_clocks $pin] -clock_pins]
    # The clocks have the default waveform, so a falling edge leaves the pin at half the period.
    foreach edge {rise fall} offset [list 0 [expr {[get_property [get_clocks $pin] period] / 2.0}]] {
      set early [lmap clock_pin $clock_pins {get_property $clock_pin arrival_min_$edge}]
      set late [lmap clock_pin $clock_pins {get_property $clock_pin arrival_max_$edge}]
      puts $measured [format "tree %s min %s %s %.6f" $pin $edge $clock_transition \
        [expr {[tcl::mathfunc::min {*}$early] - $offset}]]
      puts $measured [format "tree %s max %s %s %.6f" $pin $edge $clock_transition \
        [expr {[tcl::mathfunc::max {*}$late] - $offset}]]
    }
  }
}
foreach pin $trees {
  puts "model: [llength [all_registers -clock [get_clocks $pin] -clock_pins]] register clock pins on $pin"
}

# clock to output, at each load of the model's tables
set output_ports [lsort -unique [lmap pair [concat {*}[dict values $outputs]] {lindex $pair 0}]]
set output_ports [lmap pin $output_ports {dict get $ports $pin}]
dict for {load pairs} $outputs {
  set_load $load $output_ports
  read_parasitics
  foreach clock_transition [dict get $transitions clock] {
    set_input_transition $clock_transition $clock_ports
    foreach pair $pairs {
      lassign $pair pin clock
      set port [dict get $ports $pin]
      foreach analysis {min max} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -path_delay $analysis -from [get_clocks $clock] -${edge}_to $port]
          if {[llength $ends] > 0} {
            puts $measured "arrival $pin $clock $load $clock_transition $analysis $edge [ns [[lindex $ends 0] data_arrival_time]]"
          }
          puts $measured "slew $pin $load $clock_transition $analysis $edge [get_property $port slew_${analysis}_$edge]"
        }
      }
    }
  }
  puts "model: clock to output measured at a load of $load pF"
}

# setup and hold at the input pins, over the transitions at the pin and at its clock
# Each input is timed from a zero delay on its own clock, without the port
# budgets, the clock uncertainty or the bound on rst_n, so that an arc is the
# pin's own requirement: setup is the period less the slack, hold the negated
# slack. The constraints set no driving cell here, so the pins take each
# transition of the tables in turn, and the chip's driver counts only once, in
# the chip's own timing.
set_clock_uncertainty 0 [all_clocks]
unset_path_exceptions -from [get_ports rst_n]
foreach entry $inputs {
  lassign $entry pin clock check
  set_input_delay 0 -clock [get_clocks $clock] [dict get $ports $pin]
}
set data_inputs [all_inputs -no_clocks]
foreach clock_transition [dict get $transitions clock] {
  set_input_transition $clock_transition $clock_ports
  foreach transition [dict get $transitions data] {
    set_input_transition $transition $data_inputs
    foreach entry $inputs {
      lassign $entry pin clock check
      set port [dict get $ports $pin]
      set period [get_property [get_clocks $clock] period]
      set analysis [expr {$check eq "setup" ? "max" : "min"}]
      foreach edge {rise fall} {
        set ends [find_timing_paths -path_delay $analysis -${edge}_from $port -to [get_clocks $clock]]
        if {[llength $ends] == 0} {
          continue
        }
        set slack [ns [[lindex $ends 0] slack]]
        puts $measured [format "%s %s %s %s %s %s %.6f" $check $pin $clock $edge $transition $clock_transition \
          [expr {$check eq "setup" ? $period - $slack : -$slack}]]
      }
    }
  }
  puts "model: setup and hold measured at a clock transition of $clock_transition ns"
}
close $measured

puts [exec python3 flow/handoff/port_arcs.py splice --raw $work/raw.lib --measured $work/measured.txt \
  --library lidar_seg_$corner --late $work/late.lib --early $work/early.lib]

# header and supply pins
# The header has no paths or dates, so that two builds give the same text.
# The model lists VDD and VSS as signal inputs and leaves out the semicolon
# after its area, so we make them supply pins and add the semicolon.
set late [expr {1.0 + $::grade(ocv)}]
set aging [expr {$corner in $::grade(aging_roles) ? 1.0 + $::grade(aging) : 1.0}]
set libraries [lmap lib $::grade(liberty,$corner) {file rootname [file tail $lib]}]
proc finish {source target corner analysis} {
  global late aging libraries
  set file [open $source]
  set text [read $file]
  close $file
  set paths [expr {$analysis eq "late" ? "late paths (the latest register and the late derates)"
    : "early paths (the earliest register and the early derates)"}]
  set header [list \
    "/* lidar_seg timing model at $corner, $analysis, made by make handoff (flow/handoff/model.tcl) */" \
    "/*" \
    " * Functional mode: flow/sdc/func.sdc with the grade settings of build/grade/grade.tcl," \
    " * without the clock ports' driving cell. Arcs and pin capacitances from" \
    " * write_timing_model in OpenROAD; every port arc measured again by OpenSTA on the" \
    " * routed database with sign-off's extracted parasitics at this corner, over" \
    {*}[lmap lib $libraries {string cat " *   " $lib}] \
    [format " * Derates: %.2f early on cells and nets, %.2f late on nets, %.4f late on cells." \
      [expr {2.0 - $late}] $late [expr {$late * $aging}]] \
    " * They are inside the arcs, so the chip derates this cell no further." \
    " * Clock to output: $paths, at each transition of the clock pin and each load." \
    " * Setup and hold: from a zero input delay on the pin's clock, without clock" \
    " * uncertainty, over the transitions at the pin and at its clock pin. Clock" \
    " * tree paths: the earliest and latest register clock pin, over the clock" \
    " * pin's transition. The chip's driver on each pin is the chip's to time." \
    " * The scan shift mode is not modelled." \
    " */"]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    utl::error FLW 1002 "no nominal voltage in the model"
  }
  set supplies [format "  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" $volts]
  set count 0
  incr count [regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$supplies" text]
  incr count [regsub {comment\s*: "";} $text "comment : \"lidar_seg, functional mode, $corner corner, $analysis, from the routed database\";" text]
  incr count [regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text]
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set shape "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    incr count [regsub $shape $text "pg_pin($pin) {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]
  }
  if {$count != 5} {
    utl::error FLW 1003 "the model's text is not as expected, $count of 5 edits made"
  }
  set file [open $target w]
  puts $file [join $header \n]
  puts -nonewline $file $text
  close $file
}
finish $work/late.lib $::env(LIDAR_LIBERTY) $corner late
finish $work/early.lib $::env(LIDAR_LIBERTY_MIN) $corner early
# LIDAR_MODEL_KEEP keeps the raw model and the measurements for a look.
if {![info exists ::env(LIDAR_MODEL_KEEP)]} {
  file delete -force $work
}
