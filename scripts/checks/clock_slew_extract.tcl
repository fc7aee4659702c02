# Parasitics of the routed layout, shared by the clock slew and port clock checks

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# routed nets only
# Extraction leaves an unrouted net without parasitics and the timer would then
# take it as ideal, so every net with two or more pins must have a wire.
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  puts stderr "error: [llength $open] nets have no routed wire, for example [lrange $open 0 4]"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
