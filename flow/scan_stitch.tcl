# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set sync_first $::env(SCAN_SYNC_FIRST_STAGES)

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

  # Keep a synchronizer's first stage off the end of the chain
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $sync_first [[lindex $order $last] getName]]} {
      break
    }
  }
  if {$last != [llength $order] - 1} {
    set tail [lindex $order $last]
    set order [linsert [lreplace $order $last $last] end $tail]
  }
  if {[string match $sync_first [[lindex $order end] getName]]} {
    utl::error FLW 921 "scan: chain $chain can only end on a synchronizer"
  }

  # Stitch scan_in through the flops to scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 922 "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_driver $tied
  puts "scan: chain $chain of [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
