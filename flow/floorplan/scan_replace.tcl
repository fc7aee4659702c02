# Scan flops

# We swap the flops ourselves, before the power grid is built,
# because OpenROAD's scan_replace crashes on IHP once the grid exists and offers no
# way to leave the synchronizers out. A swapped flop shifts its own Q until the
# chains are stitched after global placement.
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Synchronizer stages stay plain flops, so that no chain starts from or ends on
# one and each stage feeds only the next.
set sync_modules {lidar_sync lidar_rst_sync}
source $::env(LIDAR_FLOW_DIR)/floorplan/hierarchy.tcl
set sync_paths [::module_instances $sync_modules]
if {[llength $sync_paths] == 0} {
  utl::error FLW 910 "no instance of [join $sync_modules { or }] found in the netlist"
}
puts "scan: [llength $sync_paths] synchronizers kept out of the chains: [join $sync_paths {, }]"

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan_en drives no net"
}

set swapped 0
set kept 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[string match {sg13g2_*df*} $master_name] && ![string match {sg13g2_sdf*} $master_name]} {
      lappend missing "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  if {[::inside_any $name $sync_paths]} {
    incr kept
    continue
  }
  # The scan twin has two more pins, which swapMaster refuses, so the flop is
  # rebuilt under its own name with its connections moved across.
  set twin [[ord::get_db] findMaster [dict get $scan_twin $master_name]]
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  set own_output [[$scan_flop findITerm Q] getNet]
  if {$own_output eq "NULL"} {
    set own_output [[$scan_flop findITerm Q_N] getNet]
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $own_output
  incr swapped
}
if {[llength $missing] > 0} {
  utl::error FLW 913 "flops without a scan twin: [join $missing {, }]"
}
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer flops kept plain"
