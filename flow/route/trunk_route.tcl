# Trunk routing ahead of the signals

source $::env(LIDAR_FLOW_DIR)/route/trunk_guides.tcl

# The detailed router links a trunk's pins and steps off them on Metal2 and
# Metal3 whenever that is cheaper than a via stack (run r08: 235 of 681 trunk
# nets). So the trunk nets are routed first, on their own, with Metal4 as the
# lowest routing layer, which leaves the router bare via stacks from the
# Metal1 pins (trunk trial t1: 0 faults, against 223 failed nets with Metal2
# allowed). The signal nets' guides are set aside for this pass and put back
# afterwards. The flow's detailed routing then holds these wires as fixed
# (flow/route/trunk_hold.tcl), since it tore 202 trunks up when it could
# reroute them (trial t5).
#
# This runs in a session of its own between global and detailed routing
# (flow/route/trunk_pass.tcl). A second detailed_route in the same session as
# this pass stalled in its first iteration. Run at the end of the global
# routing session instead (run r13), the pass left 408 faults on 222 trunk
# nets, on Metal2/3 off their pins, where the same pass on the same database
# in a session of its own left none (trial t12).
set block [ord::get_db_block]
set parked {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  if {[llength $guides] > 0} {
    lappend parked $net $guides
    $net clearGuides
  }
}
puts "trunk routing: guides of [expr {[llength $parked] / 2}] other nets set aside"

# The block stores its routing layers and the later detailed routes read
# them, so the signal layers go back after the pass. Left at Metal4 (trial
# t14), the signal route crawled: 10% of its first iteration in 29 minutes.
set tech [ord::get_db_tech]
set signal_layers [lmap level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  [$tech findRoutingLayer $level] getName
}]
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt
puts "trunk routing: [drt::detailed_route_num_drvs] violations left by the trunk pass"
source $::env(LIDAR_FLOW_DIR)/route/trunk_diodes.tcl
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
puts "trunk routing: signal layers [join $signal_layers -] again"

foreach {net guides} $parked {
  foreach guide $guides {
    lassign $guide layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}
puts "trunk routing: guides put back"
