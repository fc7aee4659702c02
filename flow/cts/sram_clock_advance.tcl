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
# SRAM clock pin, directly or through plain buffers, and only if no other
# buffer hangs on its input. Otherwise the pin's own buffer, or a copy of it
# for the pin alone, takes its input from one level further up. An SRAM pin
# stays on a leaf net. Hold at the SRAM inputs is repaired afterwards.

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
set ::is_sram_pin {}
foreach iterm $sram_pins {
  dict set ::is_sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}

proc ::driver_of {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# a net whose loads, through plain buffers, are SRAM clock pins and nothing else
proc ::feeds_only_srams {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] || [dict exists $::is_sram_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]} {
      continue
    }
    set inst [$other getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || ![::feeds_only_srams [[$inst findITerm X] getNet]]} {
      return 0
    }
  }
  return 1
}

# a net whose loads other than the given pin include a buffer, inverter or gate
proc ::feeds_buffers {net except} {
  foreach other [$net getITerms] {
    if {$other eq $except || ![$other isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf_|inv_|s?lgcp_)} [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a net whose loads are SRAM clock pins only
proc ::only_sram_loads {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      continue
    }
    if {![dict exists $::is_sram_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]} {
      return 0
    }
  }
  return 1
}

set removed 0
set moved 0
set copies 0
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
    set driver [::driver_of $net]
    # The tree builder may balance above a leaf buffer that feeds only SRAM
    # pins (trial t18), so we climb through such buffers to the delay buffers.
    set climbed 0
    while {$driver ne "" && ![string match {*delaybuf_*} [[$driver getInst] getName]] &&
           [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] && [::feeds_only_srams $net]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [::driver_of $net]
      set climbed 1
    }
    # A removal must not leave SRAM pins on a net that also feeds buffers,
    # since the trunk pass cannot reach the pins below the SRAMs' obstructions
    # (trial t20: 20 shorts at u_prev0, u_prev1, u_parent0 and u_parent1).
    set removable [expr {$driver ne "" && [string match {*delaybuf_*} [[$driver getInst] getName]] &&
                         [::feeds_only_srams $net] &&
                         ![::feeds_buffers [[[$driver getInst] findITerm A] getNet] [[$driver getInst] findITerm A]]}]
    if {!$removable} {
      # Otherwise the pin's own buffer takes its input from one level further
      # up. Where that buffer also drives other sinks (u_parent0 shared a leaf
      # with u_emitter's gate in trial t20), a copy of it does, for the SRAM
      # pin alone.
      set own [::driver_of [$iterm getNet]]
      if {$own eq "" || ![regexp {^sg13g2_buf_} [[[$own getInst] getMaster] getName]]} {
        break
      }
      set own_buffer [$own getInst]
      set upper [[$own_buffer findITerm A] getNet]
      set upper_driver [::driver_of $upper]
      if {$upper_driver eq "" || ![regexp {^sg13g2_buf_} [[[$upper_driver getInst] getMaster] getName]]} {
        break
      }
      set above [[[$upper_driver getInst] findITerm A] getNet]
      if {[llength [$above getITerms]] > 8} {
        break
      }
      if {[::only_sram_loads [$iterm getNet]]} {
        [$own_buffer findITerm A] disconnect
        [$own_buffer findITerm A] connect $above
        if {[llength [$upper getITerms]] == 1} {
          odb::dbInst_destroy [$upper_driver getInst]
          odb::dbNet_destroy $upper
          incr removed
        }
      } else {
        incr copies
        set copy [odb::dbInst_create $block [$own_buffer getMaster] "sram_clkbuf_$copies"]
        set copy_net [odb::dbNet_create $block "sram_clknet_$copies"]
        $copy_net setSigType CLOCK
        lassign [$own_buffer getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $above
        [$copy findITerm X] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr moved
      estimate_parasitics -placement
      set now [::sram_arrival $iterm]
      continue
    }
    set buffer [$driver getInst]
    set input_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    if {$climbed} {
      set now [expr {$now - ([get_property [get_pins [$buffer getName]/X] arrival_max_rise] - $input_arrival)}]
    } else {
      set now $input_arrival
    }
    set input_net [[$buffer findITerm A] getNet]
    set loads [lmap other [$net getITerms] {expr {$other eq $driver ? [continue] : $other}}]
    foreach load $loads {
      $load disconnect
      $load connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    # The estimate runs early where the pins' load moves up onto a longer
    # net (u_parent0 stopped 0.11 ns short in trial t18), so we measure
    # before we stop.
    if {$now <= $target} {
      estimate_parasitics -placement
      set now [::sram_arrival $iterm]
    }
  }
  estimate_parasitics -placement
  puts [format "sram clocks: %-28s %.3f -> %.3f ns (target %.3f)" $name $before [::sram_arrival $iterm] $target]
}
puts "sram clocks: $removed delay buffers removed, $moved steps up a level, $copies buffer copies for SRAM pins alone"
