# Instances of named modules, from the hierarchical netlist

# The database is flat here, so module names are read back from the netlist
# that synthesis wrote with the hierarchy kept.
proc ::module_instances {modules} {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set text [read $netlist]
  close $netlist
  set children {}
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
      set module $name
    } elseif {[regexp {^\s*(\\?\S+)\s+(\\?\S+)\s*\($} $line -> type instance]} {
      dict lappend children $module [list [string trim $type "\\ "] [string trim $instance "\\ "]]
    }
  }
  return [::module_paths $children $::env(DESIGN_NAME) "" $modules]
}

proc ::module_paths {children module prefix modules} {
  set found {}
  if {![dict exists $children $module]} {
    return $found
  }
  foreach child [dict get $children $module] {
    lassign $child type instance
    set path [expr {$prefix eq "" ? $instance : "$prefix/$instance"}]
    # Synthesis names each kept copy MODULE$PATH, or $paramod\MODULE\... for a parameter.
    set base [regsub {^\$paramod(\$[0-9a-f]+)?\\} $type ""]
    regexp {^[A-Za-z_][A-Za-z0-9_]*} $base base
    if {$base in $modules} {
      lappend found $path
    } else {
      lappend found {*}[::module_paths $children $type $path $modules]
    }
  }
  return $found
}

# The database escapes brackets in names, the netlist paths do not.
proc ::inside_any {name paths} {
  set name [string map {\\ ""} $name]
  foreach path $paths {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}
