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
  $best setDoNotTouch 0
  return $best
}

# Count a net's loads, output ports included
proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Find the nets that carry a net's value
# A buffer passes the value on, and every tie cell of one kind gives the same level. The walk
# starts at the top of the net's buffer tree, so that a clock pin can join any leaf of its gate.
proc eco_copies {net} {
  set block [ord::get_db_block]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match spare_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    set copies {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq [$driver getMaster] && ![string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend copies [$iterm getNet]
          }
        }
      }
    }
    return $copies
  }
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend copies $out
          lappend queue $out
        }
      }
    }
  }
  return $copies
}

# Choose the copy of a net that a new input joins
# It must stay within Liberty's fanout limit of eight, and a clock pin joins a leaf that already
# clocks a register. Of those, the copy whose driver lies nearest the new pin is taken.
proc eco_tap {net inst pin} {
  set clock [expr {$pin eq "CLK"}]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  foreach copy [eco_copies $net] {
    if {[eco_loads $copy] >= 8} {
      continue
    }
    if {$clock} {
      set leaf 0
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          set leaf 1
        }
      }
      if {!$leaf} {
        continue
      }
    }
    set driver_x $x
    set driver_y $y
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
      }
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    return $best
  }

  # Rebuild a full net from the input of its inverter with a spare inverter
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || $clock} {
    utl::error FLW 947 "eco: no copy of [$net getName] with a free load for [$inst getName]/$pin"
  }
  if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    return [eco_split $net $inst]
  }
  set inverter [eco_spare sg13g2_inv_1 spare_* [list $inst $driver]]
  eco_join $inverter A [[$driver findITerm A] getNet]
  set copy [eco_output $inverter Y [$net getName]_copy_[llength [dict keys $::eco_used]]]
  puts "eco: [$net getName] is full, so [$inverter getName] gives a copy"
  return $copy
}

# Split a full net with a spare buffer
# Where no copy has a free load and the driver is no inverter, the load nearest the new pin
# moves behind a spare buffer on the net, so the net keeps its load count and the buffer's net
# takes both pins.
proc eco_split {net inst} {
  lassign [$inst getLocation] x y
  set moved "NULL"
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$moved eq "NULL" || $distance < $best_distance} {
      set moved $iterm
      set best_distance $distance
    }
  }
  if {$moved eq "NULL"} {
    utl::error FLW 948 "eco: no load of [$net getName] to move behind a buffer for [$inst getName]"
  }
  set buffer [eco_spare sg13g2_buf_1 spare_* [list $inst [$moved getInst]]]
  set copy [eco_output $buffer X [$net getName]_copy_[llength [dict keys $::eco_used]]]
  $moved disconnect
  $moved connect $copy
  [eco_pin $buffer A] connect $net
  dict set ::eco_touched [$net getName] 1
  lappend ::eco_log [format "%-28s %-8s %s" [[$moved getInst] getName] [[$moved getMTerm] getName] [$copy getName]]
  lappend ::eco_log [format "%-28s %-8s %s" [$buffer getName] A [$net getName]]
  puts "eco: [$net getName] is full, so [$buffer getName] takes [[$moved getInst] getName] and gives a copy"
  return $copy
}

# Join a pin to a net, noting both nets as changed
# An input joins the copy of the net that eco_tap chooses; an output drives the net itself.
proc eco_join {inst pin net} {
  set iterm [eco_pin $inst $pin]
  if {[$iterm isInputSignal]} {
    set net [eco_tap $net $inst $pin]
  }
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

# Make the change
global_route -start_incremental
source $::env(ECO_CHANGE)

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

# Route in detail, with the router's own settings for a change that adds no cell
# An antenna cure must use metal alone here, because a diode is a base-layer cell.
set route_args {}
if {[info exists ::env(ECO_ROUTE_ARGS)]} {
  set route_args $::env(ECO_ROUTE_ARGS)
}
set cells_before [llength [$block getInsts]]
detailed_route -output_drc $::env(ECO_REPORTS)/metal_eco_drc.rpt -verbose 0 {*}$route_args
check_antennas
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  utl::error FLW 946 "eco: the detailed route added [expr {$cells_after - $cells_before}] cells to a metal-only change"
}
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
