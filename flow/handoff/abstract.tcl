# Abstract of the final layout

read_db $::env(LIDAR_ODB)
set block [ord::get_db_block]

# supply straps above Metal5
# The abstract leaves TopMetal1 open apart from the supply pins, so every shape
# there must belong to VDD or VSS. Shapes on TopMetal2 show up as obstructions
# and are caught by abstract_lef.py.
set strays {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal1" && [$net getSigType] ni {POWER GROUND}} {
        lappend strays [$net getName]
      }
    }
  }
}
if {[llength $strays] > 0} {
  utl::error FLW 1001 "nets other than the supplies on TopMetal1: [lsort -unique $strays]"
}

write_abstract_lef -bloat_occupied_layers $::env(LIDAR_LEF)
