# Supply check after the grid

# check_power_grid stops the flow on a supply net that is in pieces or leaves an
# instance unconnected.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  utl::error FLW 950 "[llength $unconnected] supply pins on no net, first [lrange $unconnected 0 9]"
}
puts "power grid: VDD and VSS connected"
