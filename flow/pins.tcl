# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# List the ports of each name in order, a bus LSB first
proc ordered_ports {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
        lappend bits [list $index $port]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 902 "pins: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Spread groups of ports along an edge, one pitch between pins and three between groups
proc spread_pins {groups layer edge low high track} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set slots [expr {$count + 3 * ([llength $groups] - 1)}]
  set pitch [expr {floor(($high - $low) / $slots / $track) * $track}]
  if {$pitch < 2 * $track} {
    utl::error FLW 903 "pins: $count pins do not fit $low to $high um on the $edge edge"
  }
  set margin [expr {(($high - $low) - ($slots - 1) * $pitch) / 2.0}]
  if {$edge eq "south"} {
    set position [expr {round(($low + $margin) / $track) * $track}]
    set step $pitch
  } else {
    set position [expr {round(($high - $margin) / $track) * $track}]
    set step [expr {-$pitch}]
  }
  foreach group $groups {
    foreach port $group {
      if {$edge eq "south"} {
        place_pin -pin_name $port -layer $layer -location [list $position 0] -force_to_die_boundary
      } else {
        place_pin -pin_name $port -layer $layer -location [list 0 $position] -force_to_die_boundary
      }
      set position [expr {$position + $step}]
    }
    set position [expr {$position + 2 * $step}]
  }
  puts "pins: $count on the $edge edge at a $pitch um pitch"
  return $count
}

# Place the south edge, west to east
set corner_keep 40.0
set south {}
foreach interface {src cand refill_fwd refill_bwd res} {
  lappend south [ordered_ports [list ${interface}_valid ${interface}_ready ${interface}_data]]
}
set placed [spread_pins $south Metal2 south $corner_keep [expr {$die_width - $corner_keep}] 0.48]

# Place the west edge, north to south, below the west stack and its halo
set stack_bottom $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_ref_fwd* [$inst getName]]} {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set west [list \
  [ordered_ports {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}] \
  [ordered_ports {clk rst_n test_mode scan_en scan_in scan_out}]]
incr placed [spread_pins $west Metal3 west $corner_keep [expr {$stack_bottom - 15.0}] 0.42]

# Check that every port has a side
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 904 "pins: $placed of [llength [$block getBTerms]] ports placed"
}
