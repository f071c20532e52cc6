# Interpolators north of the current-MB row

# The south-west band's partial blockage keeps most of the forward interpolator north of the
# row, but global placement still leaves some of its cells in the band. Each interpolator cell
# south of the row's open rows is moved straight north, as far above them as it lay below, so
# that the moved cells keep their spread. This runs before the chains are stitched and the cells
# legalized.
source [file join [file dirname [info script]] unit_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the top of the row's open rows
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_source*u_cur_* [$inst getName]]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax] + [[$inst getHalo] yMax])}]
  }
}
if {$row_top == 0} {
  utl::error FLW 911 "interp_north: no current-MB SRAM found"
}
set north [expr {$row_top + round(2 * $::env(CHANNEL_OPEN) * $dbu)}]

# Move the stragglers
foreach unit {u_interp_fwd u_interp_bwd} {
  set moved 0
  set distance 0.0
  foreach inst [unit_cells $block $unit] {
    lassign [$inst getLocation] x y
    if {$y < $north} {
      $inst setLocation $x [expr {2 * $north - $y}]
      incr moved
      set distance [expr {$distance + 2 * ($north - $y) / double($dbu)}]
    }
  }
  puts [format "interp_north: %s: %d cells moved north across %.2f um, %.0f um in all" $unit $moved [expr {$north / double($dbu)}] $distance]
}

# Drop the band's partial blockage
# It only steers global placement. Kept through repair and legalization, it pushed the repair's
# buffers on the reset nets of the current-MB SRAMs' registers out of the band, and one chain of
# 52 buffers zigzagged between the row's open rows and the port rows.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    puts "interp_north: partial blockage of the south-west band removed"
  }
}
