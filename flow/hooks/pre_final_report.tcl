# Before the final database, DEF and netlist are written: each port's net
# carries the port's name (see flow/eco/port_nets.tcl)
source $::env(LIDAR_FLOW_DIR)/eco/port_nets.tcl
puts "port nets: [::swap_port_net_names [ord::get_db_block]] renamed"
