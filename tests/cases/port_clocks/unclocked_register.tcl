# Bad case: the registers that ret_valid reaches lose their clock

source $::env(LIDAR_GRADE_TCL)
foreach lib $::grade(liberty,slow) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(LIDAR_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

set cut 0
foreach end [find_timing_paths -from [get_ports ret_valid] -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set capture [$end target_clk_path]
  if {$capture eq "NULL"} {
    continue
  }
  set iterm [sta::sta_to_db_pin [$capture pin]]
  puts "[get_full_name [$capture pin]]: disconnected from [[$iterm getNet] getName]"
  $iterm disconnect
  incr cut
}
if {$cut == 0} {
  puts stderr "error: ret_valid reaches no clocked register"
  exit 1
}
write_db $::env(CHECK_BAD_ODB)
set note [open $::env(CHECK_NOTE) w]
puts $note ret_valid
close $note
