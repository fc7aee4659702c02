# Fence upkeep before legalization

# Repair and clock buffers join no group, and the detailed placer refuses a
# non-member inside an exclusive fence (DPL-0036). It also cannot move a cell
# left over one of the two macros beside a fence, because no free row lies within
# its reach there. Before every legalization in this session, each such repeater,
# tie cell or antenna diode is handed to the fence, whose reach here includes the macros that
# face it. Logic cells are moved out instead, by evict_from_fences.
# A member left over a macro or across a side of the fence is moved onto the
# fence's nearer edge, so that the legalizer starts it inside its region. One
# hold buffer across the west side of east_lanes sent the whole group to the
# legalizer's fallback, which moved lane cells up to 244 um (trial t20).
proc ::is_repeater {master} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate|tie|antenna)} [$master getName]]
}

proc ::fence_upkeep {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set macro [$inst getBBox]
        set near [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
        if {[$macro xMin] < $x2 && [$macro xMax] > $x1 &&
            (abs([$macro yMax] - [$box yMin]) <= $near || abs([$macro yMin] - [$box yMax]) <= $near)} {
          set y1 [expr {min($y1, [$macro yMin])}]
          set y2 [expr {max($y2, [$macro yMax])}]
        }
      }
      lappend fences [list $x1 $y1 $x2 $y2 [lindex $groups 0] [$box yMin] [$box yMax]]
    }
  }
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![::is_repeater [$inst getMaster]] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x1 y1 x2 y2 group bottom top
      if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
        continue
      }
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr added
      } elseif {[$inst getGroup] ne $group} {
        break
      }
      set left [$box xMin]
      set low [$box yMin]
      if {$left < $x1} {
        set left $x1
      } elseif {[$box xMax] > $x2} {
        set left [expr {$x2 - [$box getDX]}]
      }
      if {$low < $bottom} {
        set low $bottom
      } elseif {[$box yMax] > $top} {
        set low [expr {$top - [$box getDY]}]
      }
      if {$left != [$box xMin] || $low != [$box yMin]} {
        $inst setLocation $left $low
        incr moved
      }
      break
    }
  }
  puts "fences: $added repeaters inside a fence or over its macros handed to it, $moved moved onto it"
}

# The global placer keeps fence members in, but lets other cells drift into an
# exclusive fence. Each such logic cell is moved just past the fence's open end,
# the one away from the core edge, for the legalizer to settle.
proc ::evict_from_fences {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($::env(LIDAR_MACRO_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set moved 0
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      set toward_east [expr {[$box xMin] <= [$core xMin]}]
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [::is_repeater [$inst getMaster]] ||
            [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
          continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
          continue
        }
        set x [expr {$toward_east ? [$box xMax] + $halo : [$box xMin] - $halo - [$cell getDX]}]
        $inst setLocation $x [$cell yMin]
        incr moved
      }
    }
  }
  puts "fences: $moved logic cells moved out of the fences"
}

if {[info commands ::detailed_placement_unfenced] eq ""} {
  rename ::detailed_placement ::detailed_placement_unfenced
  proc ::detailed_placement {args} {
    ::fence_upkeep
    uplevel 1 [list ::detailed_placement_unfenced {*}$args]
  }
}

# Every group member must lie inside its region, and no other cell but fill
# inside an exclusive one.
proc ::check_fences {} {
  set block [ord::get_db_block]
  set problems {}
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set cell [$inst getBBox]
        set inside 0
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {[$cell xMin] >= $x1 && [$cell xMax] <= $x2 && [$cell yMin] >= $y1 && [$cell yMax] <= $y2} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend problems "[$inst getName] lies outside [$region getName]"
        }
      }
    }
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" ||
          [regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} {
        continue
      }
      set cell [$inst getBBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
          lappend problems "[$inst getName] intrudes into [$region getName]"
        }
      }
    }
  }
  if {[llength $problems] > 0} {
    utl::error FLW 990 "[llength $problems] fence violations, first [lrange $problems 0 4]"
  }
  puts "fences: every lane cell inside its fence, no other cell inside"
}

# check_placement in this OpenROAD reports every group member as misplaced
# (DPL-0008), even inside its region, while the legalizer needs the groups. So
# the fences are checked above, and check_placement runs with the members moved
# from their groups to their regions, which it reads correctly.
if {[info commands ::check_placement_grouped] eq ""} {
  rename ::check_placement ::check_placement_grouped
  proc ::check_placement {args} {
    ::check_fences
    set moved {}
    foreach region [[ord::get_db_block] getRegions] {
      foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
          $group removeInst $inst
          $region addInst $inst
          lappend moved $region $group $inst
        }
      }
    }
    set code [catch {uplevel 1 [list ::check_placement_grouped {*}$args]} result options]
    foreach {region group inst} $moved {
      $region removeInst $inst
      $group addInst $inst
    }
    return -options $options $result
  }
}
