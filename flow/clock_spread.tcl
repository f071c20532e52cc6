# Clock buffer spreading

# Pad the clock buffers that stand in a hot spot of clock buffers, so that the detailed
# placement moves their neighbours away and their current spreads over more rail
source [file join [file dirname [info script]] pdn_hotspots_read.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach spot [read_hotspots $::env(PDN_HOTSPOTS)] {
  lassign $spot x0 y0 x1 y1 rail drop fit excess density cause
  if {$cause eq "clock buffers"} {
    lappend boxes [lmap value [list [expr {$x0 - 15}] [expr {$y0 - 15}] [expr {$x1 + 15}] [expr {$y1 + 15}]] {expr {round($value * $dbu)}}]
  }
}
set padded {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|clk_trunk|clkload)} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      lappend padded [$inst getName]
      break
    }
  }
}
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 4 -right 4
}
puts "hotspots: [llength $padded] clock buffers padded in [llength $boxes] clock-buffer hot tiles"
