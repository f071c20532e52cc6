# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts "floorplan: core $core_left $core_bottom $core_right $core_top"

# Find exactly one macro by name pattern and place it
proc place_sram {pattern x y orientation} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "floorplan: $pattern matches [llength $found] macros, not one"
  }
  set inst [lindex $found 0]
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: $name ([[$inst getMaster] getName]) at $x $y $orientation"
}

# Place the window bank stacks
# Pins lie on the south edge of the bank in R0, so R0 and MY face south. The four banks of a stack
# face the same way, so that each of the three channels holds the pin edge of one bank, and the
# lowest bank's pins face the rows below the stack. A channel then passes one bank's read data,
# the window's write bus and one address and control set at each mouth, against two banks' read
# data when two pin edges faced each other across it.
# Each stack stands off its side of the core by a corridor of rows, so that both ends of each
# channel are open. The corridor puts the halo edges between the TopMetal1 straps, because a halo
# edge across a strap left TopVia1 cut-spacing faults at 50 um.
set bank_width 784.48
set bank_height 118.78
set channel $::env(BANK_CHANNEL)
set corridor $::env(STACK_CORRIDOR)
set stack_height [expr {4 * $bank_height + 3 * $channel}]
set bank_y(3) [expr {$core_top - $bank_height}]
foreach bank {2 1 0} {
  set bank_y($bank) [expr {$bank_y([expr {$bank + 1}]) - $channel - $bank_height}]
}
set west_x [expr {$core_left + $corridor}]
set east_x [expr {$core_right - $corridor - $bank_width}]
foreach bank {0 1 2 3} {
  place_sram "*u_ref_fwd*u_bank_$bank*" $west_x $bank_y($bank) R0
  place_sram "*u_ref_bwd*u_bank_$bank*" $east_x $bank_y($bank) MY
}
puts "floorplan: stacks $stack_height um tall, spine [expr {$east_x - $west_x - $bank_width}] um wide"

# Place the current-MB row
# Both pin edges face north, and the centre gap carries the refill and result buses.
set source_width 784.48
set source_gap 150.0
set south_band 250.0
set centre_x [expr {($core_left + $core_right) / 2.0}]
set source_y [expr {$core_bottom + $south_band}]
place_sram "*u_source*u_cur_left*" [expr {$centre_x - $source_gap / 2 - $source_width}] $source_y MX
place_sram "*u_source*u_cur_right*" [expr {$centre_x + $source_gap / 2}] $source_y MX

# Place the pins
source [file join [file dirname [info script]] pins.tcl]
