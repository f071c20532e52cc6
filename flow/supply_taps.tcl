# Supply taps

# Take away the obstructions that ended the hot-spot pairs south of the bank stacks
if {[info exists ::hotspot_obstructions]} {
  foreach obstruction $::hotspot_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::hotspot_obstructions {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]
set die_top [[$block getDieArea] yMax]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]

# Find each net's TopMetal2 bar north of the core
# A mesh strap of the same net just under the core edge can merge with the bar.
proc north_bar {block net core_top layer} {
  set bar {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMax] > $core_top} {
        set bar $box
      }
    }
  }
  if {$bar eq ""} {
    utl::error FLW 930 "taps: no [$net getName] bar on TopMetal2 north of the core"
  }
  return $bar
}
set bars {}
foreach net_name {VDD VSS} {
  set bar [north_bar $block [$block findNet $net_name] $core_top $top_metal2]
  dict set bars $net_name [list [$bar yMin] [$bar yMax]]
}
lassign {VDD VSS} inner outer
if {[lindex [dict get $bars VDD] 0] > [lindex [dict get $bars VSS] 0]} {
  lassign {VSS VDD} inner outer
}

# Place ten taps evenly along the edge, the two rails alternating, VDD first from the west
# Round each centre to 0.01 um, because a twentieth of the die width leaves the tap edges off the
# kit's 5 nm drawing grid (rule topmetal2_pin_Offgrid).
set tap_width 20.0
set clearance 3.0
set taps {VDD {} VSS {}}
for {set tap 0} {$tap < 10} {incr tap} {
  set centre [expr {round($die_width * (2 * $tap + 1) * 5.0) / 100.0}]
  dict lappend taps [expr {$tap % 2 ? "VSS" : "VDD"}] $centre
}

# Cut the outer bar where the inner rail's taps come through
# Each gap leaves 3 um on both sides of the tap, and the outer rail's vias in the gap go with the
# bar metal above them. A bar end faces the tap over the bar's width only, too short a run for
# the wide-line spacing of rule TM2.bR.
set outer_net [$block findNet $outer]
lassign [dict get $bars $outer] bar_y1 bar_y2
foreach centre [dict get $taps $inner] {
  set gap_x1 [expr {round(($centre - $tap_width / 2 - $clearance) * $dbu)}]
  set gap_x2 [expr {round(($centre + $tap_width / 2 + $clearance) * $dbu)}]
  foreach swire [$outer_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $gap_x1 || [$box xMin] >= $gap_x2 || [$box yMax] <= $bar_y1 || [$box yMin] >= $bar_y2} {
        continue
      }
      if {![$box isVia]} {
        if {[$box getTechLayer] ne $top_metal2} {
          continue
        }
        set pieces {}
        if {[$box xMin] < $gap_x1} {
          lappend pieces [list [$box xMin] $gap_x1]
        }
        if {[$box xMax] > $gap_x2} {
          lappend pieces [list $gap_x2 [$box xMax]]
        }
        foreach piece $pieces {
          lassign $piece x1 x2
          odb::dbSBox_create $swire $top_metal2 $x1 [$box yMin] $x2 [$box yMax] STRIPE
        }
      }
      odb::dbSBox_destroy $box
    }
  }
  puts "taps: $outer bar cut from [expr {$gap_x1 / double($dbu)}] to [expr {$gap_x2 / double($dbu)}] um for the $inner tap at $centre um"
}

# Draw each tap from its bar to the die edge and make the taps the nets' only pins
# pdngen makes a pin of every strap end on the die edge, and those are dropped.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set y1 [lindex [dict get $bars $net_name] 0]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach centre [dict get $taps $net_name] {
    set x1 [expr {round(($centre - $tap_width / 2) * $dbu)}]
    set x2 [expr {round(($centre + $tap_width / 2) * $dbu)}]
    odb::dbSBox_create $swire $top_metal2 $x1 $y1 $x2 $die_top STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal2 $x1 $y1 $x2 $die_top
    $pin setPlacementStatus FIRM
  }
  puts "taps: five $net_name taps on TopMetal2 at [dict get $taps $net_name] um, from y [expr {$y1 / double($dbu)}] um to the die edge"
}
