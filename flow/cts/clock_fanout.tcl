# Clock nets over the fanout limit

# The tree builder buffers a branch only where it runs 250 um, so in a small
# gated tree the root buffer can drive several leaf regions at once. In run
# r16 the roots under u_uf/list_clk, u_uf/skid_clk and u_neighbor/skid_clock
# drove 32, 16 and 16 buffers, against Liberty's fanout limit of 8. The loads
# of such a net are split by halving the longer side of their spread until
# each group holds 8 at most, and each group gets a copy of the net's driver
# at its centre.

set block [ord::get_db_block]
set fanout_limit 8

proc ::split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [::split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [::split_loads [lrange $sorted $half end] $limit]]
}

set copies 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    error "clock fanout: [$net getName] has [llength $loads] loads and no buffer to copy"
  }

  incr split_nets
  foreach group [::split_loads $loads $fanout_limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set copy [odb::dbInst_create $block [$driver getMaster] "clkfan_buf_$copies"]
    set copy_net [odb::dbNet_create $block "clkfan_net_$copies"]
    $copy_net setSigType CLOCK
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $copy_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }
}
puts "clock fanout: $split_nets nets over $fanout_limit loads split, $copies buffers added"
