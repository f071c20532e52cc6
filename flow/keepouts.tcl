# Macro keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop the macro placer's soft blockages, which fill the bank channels
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

# Set halos and cut the rows
set halo 5.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set width [expr {round($halo * $dbu)}]
    $inst setHalo $width $width $width $width
    lappend macros $inst
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Block the channel mouths softly
# A bank's read data and the write bus leave each channel at both ends, so each mouth gets a soft
# blockage that keeps the placer's cells from crowding it: 40 um deep at the spine, and the
# corridor's width on the outer side. The three channels of a stack lie between banks 0 and 1,
# 1 and 2, and 2 and 3.
set mouth_depth 40.0
set mouth_margin 15.0
set core [$block getCoreArea]
foreach stack {u_ref_fwd u_ref_bwd} {
  set boxes {}
  foreach inst $macros {
    if {[string match *$stack* [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 1 $boxes]
  foreach {lower upper} {0 1 1 2 2 3} {
    lassign [lindex $boxes $lower] left - right bottom
    lassign [lindex $boxes $upper] - top
    set bottom [expr {$bottom / double($dbu) - $mouth_margin}]
    set top [expr {$top / double($dbu) + $mouth_margin}]
    set left [expr {$left / double($dbu)}]
    set right [expr {$right / double($dbu)}]
    if {$stack eq "u_ref_fwd"} {
      set spine [list $right [expr {$right + $mouth_depth}]]
      set outer [list [expr {[$core xMin] / double($dbu)}] $left]
    } else {
      set spine [list [expr {$left - $mouth_depth}] $left]
      set outer [list $right [expr {[$core xMax] / double($dbu)}]]
    }
    foreach span [list $spine $outer] {
      lassign $span x1 x2
      if {$x2 - $x1 >= 1.0} {
        create_blockage -region [list $x1 $bottom $x2 $top] -soft
        puts "keepouts: $stack channel mouth from $x1 to $x2 at $bottom"
      }
    }
  }
}

# Keep the channels for the banks' own cells
# Only the rows next to a channel's pin edge stay open, for the capture registers behind the read
# data and the repeaters of the write bus and the address. The rest of the channel is blocked, so
# that the rotators' logic is not drawn in and every other net stays out of the mouths.
if {[info exists ::env(CHANNEL_OPEN)] && $::env(CHANNEL_OPEN) ne ""} {
  set open_depth $::env(CHANNEL_OPEN)
  foreach stack {u_ref_fwd u_ref_bwd} {
    set boxes {}
    foreach inst $macros {
      if {[string match *$stack* [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set boxes [lsort -integer -index 1 $boxes]
    foreach {lower upper} {0 1 1 2 2 3} {
      lassign [lindex $boxes $lower] left - right bottom
      lassign [lindex $boxes $upper] - top
      set bottom [expr {$bottom / double($dbu) + $halo}]
      set top [expr {$top / double($dbu) - $halo - $open_depth}]
      set left [expr {$left / double($dbu) - $halo}]
      set right [expr {$right / double($dbu) + $halo}]
      if {$top - $bottom >= 1.0} {
        create_blockage -region [list $left $bottom $right $top]
        puts "keepouts: $stack channel blocked from $bottom to $top"
      }
    }
  }
}


# Keep the forward interpolator out of the south-west band
# The forward rotator and interpolator fill the west bay under their stack, and without a bound
# the interpolator's column logic spilled into the south band beside and under u_cur_left, so its
# stage-to-stage nets rounded the SRAM's west end on the slowest paths. A partial blockage over
# the band from the rows of the boundary registers up to the row's north halo, west of the centre
# gap, leaves room for the band's own logic and pushes the interpolator north of the row.
set row_top 0
foreach inst $macros {
  if {[string match *u_source*u_cur_* [$inst getName]]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax] / double($dbu) + $halo)}]
  }
}
set band_bottom [expr {[$core yMin] / double($dbu) + $::env(PORT_ROWS)}]
set gap_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
create_blockage -region [list [expr {[$core xMin] / double($dbu)}] $band_bottom $gap_centre $row_top] \
  -max_density $::env(SOUTH_BAND_DENSITY)
puts "keepouts: south-west band from $band_bottom to $row_top at $::env(SOUTH_BAND_DENSITY)% density"
