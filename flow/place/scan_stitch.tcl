# Scan chains stitched by location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains_by_clock {clk 8 ring_clk 1}

proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock domain and edge of every scan flop, found by walking each clock forward
# through buffers, inverters and clock gates.
set domain {}
foreach clock [dict keys $chains_by_clock] {
  set pending [list [list [[$block findBTerm $clock] getNet] 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match {sg13g2_sdf*} $master] && $pin eq "CLK"} {
        if {[dict exists $domain $inst]} {
          utl::error FLW 960 "[$inst getName] is reached by two clocks"
        }
        dict set domain $inst [list $clock $inverted]
      } elseif {[string match {sg13g2_buf_*} $master] || ([string match {sg13g2_*lgcp_*} $master] && $pin eq "CLK")} {
        lappend pending [list [::output_net $inst] $inverted]
      } elseif {[string match {sg13g2_inv_*} $master]} {
        lappend pending [list [::output_net $inst] [expr {!$inverted}]]
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_sdf*} [[$inst getMaster] getName]]} {
    if {![dict exists $domain $inst]} {
      utl::error FLW 961 "scan flop [$inst getName] is clocked by neither clk nor ring_clk"
    }
    lappend flops $inst
  }
}

# Returns the net that a chain starts from for a scan_in port, past a port buffer.
proc ::chain_head_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set sinks [$net getITerms]
  set buffer [expr {[llength $sinks] == 1 ? [[lindex $sinks 0] getInst] : ""}]
  if {$buffer ne "" && [string match {sg13g2_buf_*} [[$buffer getMaster] getName]]} {
    set output [$buffer findITerm X]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${port}_buffered"]
    }
    set net [$output getNet]
  }
  return $net
}

# Hands the loads of a scan_out port's net, past a port buffer, to the chain's last
# output. The tie cell that held the port low in the RTL is removed.
proc ::chain_tail {port output} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    break
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![string match {sg13g2_tie*} [[$tie getMaster] getName]]} {
      utl::error FLW 962 "$port is driven by [$tie getName], not by a tie cell"
    }
    $driver disconnect
    set still_used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set still_used 1
      }
    }
    if {!$still_used} {
      odb::dbInst_destroy $tie
    }
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $output
  }
  odb::dbNet_destroy $net
}

proc ::flop_output {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$output getNet]
}

# Each domain's flops are ordered along rows of 50 um that run east and west in
# turn, then cut into its chains. Falling-edge flops go first in a chain.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain_index 0
dict for {clock count} $chains_by_clock {
  set members [lmap inst $flops {expr {[lindex [dict get $domain $inst] 0] eq $clock ? $inst : [continue]}}]
  if {[llength $members] < $count} {
    utl::error FLW 963 "$clock has [llength $members] scan flops for $count chains"
  }
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (50.0 * $dbu))}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
  set per_chain [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lrange $ordered [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    set falling [lmap inst $chain {expr {[lindex [dict get $domain $inst] 1] ? $inst : [continue]}}]
    set rising [lmap inst $chain {expr {[lindex [dict get $domain $inst] 1] ? [continue] : $inst}}]
    set chain [concat $falling $rising]

    set previous [::chain_head_net "scan_in\[$chain_index\]"]
    foreach inst $chain {
      set shift_in [$inst findITerm SCD]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [::flop_output $inst]
    }
    ::chain_tail "scan_out\[$chain_index\]" $previous

    set line [format "chain %d  %-8s %5d flops  %d falling  first %s  last %s" $chain_index $clock \
      [llength $chain] [llength $falling] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts "scan: $line"
    puts $report $line
    incr chain_index
  }
}
close $report

# Scan ports without a load or driver in the RTL missed the flow's port
# buffering, which runs before this step (run r06: scan_in[1] to [7] and three
# scan_out ports). Each gets a buffer like the others', set down at its pin.
proc ::buffer_scan_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match {sg13g2_buf_*} $master] && [llength [$net getITerms]] == 1} {
      return 0
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  regsub -all {[][]} $port _ clean
  set buffer [odb::dbInst_create $block $master "scan_port_${clean}"]
  set port_net [odb::dbNet_create $block "scan_port_${clean}_net"]
  $bterm disconnect
  $bterm connect $port_net
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  # the port's own net keeps the port's name, or the netlist writer ties
  # the buffer's far side to the port
  set name [$net getName]
  $net rename "scan_port_${clean}_swap"
  $port_net rename $name
  $net rename "scan_port_${clean}_net"
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: port buffer for $port"
  return 1
}
set buffered 0
for {set chain_index 0} {$chain_index < 9} {incr chain_index} {
  incr buffered [::buffer_scan_port "scan_in\[$chain_index\]"]
  incr buffered [::buffer_scan_port "scan_out\[$chain_index\]"]
}
puts "scan: $buffered scan ports given a port buffer"
