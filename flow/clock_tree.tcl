# Clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Find the clk pin on the west edge
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || ![llength [$clock_port getBPins]]} {
  utl::error FLW 940 "clock tree: no placed pin clk"
}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMax] / double($dbu)}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

# Lay out the trunk
# It runs east below the current-MB SRAM row, then north through the gap between the two SRAMs
# to the die centre, with a repeater at the pin, at the corner and at the centre.
set trunk_cell [lindex $::env(CTS_BUF_LIST) end]
set spacing $::env(CLOCK_TRUNK_SPACING)
set east_length [expr {$centre_x - $pin_x}]
set north_length [expr {$centre_y - $pin_y}]
set length [expr {$east_length + $north_length}]
set segments [expr {max(1, int(ceil(($length - 30.0) / $spacing)))}]
set points [list [list [expr {$pin_x + 30.0}] $pin_y]]
for {set step 1} {$step <= $segments} {incr step} {
  set along [expr {30.0 + ($length - 30.0) * $step / $segments}]
  if {$along < $east_length} {
    lappend points [list [expr {$pin_x + $along}] $pin_y]
  } else {
    lappend points [list $centre_x [expr {$pin_y + $along - $east_length}]]
  }
}
if {$segments > 1 && [lindex $points end-1 0] < $centre_x} {
  lset points end-1 [list $centre_x $pin_y]
}

# Insert the trunk repeaters
# Each one takes over every load of the net before it, so the last drives the whole tree.
set net clk
set trunk {}
foreach point $points {
  set name clk_trunk_[llength $trunk]
  set repeater [insert_buffer -net $net -buffer_cell $trunk_cell -location $point \
    -buffer_name $name -net_name ${name}_net]
  set net [get_full_name [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]]
  lappend trunk $repeater
  puts [format "clock tree: trunk repeater %s (%s) at %.1f %.1f" [get_full_name $repeater] $trunk_cell {*}$point]
}
foreach repeater $trunk {
  set_dont_touch $repeater
}
puts [format "clock tree: trunk of %.0f um from the pin to %.1f %.1f" $length $centre_x $centre_y]

# Build the tree below the trunk
# The clock gates and the APB clock mux are balanced in, and the SRAM clock pins are sinks
# like any register. The leaves drive 8 pins at most, the fanout limit of the library.
set tree_args [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_BUF_LIST)]
if {[info exists ::env(CLOCK_TREE_ARGS)]} {
  lappend tree_args {*}$::env(CLOCK_TREE_ARGS)
}
clock_tree_synthesis {*}$tree_args
set_propagated_clock [all_clocks]

# Delay the SRAM clock pins
# The tree balances them by its own estimate, but extracted at the slow corner they came 0.1 to
# 0.3 ns ahead of the registers' mean and set the skew. Two small buffers bring them into the
# registers' range, and the read path keeps over 1 ns of slack.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach cell $::env(CLOCK_SRAM_DELAY_CELLS) {
    set pin [get_pins $name/A_CLK]
    set delay [insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name clk_sram_delay -net_name clk_sram_delay]
    set_dont_touch $delay
  }
  puts "clock tree: [llength $::env(CLOCK_SRAM_DELAY_CELLS)] delay buffers before $name/A_CLK"
}
