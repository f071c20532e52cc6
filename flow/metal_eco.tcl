# Metal-only change on a routed layout

read_db $::env(ECO_INPUT_ODB)
source $::env(ECO_ROUTE_SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_touched [dict create]
set ::eco_used [dict create]
set ::eco_log {}

# Find an instance, a net or a pin, or stop
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "eco: no instance $name"
  }
  return $inst
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 941 "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 942 "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Find the cell that drives a net
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 943 "eco: net [$net getName] has no cell driver"
}

# Take the nearest unused spare of a master to a point
# Spares are found by name (spare_ORIGIN_N_CELL), and the point is the mean place of the
# instances given, so that each new cell lands among the pins it joins.
proc eco_spare {master pattern anchors {exclude ""}} {
  set block [ord::get_db_block]
  set xs 0
  set ys 0
  foreach inst $anchors {
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
  }
  set cx [expr {$xs / [llength $anchors]}]
  set cy [expr {$ys / [llength $anchors]}]
  set best "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [[$inst getMaster] getName] ne $master || [dict exists $::eco_used $name]
        || ($exclude ne "" && [string match $exclude $name])} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 944 "eco: no unused $master spare matching $pattern"
  }
  dict set ::eco_used [$best getName] $master
  return $best
}

# Join a pin to a net, noting both nets as changed
proc eco_join {inst pin net} {
  set iterm [eco_pin $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
  lappend ::eco_log [format "%-28s %-8s %s" [$inst getName] $pin [$net getName]]
}

# Give a spare's output a net of its own
proc eco_output {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 945 "eco: net $name exists already"
  }
  eco_join $inst $pin $net
  return $net
}

# Note every base cell, so that the change can be shown to keep them
set base_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
puts "eco: [dict size $base_cells] cells in the base"

# Make the change
global_route -start_incremental
source $::env(ECO_CHANGE)

# Check that no base cell moved, changed or went
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $base_cells $name]} {
    puts "eco: FAIL cell $name was added"
    incr changed
  } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    puts "eco: FAIL cell $name was moved or changed"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  puts "eco: FAIL [expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells removed"
  incr changed
}
if {$changed} {
  utl::error FLW 946 "eco: the change altered $changed base cells"
}

# Route the changed nets again
# Their old wires are removed, so that the incremental global route and the detailed router
# take them up as new nets; every other wire stays.
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/metal_eco_drc.rpt -verbose 0
check_antennas
global_connect

# Report the change
puts "eco: connections made"
foreach line $::eco_log {
  puts "eco:   $line"
}
set used_counts [dict create]
foreach {name master} $::eco_used {
  dict incr used_counts $master
}
set spare_counts [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    dict incr spare_counts [[$inst getMaster] getName]
  }
}
foreach master [lsort [dict keys $spare_counts]] {
  set used [expr {[dict exists $used_counts $master] ? [dict get $used_counts $master] : 0}]
  puts [format "eco: spare %-18s %3d used, %3d left" $master $used [expr {[dict get $spare_counts $master] - $used}]]
}
puts "eco: [dict size $::eco_used] spare cells used, [dict size $::eco_touched] nets rerouted"
write_db $::env(ECO_OUTPUT_ODB)
