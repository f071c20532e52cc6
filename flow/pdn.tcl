# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Build the core grid
# TopMetal1 carries the current south from the north edge, and TopMetal2 spreads it sideways.
# The core grid has no Metal5 straps. Straps lying along the rows cross no rail, so they could
# only parallel TopMetal2, at about 3% of its conductance, and they took Metal5 tracks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The TopMetal1 offset keeps every SRAM halo edge about 7 um or more from a strap edge, with the
# stacks 70 um off the side edges. A halo edge across a strap leaves a sliver of strap outside
# the SRAM grid, and its TopVia1 cuts broke the cut spacing.
set strap_offset 22.5
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 150.0 -offset $strap_offset -starts_with GROUND \
  -extend_to_boundary

# Give each stack corridor the strap of its missing rail
# The grid puts one strap in each corridor beside the bank stacks, and the other rail's strap
# falls over the banks, so the corridor rows would get one rail only and be left cut off. The
# added strap lies 10 um beside the corridor's own strap, on the side that keeps it inside the
# core and clear of the halo.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
foreach stack {u_ref_fwd u_ref_bwd} {
  set left Inf
  set right -Inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $stack.* [$inst getName]]} {
      set box [$inst getBBox]
      set left [expr {min($left, [$box xMin] / double($dbu) - 5.0)}]
      set right [expr {max($right, [$box xMax] / double($dbu) + 5.0)}]
    }
  }
  if {$left - $core_left < $core_right - $right} {
    set corridor [list $core_left $left]
  } else {
    set corridor [list $right $core_right]
  }
  lassign $corridor corridor_left corridor_right
  set own [expr {int(ceil(($corridor_left - $core_left - $strap_offset) / 75.0))}]
  set own_centre [expr {$core_left + $strap_offset + 75.0 * $own}]
  if {$own_centre + 5.0 > $corridor_right} {
    utl::error FLW 940 "pdn: no grid strap in the $stack corridor from $corridor_left to $corridor_right"
  }
  set nets [expr {$own % 2 ? {VSS} : {VDD}}]
  set centre [expr {$own_centre + 20.0}]
  if {$centre + 5.0 > $corridor_right - 7.0} {
    set centre [expr {$own_centre - 20.0}]
  }
  add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 150.0 -offset [expr {$centre - $core_left}] \
    -number_of_straps 1 -nets $nets -extend_to_boundary
  puts "pdn: $nets strap at $centre um in the $stack corridor, beside the grid's strap at $own_centre um"
}

# Add the hot-spot straps
if {[info exists ::env(PDN_HOTSPOTS)] && $::env(PDN_HOTSPOTS) ne ""} {
  source [file join [file dirname [info script]] pdn_hotspots.tcl]
}

# Keep the highest TopMetal2 strap 30 um under the north edge, because a strap just below a
# north bar of the same net makes pdngen drop the bar.
set mesh_offset [expr {fmod($core_height - 30.0, 75.0)}]
if {$mesh_offset < 10.0} {
  set mesh_offset [expr {$mesh_offset + 75.0}]
}
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 150.0 -offset $mesh_offset

# Add the north bars that join the taps, VDD then VSS
# The offset gives the centre line of the first bar, counted from the bottom of the core. The
# VDD bar stays whole, since VDD has the larger drop, and the taps script cuts the VSS bar where
# the VDD taps pass through it to the die edge. The bars run side by side over the whole die
# and are wider than 5 um, so the kit's rule TM2.bR sets 5 um between them, not the 2 um minimum.
set bar_width 6.0
set bar_spacing 5.0
add_pdn_stripe -grid core -layer TopMetal2 -width $bar_width -spacing $bar_spacing -pitch 100.0 \
  -number_of_straps 1 -offset [expr {$core_height + 2.0 + $bar_width / 2}] -starts_with POWER \
  -allow_out_of_core

# Join the layers
# A rail crossing gets 16 cuts on each of Via1 to Via4 and the 11 TopVia1 cuts that fit, not the
# 24 that fill a strap's width. That clears the densest crossings, which lie in the bank channels,
# and leaves about 3 um of each strap's width to vertical Metal2 and Metal4 routing.
set rail_cuts 16
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_cuts
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Build the SRAM grids
# The macros' supply pins run north to south on Metal4, so Metal5 stripes cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo {5.0 5.0 5.0 5.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
