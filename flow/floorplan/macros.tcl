# Macro placement, lane fences and channel blockages

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set west_channel $::env(LIDAR_WEST_CHANNEL)
set east_channel $::env(LIDAR_EAST_CHANNEL)
set south_gap_min $::env(LIDAR_SOUTH_GAP_MIN)
set stack_gap $::env(LIDAR_STACK_GAP)

# macros by wrapper
set ::macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    dict set ::macros [lindex [split [$inst getName] "/."] 0] $inst
  }
}
foreach wrapper {u_elev u_prev0 u_prev1 u_parent0 u_parent1 u_acc0 u_acc1 u_acc2} {
  if {![dict exists $::macros $wrapper]} {
    utl::error FLW 930 "no kit macro found under $wrapper"
  }
}
if {[dict size $::macros] != 8} {
  utl::error FLW 931 "expected 8 macros, found [dict keys $::macros]"
}

proc ::macro_size {wrapper} {
  set master [[dict get $::macros $wrapper] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Places a macro by its lower-left corner in core coordinates, on the manufacturing grid.
proc ::place_macro_at {wrapper x y orientation} {
  set inst [dict get $::macros $wrapper]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set x_dbu [expr {[$core xMin] + round($x * $dbu / $grid) * $grid}]
  set y_dbu [expr {[$core yMin] + round($y * $dbu / $grid) * $grid}]
  $inst setOrient $orientation
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-10s %-3s at %9.2f %9.2f  (%s)" $wrapper $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [[$inst getMaster] getName]]
}

lassign [::macro_size u_prev0] stack_width stack_height
set elev_height [lindex [::macro_size u_elev] 1]
lassign [::macro_size u_parent0] parent_width parent_height
set east_x [expr {$core_width - $stack_width}]
set west_upper_y [expr {$stack_height + $west_channel}]
set east_upper_y [expr {$stack_height + $east_channel}]
# The top macro of each stack stands a gap above the one below: abutted, their
# edge shapes broke Metal2, Metal4 and NWell spacing and shorted their Metal4
# supply pins (run r06).
set west_top_y [expr {$west_upper_y + $stack_height + $stack_gap}]
set east_top_y [expr {$east_upper_y + $stack_height + $stack_gap}]
set stacks_height [expr {max($west_top_y + $elev_height, $east_top_y + $stack_height)}]
if {$stacks_height > $core_height} {
  utl::error FLW 932 "the macro stacks need $stacks_height um of a [format %.0f $core_height] um core"
}

# west stack: previous column and elevation table, pins toward the lane channel and the north band
::place_macro_at u_prev0 0.0 0.0 MX
::place_macro_at u_prev1 0.0 $west_upper_y R0
::place_macro_at u_elev 0.0 $west_top_y MX

# east stack: accumulators, pins toward the lane channel and the north band
::place_macro_at u_acc0 $east_x 0.0 MX
::place_macro_at u_acc1 $east_x $east_upper_y R0
::place_macro_at u_acc2 $east_x $east_top_y MX

# parent copies between the stacks, side by side when the south row fits
set span [expr {$east_x - $stack_width}]
set side_gap [expr {($span - 2.0 * $parent_width) / 3.0}]
set blockages {}
if {$side_gap >= $south_gap_min} {
  set first_x [expr {$stack_width + $side_gap}]
  set second_x [expr {$first_x + $parent_width + $side_gap}]
  ::place_macro_at u_parent0 $first_x 0.0 MX
  ::place_macro_at u_parent1 $second_x 0.0 MX
  set parent_layout "side by side, gaps of [format %.1f $side_gap] um"
  foreach left [list $stack_width [expr {$first_x + $parent_width}] [expr {$second_x + $parent_width}]] {
    lappend blockages [list $left 0.0 [expr {$left + $side_gap}] $parent_height]
  }
} elseif {($span - $parent_width) / 2.0 >= $south_gap_min} {
  # The core is too narrow for both: copy 1 stands above copy 0, facing it across a channel.
  set x [expr {$stack_width + ($span - $parent_width) / 2.0}]
  ::place_macro_at u_parent0 $x 0.0 MX
  ::place_macro_at u_parent1 $x [expr {$parent_height + $west_channel}] R0
  set side_gap [expr {($span - $parent_width) / 2.0}]
  set parent_layout "stacked, side gaps of [format %.1f $side_gap] um"
  set stack_top [expr {2.0 * $parent_height + $west_channel}]
  lappend blockages [list $stack_width 0.0 $x $stack_top]
  lappend blockages [list [expr {$x + $parent_width}] 0.0 $east_x $stack_top]
} else {
  utl::error FLW 933 "a core of [format %.0f $core_width] um leaves [format %.0f $span] um between the stacks, too little for a parent copy"
}
puts "macros: parent copies $parent_layout"

# Narrow gaps between south macros are marked with soft blockages, because the
# placer would fill them with logic that crowds routing at their mouths. The row
# step turns them into row cuts, see rows.tcl.
foreach box $blockages {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
    [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]]
  $blockage setSoft
}

# lane fences
proc ::fence {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE

  # The box is shrunk onto whole sites and rows, since the legalizer rounds a
  # partial site outward and would let cells overhang the channel.
  set left [expr {[$core xMin] + int(ceil($x1 * $dbu / $site_width)) * $site_width}]
  set right [expr {[$core xMin] + int(floor($x2 * $dbu / $site_width)) * $site_width}]
  set bottom [expr {[$core yMin] + int(ceil($y1 * $dbu / $row_height)) * $row_height}]
  set top [expr {[$core yMin] + int(floor($y2 * $dbu / $row_height)) * $row_height}]
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string first $pattern $inst_name] == 0} {
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 934 "fence $name matches no cell of [join $patterns {, }]"
  }
  set fill [expr {100.0 * $area * $dbu * $dbu / (double($right - $left) * ($top - $bottom))}]
  puts [format "macros: fence %-11s %6d cells, %8.0f um2, %5.1f%% of its box" $name $members $area $fill]
}

# Each fence also takes the glue and tie cells of the two macros that face its
# channel, since they sit at those macros' pins.
::fence west_lanes 0.0 $stack_height $stack_width $west_upper_y {u_prev_lane/ u_prev0/ u_prev1/}
::fence east_lanes $east_x $stack_height $core_width $east_upper_y {u_acc_lane0/ u_acc_lane1/ u_acc0/ u_acc1/}

# Tie cells were set down beside the macro pins before the macros moved here, so
# they are released for global placement to put them anew.
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
    incr released
  }
}
puts "macros: $released placed standard cells released for placement"
