# Constrained endpoints

sta::with_output_to_variable problems {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $problems] ne ""} {
  utl::error FLW 980 "timing setup is not clean:\n$problems"
}
puts "constraints: every endpoint is constrained and every register clocked"
