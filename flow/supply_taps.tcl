# Supply taps

# Take away the obstructions that ended the hot-spot pairs south of the bank stacks
if {[info exists ::hotspot_obstructions]} {
  foreach obstruction $::hotspot_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::hotspot_obstructions {}
}

# Put five taps a rail, evenly spaced, on the north bars. They are the block's only supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set tap_length 20.0
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Find the net's TopMetal2 bar north of the core
  # A mesh strap of the same net just under the core edge can merge with the bar.
  set bar {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_metal2 && [$box yMax] > $core_top} {
        set bar [list [expr {max([$box yMin], $core_top)}] [$box yMax]]
      }
    }
  }
  if {![llength $bar]} {
    utl::error FLW 930 "taps: no $net_name bar on TopMetal2 north of the core"
  }
  lassign $bar y1 y2

  # Make the taps the net's only pins
  # pdngen makes a pin of every strap end on the die edge, and those are dropped.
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
  for {set tap 0} {$tap < 5} {incr tap} {
    # Round the centre to 0.01 um, because a tenth of the die width leaves the tap edges off the
    # kit's 5 nm drawing grid (rule topmetal2_pin_Offgrid).
    set centre [expr {round($die_width * (2 * $tap + 1) * 10.0) / 100.0}]
    set x1 [expr {round(($centre - $tap_length / 2) * $dbu)}]
    set x2 [expr {round(($centre + $tap_length / 2) * $dbu)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal2 $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
  }
  puts "taps: five $net_name taps on TopMetal2 at y [expr {$y1 / double($dbu)}] to [expr {$y2 / double($dbu)}]"
}
