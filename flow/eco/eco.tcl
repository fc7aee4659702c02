# ECO on the routed database
#
# The base flow ends with setup, hold and slew misses that only the routed
# wires show (run r06). This stage repairs them on the final database of the
# base flow with parasitics extracted from its wires, places the new and
# resized cells with every other cell locked, and routes the changed nets
# again, globally and in detail. It writes 6_1_fill.odb of the ECO variant,
# from which the stock final report and GDS steps go on.
#
# In: eco_in.odb and eco_in.sdc of the ECO variant (copies of the base flow's
# 6_final.odb and 6_final.sdc). Hold is repaired with scan_en free, setup with
# it held low, as after the tree.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set ::clock_tree_built 1
read_sdc $::env(LIDAR_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::eco_log [open $::env(REPORTS_DIR)/eco.txt w]
proc ::eco_note {text} {
  puts "eco: $text"
  puts $::eco_log $text
  flush $::eco_log
}

# the flow's extraction of the present wires, one set for every corner
define_process_corner -ext_model_index 0 X
proc ::eco_extract {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_$tag.spef
  read_spef $::env(RESULTS_DIR)/eco_$tag.spef
}

proc ::eco_figures {tag} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  ::eco_note [format "%-8s setup %.3f ns (TNS %.1f ns, scan_en 0), hold %.3f ns, %d slew and %d capacitance violations" \
    $tag [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] $slews $caps]
}

# Cell masters and places, to find what the repairs touch
proc ::eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Repairs read sign-off's own parasitics of the base layout (slow with max RC,
# fast with min RC), made by the sign-off command's parasitics item. The
# flow's extraction read r06's worst setup path 0.36 ns better than sign-off.
# Nets that the repairs add have no parasitics here (EST-0027), and the
# estimator refuses placement estimates beside parasitics read from files
# (EST-0104, "inconsistent parasitics state"). In run r08's first layout a
# fanout buffer that repair_design sized as sg13g2_buf_1 then drove 0.247 pF
# once routed (1.3 ns; sign-off read setup -1.318 ns through it). So the
# repairs run twice: after the first, each new net gets a wire load from its
# placed pins (see ::eco_wire_loads), and the second repairs against it.
set spef_dir $::env(LIDAR_ECO_SPEF_DIR)
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef [file join $spef_dir $name.spef]
  if {![file exists $spef]} {
    utl::error FLW 990 "no parasitics for the $corner corner at $spef"
  }
  read_spef -corner $corner $spef
}
::eco_figures before

set cells_before [::eco_cells]

remove_fillers
global_route -start_incremental

# On a routed layout the incremental start holds no global routes, and the
# resizer builds its trees from them, so a tree then reaches only the loads in
# the driver's own GCell (RSZ-0074 in run r14, trial t16). The routes are
# loaded from the guides on the database, as ORFS's detail_route.tcl does.
if {![grt::have_routes]} {
  utl::error FLW 996 "no global routes from the guides on eco_in.odb"
}

# Wire load of a new net: its pins' half-perimeter times the flow's signal
# wire capacitance (setRC.tcl, 0.173 fF/um) and sign-off's max-RC factor at
# the slow corner (1.12), set on the net as SDC wire capacitance. Nets read
# from the parasitics files keep those.
proc ::eco_wire_loads {nets_before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set total 0.0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set cap [expr {$hpwl * 1.73072e-4 * 1.12}]
    # the repairs name their nets plainly (u_uf/net123), so the name needs
    # no escape beyond the hierarchy divider
    set found [get_nets -quiet $name]
    if {[llength $found] != 1} {
      set found [get_nets -quiet [string map {/ \\/} $name]]
    }
    if {[llength $found] != 1} {
      utl::error FLW 995 "new net $name: not found for its wire load"
    }
    set_load $cap $found
    incr count
    set total [expr {$total + $cap}]
  }
  ::eco_note [format "wire loads: %d new nets, %.3f pF in all" $count $total]
  return $count
}

