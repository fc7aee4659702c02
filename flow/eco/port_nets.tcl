# Port nets named after their ports
#
# Databases stitched before the scan port buffers kept their port's net name
# have the port's name on the buffer's far net, and the netlist writer then
# ties that side to the port (two drivers on scan_in, an undriven buffer
# input). Where a net carries a port's name but that port sits on another
# net, the two nets swap names. Connectivity is unchanged.

proc ::swap_port_net_names {block} {
  set swapped 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getName] eq $port} {
      continue
    }
    set named [$block findNet $port]
    if {$named eq "NULL"} {
      continue
    }
    set other [$port_net getName]
    $named rename "${other}_swap"
    $port_net rename $port
    $named rename $other
    puts "port nets: $port now names its port's net, $other the other"
    incr swapped
  }
  return $swapped
}
