# Cells of a unit

# Collect a unit's cells
# Registers and clock gates keep their unit's name. A logic cell belongs to the unit when every
# register or SRAM that its output reaches is that unit's, which takes in the logic between the
# rotator's registers and the first filter stage, and leaves out logic shared with other units.
proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}]
}

# Port buffers, scan-in buffers among them, belong to no unit
proc port_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc unit_cells {block unit} {
  set members {}
  set cone {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [sequential [$inst getMaster]]} {
      lappend members $inst
      lappend cone $inst
    }
  }
  set registers [llength $members]

  # Walk the fan-in back to registers, ports and SRAMs
  set seen [dict create]
  while {[llength $cone] > 0} {
    set next {}
    foreach inst $cone {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          set name [$driver getName]
          if {[dict exists $seen $name] || [sequential [$driver getMaster]] || [port_cell $driver]} {
            continue
          }
          dict set seen $name $driver
          lappend next $driver
        }
      }
    }
    set cone $next
  }

  # Keep the logic whose every load lies in the unit
  # A cell is shared where one of its loads is a port, another unit's register or logic outside
  # the fan-in, and so is every cell that drives a shared cell.
  set drivers [dict create]
  set shared_cells {}
  dict for {name inst} $seen {
    dict set drivers $name {}
  }
  dict for {name inst} $seen {
    set bad 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set bad 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set target [$load getInst]
        set target_name [$target getName]
        if {[sequential [$target getMaster]]} {
          if {![string match "$unit.*" $target_name]} {
            set bad 1
          }
        } elseif {![dict exists $seen $target_name]} {
          set bad 1
        } else {
          dict lappend drivers $target_name $name
        }
      }
    }
    if {$bad} {
      lappend shared_cells $name
    }
  }
  set removed [dict create]
  while {[llength $shared_cells] > 0} {
    set name [lindex $shared_cells end]
    set shared_cells [lreplace $shared_cells end end]
    if {[dict exists $removed $name]} {
      continue
    }
    dict set removed $name 1
    foreach driver [dict get $drivers $name] {
      if {![dict exists $removed $driver]} {
        lappend shared_cells $driver
      }
    }
  }
  set shared [dict size $removed]
  dict for {name inst} $seen {
    if {![dict exists $removed $name]} {
      lappend members $inst
    }
  }
  puts "unit_cells: $unit: $registers registers and clock gates, [expr {[llength $members] - $registers}] logic cells, $shared shared cells left free"
  return $members
}
