# Parasitics of the routed layout at each corner, shared by the clock slew and port clock checks

source $::env(LIDAR_GRADE_TCL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# routed nets only
# Extraction leaves an unrouted net without parasitics and the timer would then
# take it as ideal, so every net with two or more pins must have a wire.
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  puts stderr "error: [llength $open] nets have no routed wire, for example [lrange $open 0 4]"
  exit 1
}

# kit via resistance
# The flow's setRC.tcl leaves a tenth of the kit's via resistance on the cut
# layers of the database, so the kit's tech LEF values are put back first, as
# sign-off does before its extraction.
set kit [odb::dbDatabase_create]
odb::read_lef $kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set kit_layer [[$kit getTech] findLayer [$layer getName]]
  if {$kit_layer eq "NULL"} {
    puts stderr "error: cut layer [$layer getName] is not in the kit's tech LEF"
    exit 1
  }
  $layer setResistance [$kit_layer getResistance]
}

# nominal extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc ground_capacitance {} {
  set total 0.0
  foreach net [[ord::get_db_block] getNets] {
    set total [expr {$total + [$net getTotalCapacitance]}]
  }
  return $total
}
set nominal [ground_capacitance]
if {$nominal <= 0.0} {
  puts stderr "error: the extraction gave no capacitance"
  exit 1
}

# one SPEF per corner
# Sign-off's max RC at slow and min RC at fast are its nominal extraction with
# every capacitance, ground and coupling, 12% higher or lower. Resistance is
# the same at all three corners, and so it is here.
set factors {slow 1.12 typical 1.0 fast 0.88}
set counts {}
foreach corner $::env(CHECK_CORNERS) {
  set factor [dict get $factors $::grade(role,$corner)]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  set ratio [expr {[ground_capacitance] / $nominal}]
  if {abs($ratio - $factor) > 0.001} {
    puts stderr [format "error: capacitance at %s is %.4f of nominal, not %.2f" $corner $ratio $factor]
    exit 1
  }

  set spef $::env(CHECK_SPEF_PREFIX)_$corner.spef
  file delete $spef
  write_spef $spef
  if {[catch {exec grep -c {^\*D_NET} $spef} nets] || $nets == 0} {
    puts stderr "error: $spef holds no net"
    exit 1
  }
  lappend counts $nets
  puts [format "%s: capacitance %.2f of nominal, %d nets, %s" $corner $ratio $nets $spef]
}
if {[llength [lsort -unique $counts]] != 1} {
  puts stderr "error: the corners' SPEF files hold different numbers of nets ($counts)"
  exit 1
}
