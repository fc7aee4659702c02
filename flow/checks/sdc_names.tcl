# Names in the constraints

# OpenSTA only warns when a name in the SDC matches nothing, so we read the SDC
# again with its messages captured and stop on any such warning.
utl::redirectStringBegin
read_sdc $::env(LIDAR_SDC_FILE)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set unmatched [regexp -all -inline -line {^.*STA-\d+.*(?:not found|no valid objects|matches no).*$} $messages]
if {[llength $unmatched] > 0} {
  utl::error FLW 900 "[llength $unmatched] names in $::env(LIDAR_SDC_FILE) match nothing:\n[join $unmatched \n]"
}
puts "constraints: every name in [file tail $::env(LIDAR_SDC_FILE)] matches"
