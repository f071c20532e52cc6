# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Tell whether a flop may start or end a chain
proc chain_end_ok {inst} {
  if {[string match $::env(SCAN_SYNC_FIRST_STAGES) [$inst getName]]} {
    return 0
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match $::env(SCAN_OTHER_CLOCK_DRIVERS) [[$iterm getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 920 "scan: $count scan flops for $chains chains"
}
puts "scan: $count scan flops into $chains chains"

# Remove a dead net's driver, and so on back while nothing else reads
proc remove_dead_driver {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          return
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Find the test mode input and the scan_out cells
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]

# Cut the die into one band a chain, south to north, with equal counts
# Each band is walked in an even number of rows, east then west, so that a chain starts and
# ends near the scan pins on the west edge.
set by_y [lsort -integer -index 2 $flops]
set row_height 40.0
set dbu [$block getDbUnitsPerMicron]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {($count - $start) / ($chains - $chain)}]
  set band [lrange $by_y $start [expr {$start + $length - 1}]]
  incr start $length
  set band_height [expr {([lindex $band end 2] - [lindex $band 0 2]) / double($dbu)}]
  set rows [expr {max(2, 2 * int(round($band_height / (2 * $row_height))))}]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $length / $rows}]
    set last [expr {($row + 1) * $length / $rows - 1}]
    set cells [lsort -integer -index 1 [lrange $band $first $last]]
    if {$row % 2} {
      set cells [lreverse $cells]
    }
    lappend order {*}[lmap cell $cells {lindex $cell 0}]
  }

  # Keep both ends of the chain on core-clock flops
  # A synchronizer's first stage at the end fails the crossing check, and so does an APB
  # flop at either end, since scan_in and scan_out are timed on clk in functional mode.
  foreach end {last first} {
    set index [expr {$end eq "last" ? [llength $order] - 1 : 0}]
    set step [expr {$end eq "last" ? -1 : 1}]
    for {set found $index} {$found >= 0 && $found < [llength $order]} {incr found $step} {
      if {[chain_end_ok [lindex $order $found]]} {
        break
      }
    }
    if {$found < 0 || $found >= [llength $order]} {
      utl::error FLW 921 "scan: chain $chain has no flop that may end it"
    }
    if {$found != $index} {
      set flop [lindex $order $found]
      set order [lreplace $order $found $found]
      set order [expr {$end eq "last" ? [linsert $order end $flop] : [linsert $order 0 $flop]}]
    }
  }

  # Stitch scan_in through the flops to scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 922 "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $port_net
  }

  # Give scan_in a buffer of its own at the pin
  # The port buffers were placed before the chains existed, so this port has none yet. The
  # buffer is kept out of the repairs, which would otherwise put hold delay cells on the port.
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm X] connect $previous
  set in_pin [[lindex [$scan_in getBPins] 0] getBBox]
  $in_buffer setLocation [expr {[$core xMin] + round(5 * $dbu)}] [$in_pin yMin]
  $in_buffer setPlacementStatus PLACED
  $in_buffer setDoNotTouch 1
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_dead_driver $tied

  # Gate scan_out with test_mode, so that it stays low in functional mode as the RTL has it
  # The port gets a buffer of its own behind the gate, kept out of the repairs, because a
  # port that meets logic directly fails the sign-off's port check.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $gated
  set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$port_buffer findITerm A] connect $gated
  set port_net [odb::dbNet_create $block scan_out_$chain]
  [$port_buffer findITerm X] connect $port_net
  $scan_out connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  foreach inst [list $gate $port_buffer] offset {10 5} {
    $inst setLocation [expr {[$core xMin] + round($offset * $dbu)}] [$pin_box yMin]
    $inst setPlacementStatus PLACED
  }
  $port_buffer setDoNotTouch 1
  puts "scan: chain $chain of [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Give test_mode and scan_en a buffer of their own at the pin
# Both gained their loads in the scan hooks, after the flow's port buffers were placed.
foreach port_name {test_mode scan_en} {
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffered [odb::dbNet_create $block ${port_name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $buffer_master ${port_name}_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {[$core xMin] + round(5 * $dbu)}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan: $port_name through [$buffer getName] to [llength $loads] loads"
}

# Join the new gates to the supplies
global_connect
