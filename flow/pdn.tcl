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
# The Metal5 straps lie mid-row and are at most 1.4 um wide, because wider ones leave no room for
# the rail via stacks beside them (PDN-0179). The offset gives the strap's centre line, 4.5 rows
# up. At 16.31 um a VSS strap came within 0.18 um of the Metal5 pad of a VSS rail stack under
# each TopMetal1 strap, which the router's check counts as a Metal5 spacing fault.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.4 -pitch 75.6 -offset 17.01
# The TopMetal1 offset keeps every SRAM halo edge about 7 um or more from a strap edge, with the
# stacks 70 um off the side edges. A halo edge across a strap leaves a sliver of strap outside
# the SRAM grid, and its TopVia1 cuts broke the cut spacing.
set strap_offset 22.5
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 150.0 -offset $strap_offset -extend_to_boundary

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

# Add the north bars that join the taps, VSS then VDD
# The offset gives the centre line of the first bar, counted from the bottom of the core.
set bar_width 6.0
add_pdn_stripe -grid core -layer TopMetal2 -width $bar_width -spacing 3.0 -pitch 100.0 \
  -number_of_straps 1 -offset [expr {$core_height + 2.0 + $bar_width / 2}] -starts_with GROUND \
  -allow_out_of_core

# Join the layers
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Build the SRAM grids
# The macros' supply pins run north to south on Metal4, so Metal5 stripes cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo {5.0 5.0 5.0 5.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
