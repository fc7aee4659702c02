# Antenna diodes at the SRAMs

# The SRAM abstracts carry no antenna areas, so check_antennas and the repair
# after routing cannot see a long wire into an SRAM input, or from an SRAM
# output into a gate. Each such net gets an sg13g2_antennanp beside the SRAM
# pin, and each gate that an SRAM output drives gets one beside it.
set ::macro_diode_count 0
set block [ord::get_db_block]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {2 * $site_height}]
proc ::add_diode {net x y} {
  set name "macro_diode_$::macro_diode_count"
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::macro_diode_count
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # beside the pin, just outside the macro edge that it sits on
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
      set best {}
      foreach {distance point} $edges {
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $point]
        }
      }
      ::add_diode $net {*}[lindex $best 1]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        set location [[$load getInst] getLocation]
        ::add_diode $net [lindex $location 0] [lindex $location 1]
      }
    }
  }
}
puts "macro antennas: $::macro_diode_count diodes at the SRAM pins and the gates they drive"

global_connect
detailed_placement
check_placement -verbose
