# Setup repair after detailed placement

# Setup is repaired in the functional view, so scan_en is held low meanwhile.
# Left free, its 5,900-flop tree is timed against a clk cycle that shift never
# runs at (shift is at 40 ns), and the repair spends itself there.
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper -setup

# Runs of at least min_length rebuffer cells, each the only load of the one before.
proc ::rebuffer_chains {min_length} {
  set next {}
  set has_previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)rebuffer[0-9]+$} [$inst getName]]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [regexp {(^|/)rebuffer[0-9]+$} [[lindex $loads 0] getName]]} {
      dict set next $inst [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set chains {}
  dict for {inst load} $next {
    if {[dict exists $has_previous $inst]} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $next $inst]} {
      set inst [dict get $next $inst]
      lappend chain $inst
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}

# rebuffer chains
# repair_timing can hang a side load behind a new buffer on every pass, until
# it sits behind a string of rebuffer cells that then limits the path (29 of
# them were seen). Every run of three or more, each cell the only load of the
# one before, is removed by name. remove_buffers with no names would strip every
# buffer in the design.
set chains [::rebuffer_chains 3]
set names {}
foreach chain $chains {
  lappend names {*}[lmap inst $chain {$inst getName}]
  puts [format "repair: chain of %d rebuffer cells from %s to %s" [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
if {[llength $names] > 0} {
  remove_buffers {*}$names
  estimate_parasitics -placement
}
puts "repair: [llength $chains] rebuffer chains removed, [llength $names] cells"

# The first pass stops on its own iteration bounds with paths left over, which a
# second pass still closes (-0.24 to 0.00 ns in a trial), so it always runs.
repair_timing_helper -setup
set left [::rebuffer_chains 3]
if {[llength $left] > 0} {
  puts "repair: [llength $left] rebuffer chains built again by the second pass"
}

# Buffer removal and resizing leave some slew misses behind (63 pins on the
# first run), which repair_design clears before the cells are legalized.
unset_case_analysis [get_ports scan_en]
repair_design_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
