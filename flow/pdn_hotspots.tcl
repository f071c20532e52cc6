# Hot-spot straps

source [file join [file dirname [info script]] pdn_hotspots_read.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set spots [read_hotspots $::env(PDN_HOTSPOTS)]

# Find the halo edges of the SRAMs, which a TopMetal1 strap must not cross, and the spans of
# the bank stacks, over which a strap would drop its via stacks into the channels
set halo_edges {}
set stack_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - 5.0}]
    set right [expr {[$box xMax] / double($dbu) + 5.0}]
    lappend halo_edges $left $right
    if {[string match u_ref_* [$inst getName]]} {
      lappend stack_spans [list $left $right]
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

  # Leave out a pair over a bank stack
  # Its via stacks would stand in every channel row under it and take the Metal2 to Metal5
  # tracks that the channel's buses leave by; a trial with seven such pairs overflowed.
  set over_stack 0
  foreach span $stack_spans {
    lassign $span span_left span_right
    if {$left + 25.0 > $span_left && $left < $span_right} {
      set over_stack 1
    }
  }
  if {$over_stack} {
    puts "hotspots: no pair at $left um ($cause at $x0 $y0), it would cross the channels of a bank stack"
    continue
  }
  lappend gaps $gap
  add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch 150.0 -offset $offset \
    -number_of_straps 1 -extend_to_boundary
  puts "hotspots: TopMetal1 pair at $left um for the $cause at $x0 $y0 ($rail, [format %.2f $excess] mV above the fit)"
}
puts "hotspots: [llength $gaps] TopMetal1 pairs for [llength $spots] hot tiles"
