# Hot-spot straps

source [file join [file dirname [info script]] pdn_hotspots_read.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set spots [read_hotspots $::env(PDN_HOTSPOTS)]
set ::hotspot_obstructions {}

# Find the halo edges of the SRAMs, which a TopMetal1 strap must not cross, and the spans of
# the bank stacks, over which a strap would drop its via stacks into the channels
set halo_edges {}
set stack_edges {}
set stack_spans {}
set row_bottom Inf
set row_top -Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - 5.0}]
    set right [expr {[$box xMax] / double($dbu) + 5.0}]
    lappend halo_edges $left $right
    if {[string match u_ref_* [$inst getName]]} {
      lappend stack_edges $left $right
      lappend stack_spans [list $left $right [expr {[$box yMin] / double($dbu) - 5.0}]]
    } else {
      set row_bottom [expr {min($row_bottom, [$box yMin] / double($dbu) - 5.0)}]
      set row_top [expr {max($row_top, [$box yMax] / double($dbu) + 5.0)}]
    }
  }
}

# Add a TopMetal1 pair in the gap between the grid's straps that holds each hot spot
# The grid's straps stand 75 um apart, VDD and VSS in turn, 10 um wide and centred at
# $strap_offset into the core, which leaves 65 um gaps. A pair of 10 um straps 5 um apart sits in
# the middle of the gap and gives the rails under the spot via stacks at half the distance.
set gaps {}
foreach spot $spots {
  lassign $spot x0 y0 x1 y1 rail drop fit excess density cause
  set centre [expr {($x0 + $x1) / 2.0}]
  set gap [expr {int(floor(($centre - $core_left - $strap_offset - 5.0) / 75.0))}]
  if {$gap < 0 || [lsearch -exact $gaps $gap] >= 0} {
    continue
  }
  set offset [expr {$strap_offset + 30.0 + 75.0 * $gap}]
  set left [expr {$core_left + $offset - 5.0}]

  # Skip a spot east of the last strap, where no grid strap closes the gap inside the core
  if {$strap_offset + 75.0 * ($gap + 1) + 5.0 > $core_width} {
    puts "hotspots: no pair at $left um ($cause at $x0 $y0), no full gap east of the last strap"
    continue
  }
  set crossing 0
  foreach edge $halo_edges {
    if {$edge > $left - 2.0 && $edge < $left + 27.0} {
      set crossing 1
    }
  }
  if {$crossing} {
    puts "hotspots: no pair at $left um ($cause at $x0 $y0), an SRAM halo edge crosses it"
    continue
  }

  # Keep a pair 20 um off the stacks' sides
  # The channels' buses turn along a stack's sides on Metal2 and Metal4 as they leave its mouths,
  # and a pair's via stacks there took those tracks (run R26: 11 edges beside the west stack's
  # foot on the spine side, 13 um from a pair).
  set beside_stack 0
  foreach edge $stack_edges {
    if {$edge > $left - 20.0 && $edge < $left + 45.0} {
      set beside_stack 1
    }
  }
  if {$beside_stack} {
    puts "hotspots: no pair at $left um ($cause at $x0 $y0), within 20 um of a bank stack's side"
    continue
  }

  # Keep a pair out of the current-MB row
  # The buses between the south band and the spine and bays cross the row in its centre gap and
  # round its ends, on Metal2 and Metal4; a pair's via stacks in the row's rows took those tracks
  # (run R26: 16 edges in the centre gap beside a pair). A pair for a spot above the row stops
  # 10 um above the row's halo, one for a spot below it 10 um below, and a spot in the row's own
  # rows gets none.
  if {$y1 > $row_bottom && $y0 < $row_top} {
    puts "hotspots: no pair at $left um ($cause at $x0 $y0), the spot lies in the current-MB row"
    continue
  }

  # Leave out a pair over a bank stack
  # Its via stacks would stand in every channel row under it and take the Metal2 to Metal5
  # tracks that the channel's buses leave by; a trial with seven such pairs overflowed.
  set over_stack 0
  set stack_bottom Inf
  foreach span $stack_spans {
    lassign $span span_left span_right span_bottom
    if {$left + 25.0 > $span_left && $left < $span_right} {
      set over_stack 1
      set stack_bottom [expr {min($stack_bottom, $span_bottom)}]
    }
  }

  # Stop a pair under a bank stack short of the stack
  # A hot spot whose tile reaches below a stack gets a pair that runs from the south edge of the
  # core to 10 um below the stack's halo. A TopMetal1 obstruction over the rest of the pair's width
  # makes pdngen end the pair there, and is taken away again once the grid is built.
  if {$over_stack && $y0 > $stack_bottom - 15.0} {
    puts "hotspots: no pair at $left um ($cause at $x0 $y0), it would cross the channels of a bank stack"
    continue
  }
  lappend gaps $gap
  set die_top [expr {[[$block getDieArea] yMax]}]
  if {$over_stack} {
    lappend ::hotspot_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
      [expr {round(($left - 2.0) * $dbu)}] [expr {round(($stack_bottom - 10.0) * $dbu)}] \
      [expr {round(($left + 27.0) * $dbu)}] $die_top]
  }
  if {$y0 >= $row_top} {
    lappend ::hotspot_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
      [expr {round(($left - 2.0) * $dbu)}] 0 \
      [expr {round(($left + 27.0) * $dbu)}] [expr {round(($row_top + 10.0) * $dbu)}]]
    set from [format "from %.1f um " [expr {$row_top + 10.0}]]
  } else {
    lappend ::hotspot_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
      [expr {round(($left - 2.0) * $dbu)}] [expr {round(($row_bottom - 10.0) * $dbu)}] \
      [expr {round(($left + 27.0) * $dbu)}] $die_top]
    set from "below the current-MB row "
  }
  add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch 150.0 -offset $offset \
    -number_of_straps 1 -extend_to_boundary
  if {$over_stack && $y0 >= $row_top} {
    puts "hotspots: TopMetal1 pair at $left um ${from}up to [format %.1f [expr {$stack_bottom - 10.0}]] um for the $cause at $x0 $y0 ($rail, [format %.2f $excess] mV above the fit)"
  } else {
    puts "hotspots: TopMetal1 pair at $left um $from for the $cause at $x0 $y0 ($rail, [format %.2f $excess] mV above the fit)"
  }
}
puts "hotspots: [llength $gaps] TopMetal1 pairs for [llength $spots] hot tiles"