set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# Only new and resized cells move: the rest is locked for the legalizer.
proc ::eco_legalize {cells_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Passes go on until one adds no net (four at most): the nets of each pass
# are bare until the next one sees their loads (run r08, second try: setup
# -1.191 ns after the first pass, -0.642 ns after the second with its 8 new
# nets loaded).
set loaded 0
foreach pass {1 2 3 4} {
  repair_design -verbose -slew_margin $::env(LIDAR_ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(LIDAR_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  if {$pass == 1} {
    # lane cells that the base flow's last legalization left outside their channel
    source $::env(LIDAR_FLOW_DIR)/eco/lane_cells.tcl
    ::eco_note "lane cells: [::return_lane_cells $block] moved into their channels"
  }
  ::eco_legalize $cells_before
  set new_nets [::eco_wire_loads $nets_before]
  ::eco_figures "pass $pass"
  if {$new_nets == $loaded} {
    break
  }
  set loaded $new_nets
}

# Far loads left over the slew limit
# repair_design leaves the far loads of some long nets over the limit: in
# run r09 the second round read the own parasitics of wire11522's net, a
# buffer of the first round, and left s13_label[5] of two lanes at 1.52 ns.
# Each group of such loads within 100 um of its first load gets a buffer of
# its own at the group's centre, driven from the net.
set slew_report $::env(REPORTS_DIR)/eco_slew.rpt
report_check_types -max_slew -violators > $slew_report
set far_loads {}
set report [open $slew_report]
while {[gets $report line] >= 0} {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set far_loads [[$iterm getNet] getName] [get_full_name $pin] [list $pin $x $y]
}
close $report
set dbu [$block getDbUnitsPerMicron]
set far_buffers 0
dict for {net loads} $far_loads {
  set left [lsort -real -index 2 [dict values $loads]]
  while {[llength $left] > 0} {
    lassign [lindex $left 0] first x0 y0
    set group {}
    set rest {}
    foreach load $left {
      lassign $load pin x y
      if {abs($x - $x0) + abs($y - $y0) <= 100 * $dbu} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set left $rest
    set cx [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
    set cy [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
    incr far_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $cx $cy] -buffer_name eco_far_buffer_$far_buffers -net_name eco_far_net_$far_buffers
  }
}
if {$far_buffers > 0} {
  ::eco_legalize $cells_before
  ::eco_wire_loads $nets_before
}
::eco_note "far loads: [dict size $far_loads] nets, $far_buffers buffers"
::eco_figures "far loads"
check_placement -verbose

# cells that the repairs added, resized or moved
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne $now} {
    incr changed
  }
}
::eco_note [format "repair: %d cells added, %d cells resized or moved" $added $changed]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Wires are cleared only where they must be drawn again: on every net of an
# added, resized or moved cell, and on every net that reaches an SRAM pin or
# a port, where the detailed router stops on its own earlier patches when it
# reads them back (DRT-1010, seen on run r06). Clearing every signal wire
# instead (run r07, first try) took 45 minutes of detailed routing. Power nets
# keep their wires.
set redraw {}
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set touched [expr {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now}]
  if {!$touched && ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set redraw [$net getName] $net
      if {$touched} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    dict set redraw [$net getName] $net
  }
}
set cleared 0
dict for {name net} $redraw {
  if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
::eco_note "routing: wires of $cleared signal nets cleared for detailed routing"

# Clock trunk nets (the clock_trunk rule) keep their wires and are held as
# fixed wiring through the detailed routing (flow/route/trunk_hold.tcl), as in
# the base flow, whose trunk pass routed them on Metal4 and Metal5 alone. A
# trunk with a touched pin is cleared and routed again from the trunk guides.
# Before the hold, the r08 and r09 ECO rounds cleared every trunk and routed
# it again from its guides, which brought back Metal2/3 wire at the pins
# (r09: 279 of 681 trunk nets).
proc ::eco_trunk_wire {block} {
  set nets 0
  set open 0
  set length 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    incr nets
    set wire [$net getWire]
    set um 0.0
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        set start [$path cget -point]
        while {[$paths getNextShape $shape]} {
          set end [$shape cget -point]
          if {![[$shape cget -shape] isVia]} {
            set um [expr {$um + (abs([$end getX] - [$start getX]) + abs([$end getY] - [$start getY])) / double([$block getDbUnitsPerMicron])}]
          }
          set start $end
        }
      }
    }
    set length [expr {$length + $um}]
    if {$um == 0.0} {
      incr open
    }
  }
  return [list $nets $open $length]
}
lassign [::eco_trunk_wire $block] trunk_nets trunk_open trunk_um
set trunk_um_base $trunk_um
::eco_note [format "trunks before routing: %d nets, %d without wire, %.0f um of wire" $trunk_nets $trunk_open $trunk_um]
set trunk_cleared 0
dict for {name net} $touched_nets {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 991 "trunk net [$net getName] has no routing guide"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk_cleared
  }
}
if {$trunk_cleared > 0} {
  source $::env(LIDAR_FLOW_DIR)/route/trunk_guides.tcl
}
::eco_note "routing: wires of $trunk_cleared trunk nets with a touched pin cleared"
source $::env(LIDAR_FLOW_DIR)/route/trunk_hold.tcl
::eco_note "routing: [::trunk_hold $block] trunk nets held as fixed wiring"
write_db $::env(RESULTS_DIR)/eco_pre_route.odb

# detailed routing of the changed nets, with the stock flow's arguments
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
::eco_note "routing: [::trunk_release $block] trunk nets released"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

lassign [::eco_trunk_wire $block] trunk_nets trunk_open trunk_um
::eco_note [format "trunks after routing: %d nets, %d without wire, %.0f um of wire" $trunk_nets $trunk_open $trunk_um]
if {$trunk_open > 0 || $trunk_um < 0.8 * $trunk_um_base} {
  utl::error FLW 992 "trunks lost their wires in detailed routing"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source $::env(LIDAR_FLOW_DIR)/eco/port_nets.tcl
::eco_note "port nets: [::swap_port_net_names $block] renamed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Figures after routing, from the flow's extraction (sign-off reads its own).
# The database is written first: extract_parasitics in this OpenROAD cuts the
# wires of the trunk nets in memory (a probe on the base layout: 100,246 um
# of trunk wire before it, 30,944 um after), and the r07 ECO, which extracted
# before writing, wrote its trunks open.
::eco_extract after
::eco_figures after
close $::eco_log
