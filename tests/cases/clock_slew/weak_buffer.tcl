# Bad case: the clock buffer with the longest output net becomes sg13g2_buf_1

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set chosen ""
set most 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $most} {
    set most $span
    set chosen $inst
  }
}
if {$chosen eq ""} {
  puts stderr "error: no buffer drives a clock net"
  exit 1
}

set weak [[ord::get_db] findMaster sg13g2_buf_1]
set was [[$chosen getMaster] getName]
$chosen swapMaster $weak
write_db $::env(CHECK_BAD_ODB)
set note [open $::env(CHECK_NOTE) w]
puts $note "[$chosen getName]/X"
close $note
puts [format "%s: %s to sg13g2_buf_1, output net spans %.1f um" [$chosen getName] $was [expr {$most / double([$block getDbUnitsPerMicron])}]]
