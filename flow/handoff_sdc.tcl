# Mode constraints written out on the final layout

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode with the tree in place
# The port budgets then resolve to a register clock pin near the mean clock arrival, and the
# written file needs none of the helper procedures that found it.
set ::clock_tree_built 1
puts "handoff: reading $::env(HANDOFF_SDC_IN)"
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
set written $::env(HANDOFF_SDC_OUT).full
write_sdc $written

# Copy a written file without the commands that match a pattern
proc copy_without {source_path target_path pattern} {
  set source [open $source_path r]
  set target [open $target_path w]
  set command ""
  set dropped 0
  while {[gets $source line] >= 0} {
    append command $line "\n"
    if {![info complete $command] || [string match {*\\} $line]} {
      continue
    }
    if {[regexp -- $pattern $command]} {
      incr dropped
    } else {
      puts -nonewline $target $command
    }
    set command ""
  }
  close $source
  close $target
  return $dropped
}

# Leave out the supply ports
# The layout counts its supply pins as ports, so get_ports * gave them a load, and the netlists
# have no such ports.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set supply_pattern "\\\[get_ports \\{?([join $supplies |])\\}?\\\]"
set dropped [copy_without $written $::env(HANDOFF_SDC_OUT) $supply_pattern]
puts "handoff: wrote $::env(HANDOFF_SDC_OUT) with [llength [all_clocks]] clocks, without $dropped commands on $supplies"

# Write the copy for the timing models without driving cells
# A driving cell on the clock port is counted into every arc of a model, and the written
# constraints name the cell of the corner that they were read at.
if {[info exists ::env(HANDOFF_MODEL_SDC)]} {
  set dropped [copy_without $::env(HANDOFF_SDC_OUT) $::env(HANDOFF_MODEL_SDC) {^\s*set_driving_cell\s}]
  puts "handoff: wrote $::env(HANDOFF_MODEL_SDC) without $dropped set_driving_cell commands"
}
file delete $written
