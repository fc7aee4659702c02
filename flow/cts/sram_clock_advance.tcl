# SRAM clock pins advanced after the tree
#
# The tree builder balances the SRAMs' clock pins to the registers through
# chains of delay buffers, and ran past them: u_parent0's clock arrived 0.4 ns
# after its capture registers' (run r07), where the read path binds. The
# architecture lets an SRAM clock pin run up to about 0.5 ns ahead of the
# registers, since its address and data side has nanoseconds to spare. Here
# each SRAM clock pin gives up delay buffers from the end of its chain until
# it arrives no later than the mean register arrival of its clock less
# LIDAR_SRAM_ADVANCE. A buffer goes only if every load of its output is an
# SRAM clock pin. Hold at the SRAM inputs is repaired afterwards.

set block [ord::get_db_block]
set advance $::env(LIDAR_SRAM_ADVANCE)

proc ::sram_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# mean clock arrival of each clock's registers, SRAMs apart
set targets {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[string match {RM_IHPSG13_*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count > 0} {
    dict set targets $name [expr {$total / $count - $advance}]
    puts [format "sram clocks: %s registers' mean clock arrival %.3f ns (%d pins)" $name [expr {$total / $count}] $count]
  }
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match {*CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_pins $iterm
    }
  }
}
set is_sram_pin {}
foreach iterm $sram_pins {
  dict set is_sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}

set removed 0
foreach iterm $sram_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set clocks [get_property [get_pins $name] clocks]
  if {[llength $clocks] != 1 || ![dict exists $targets [get_name $clocks]]} {
    puts "sram clocks: $name left as built"
    continue
  }
  set target [dict get $targets [get_name $clocks]]
  set before [::sram_arrival $iterm]
  # Each removal leaves the pin about where the removed buffer's input was.
  set now $before
  while {$now > $target} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match {*delaybuf_*} [[$driver getInst] getName]]} {
      break
    }
    set only_srams 1
    foreach other [$net getITerms] {
      if {$other ne $driver &&
          ![dict exists $is_sram_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]} {
        set only_srams 0
      }
    }
    if {!$only_srams || [llength [$net getBTerms]] > 0} {
      break
    }
    set buffer [$driver getInst]
    set now [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    set input_net [[$buffer findITerm A] getNet]
    set loads [lmap other [$net getITerms] {expr {$other eq $driver ? [continue] : $other}}]
    foreach load $loads {
      $load disconnect
      $load connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  estimate_parasitics -placement
  puts [format "sram clocks: %-28s %.3f -> %.3f ns (target %.3f)" $name $before [::sram_arrival $iterm] $target]
}
puts "sram clocks: $removed delay buffers removed"
