# Lane cells back into their channels
#
# The lane fences are dissolved before global routing, and the legalizer
# that places the antenna diodes may then push a lane cell over a channel's
# edge (run r07: u_prev_lane/write_data[30], 1.44 um east of the west lane
# channel). Each lane cell found outside its channel is moved here to the
# nearest free sites inside it, in a row of its own height and orientation.
# The channels are those of the floorplan: between the two SRAMs of a stack,
# as wide as the SRAMs. Repeaters, tie cells and antenna diodes may serve a
# lane from either side and are left where they are.

proc ::lane_channels {block} {
  set channels {}
  foreach {bottom top prefixes} {
    u_prev0 u_prev1 {u_prev_lane/}
    u_acc0 u_acc1 {u_acc_lane0/ u_acc_lane1/}
  } {
    set low [$block findInst $bottom/u_macro]
    set high [$block findInst $top/u_macro]
    if {$low eq "NULL" || $high eq "NULL"} {
      utl::error FLW 993 "no SRAM $bottom/u_macro or $top/u_macro for a lane channel"
    }
    set lbox [$low getBBox]
    set hbox [$high getBBox]
    lappend channels [list [$lbox xMin] [$lbox yMax] [$lbox xMax] [$hbox yMin] $prefixes]
  }
  return $channels
}

proc ::lane_member {inst prefixes} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(buf_|inv_|dlygate|tie|antenna|fill|decap)} [$master getName]]} {
    return 0
  }
  foreach prefix $prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}

# Returns the number of lane cells moved.
proc ::return_lane_cells {block} {
  set moved 0
  foreach channel [::lane_channels $block] {
    lassign $channel fx1 fy1 fx2 fy2 prefixes
    set outside {}
    set present {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < $fx2 && [$box xMax] > $fx1 && [$box yMin] < $fy2 && [$box yMax] > $fy1} {
        lappend present $inst
      }
      if {[::lane_member $inst $prefixes] &&
          ([$box xMin] < $fx1 || [$box xMax] > $fx2 || [$box yMin] < $fy1 || [$box yMax] > $fy2)} {
        lappend outside $inst
      }
    }
    foreach inst $outside {
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set best {}
      foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] < $fy1 || [$rbox yMin] + $height > $fy2 || [$rbox yMax] - [$rbox yMin] != $height} {
          continue
        }
        set site [expr {[[$row getSite] getWidth]}]
        set origin [$rbox xMin]
        # occupied spans in this row, inside the channel
        set spans {}
        foreach other $present {
          if {$other eq $inst} {
            continue
          }
          set obox [$other getBBox]
          if {[$obox yMin] < [$rbox yMax] && [$obox yMax] > [$rbox yMin]} {
            lappend spans [list [$obox xMin] [$obox xMax]]
          }
        }
        set first [expr {$origin + int(ceil(double(max($fx1, $origin) - $origin) / $site)) * $site}]
        for {set x $first} {$x + $width <= min($fx2, [$rbox xMax])} {incr x $site} {
          set free 1
          foreach span $spans {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {!$free} {
            continue
          }
          set cost [expr {abs($x - [$box xMin]) + abs([$rbox yMin] - [$box yMin])}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x [$rbox yMin] [$row getOrient]]
          }
        }
      }
      if {$best eq ""} {
        utl::error FLW 994 "no free sites in the lane channel for [$inst getName]"
      }
      lassign $best cost x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend present $inst
      puts [format "lane cells: %s moved %.2f um into its channel" [$inst getName] \
        [expr {$cost / double([$block getDbUnitsPerMicron])}]]
      incr moved
    }
  }
  return $moved
}
