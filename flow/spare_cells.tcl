# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# One cluster
# Gate inputs and flop data inputs are tied low, at most eight pins a tie cell, which is
# Liberty's fanout limit. Gate outputs stay unconnected. The flops sit on the core clock and
# reset and join a scan chain like every other flop (the chains are stitched next), so a change
# in the core clock domain joins only their data pins.
set spare_gates {
  inv_1 sg13g2_inv_1
  inv_4 sg13g2_inv_4
  buf_1 sg13g2_buf_1
  buf_4 sg13g2_buf_4
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1
  and2 sg13g2_and2_1
  or2 sg13g2_or2_1
  nand3 sg13g2_nand3_1
  nor3 sg13g2_nor3_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
}
set spare_flops {flop_0 flop_1}
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tielo]
set tie_limit 8

# Take the clock, reset and scan enable of a reference flop for each domain
# The core's reference is an ungated core-clock flop. A unit listed in SPARE_DOMAIN_FLOPS gives
# its own reference, so that the APB unit's spare flops sit on the APB clock tree and reset.
proc spare_domain {name} {
  set reference [[ord::get_db_block] findInst $name]
  if {$reference eq "NULL"} {
    utl::error FLW 930 "spare: no reference flop $name"
  }
  set nets {}
  foreach pin {CLK RESET_B SCE} {
    lappend nets [[$reference findITerm $pin] getNet]
  }
  puts "spare: $name gives clock [[lindex $nets 0] getName], reset [[lindex $nets 1] getName], scan enable [[lindex $nets 2] getName]"
  return $nets
}
set core_domain [spare_domain $::env(SPARE_REFERENCE_FLOP)]
set unit_domains [dict create]
foreach {unit name} $::env(SPARE_DOMAIN_FLOPS) {
  dict set unit_domains $unit [spare_domain $name]
}

# Collect the keep-out boxes
# Macros with a margin beyond their halo, and every placement blockage, hard (the channel rows)
# or soft (the channel mouths).
set margin [expr {round(20 * $dbu)}]
set ::spare_core $core
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep the current-MB row's rows clear across the core
# Buses between the south band and the spine cross that row in its centre gap and round its
# ends, where global routing is tightest, so no spare row lies beside it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SPARE_ROW_MACRO)} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [$core xMin] [expr {[$box yMin] - $margin}] [$core xMax] [expr {[$box yMax] + $margin}]]
  }
}

# Measure a cluster's row
set row_width 0
foreach {suffix master_name} $spare_gates {
  incr row_width [[$db findMaster $master_name] getWidth]
}
incr row_width [expr {[llength $spare_flops] * [$flop_master getWidth] + 4 * [$tie_master getWidth]}]
set ::spare_row_width $row_width

# Tell whether a cluster's whole row lies clear of every keep-out
proc spare_site_free {x y} {
  set core $::spare_core
  set right [expr {$x + $::spare_row_width}]
  if {$x < [$core xMin] || $right > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $::spare_keepouts {
    lassign $box x1 y1 x2 y2
    if {$right >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

# Lay the regular grid
# Sites lie on a grid over the core, offset by half a pitch from its edges; a site that falls on
# a macro, a halo or a blocked row is dropped.
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set sites {}
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    if {[spare_site_free $x $y]} {
      lappend sites [list grid $x $y $core_domain]
    }
  }
}
set grid_count [llength $sites]

# Add sites at the control units
# Each listed unit gets clusters at the medians of equal slices of its registers, taken in x.
foreach {unit count} $::env(SPARE_UNITS) {
  set places {}
  foreach inst [$block getInsts] {
    if {[string match "${unit}.*" [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend places [$inst getLocation]
    }
  }
  if {[llength $places] < $count} {
    utl::error FLW 931 "spare: unit $unit has [llength $places] registers for $count clusters"
  }
  set places [lsort -integer -index 0 $places]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * [llength $places] / $count}]
    set last [expr {($slice + 1) * [llength $places] / $count - 1}]
    set part [lrange $places $first $last]
    set xs [lsort -integer [lmap place $part {lindex $place 0}]]
    set ys [lsort -integer [lmap place $part {lindex $place 1}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set domain [expr {[dict exists $unit_domains $unit] ? [dict get $unit_domains $unit] : $core_domain}]
    if {[spare_site_free $x $y]} {
      lappend sites [list $unit $x $y $domain]
    } else {
      puts "spare: unit $unit slice $slice at ([expr {$x / $dbu}], [expr {$y / $dbu}]) lies in a keep-out, dropped"
    }
  }
}

# Build each cluster
# The cells are put in a row from the site, and detailed placement legalizes them beside the
# logic already there.
set index 0
set spare_count 0
set tie_count 0
set origins [dict create]
foreach site $sites {
  lassign $site origin x y domain
  lassign $domain clock_net reset_net enable_net
  set origin [string map {u_ {}} $origin]
  dict incr origins $origin
  set name "spare_${origin}_[expr {[dict get $origins $origin] - 1}]"
  set pins {}
  set cells {}
  foreach {suffix master_name} $spare_gates {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$suffix]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  foreach suffix $spare_flops {
    set inst [odb::dbInst_create $block $flop_master ${name}_$suffix]
    lappend cells $inst
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm RESET_B] connect $reset_net
    [$inst findITerm SCE] connect $enable_net
    lappend pins [$inst findITerm D]
    set q_net [odb::dbNet_create $block ${name}_${suffix}_q]
    [$inst findITerm Q] connect $q_net
  }
  incr spare_count [llength $cells]

  # Tie the inputs
  set tie_index 0
  for {set first 0} {$first < [llength $pins]} {incr first $tie_limit} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tie_$tie_index]
    set tie_net [odb::dbNet_create $block ${name}_low_$tie_index]
    [$tie findITerm L_LO] connect $tie_net
    foreach iterm [lrange $pins $first [expr {$first + $tie_limit - 1}]] {
      $iterm connect $tie_net
    }
    lappend cells $tie
    incr tie_index
    incr tie_count
  }

  # Place the row
  set row_x $x
  foreach inst $cells {
    $inst setLocation $row_x $y
    $inst setPlacementStatus PLACED
    incr row_x [[$inst getMaster] getWidth]
  }
  puts "spare: cluster $name at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  incr index
}
# Join the supplies, then keep the gates and ties out of the repairs
# The supplies come first, because a dont_touch cell takes no new connection.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "spare: $index clusters ($grid_count on the grid), $spare_count spare cells, $tie_count tie cells"
