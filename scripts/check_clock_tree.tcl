# Clock tree check

set skew_limit 0.6
set insertion_limit 3.0
set port_limit 0.3
set passed 0
set failed 0

# Report one check
proc verdict {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check: ok   $text"
  } else {
    incr failed
    puts "check: FAIL $text"
  }
}

# Stop on anything that cannot be read
proc give_up {text} {
  puts "check: cannot $text"
  exit 1
}

foreach name {CHECK_DEF CHECK_SDC CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "run without $name"
  }
}
set corner $::env(CHECK_CORNER)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  give_up "check corner $corner (slow, typ or fast)"
}
puts "check: clock tree of $::env(CHECK_DEF) with $::env(CHECK_SDC) at the $corner corner"

# Read the layout and the corner's libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
lassign [dict get $views $corner] cell_view sram_view
if {[catch {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_liberty $platform/lib/$cell_view.lib
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
    read_liberty $platform/lib/${sram}_$sram_view.lib
  }
  read_def $::env(CHECK_DEF)
} message]} {
  give_up "read the layout: $message"
}

# Read the constraints with the tree in place
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  give_up "read $::env(CHECK_SDC): $message"
}
set_propagated_clock [all_clocks]

# Annotate the wires: given parasitics, an extraction of the routes, or estimates
source $platform/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    give_up "read $::env(CHECK_SPEF): $message"
  }
  puts "check: wires from $::env(CHECK_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    give_up "extract the routes: $message"
  }
  puts "check: wires extracted from the routes"
} else {
  estimate_parasitics -placement
  puts "check: wires estimated from the placement"
}

# Collect the rising-edge arrival at every sink of clk
# A sink's latency lies midway between its early and late arrival, as for the port budgets.
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  give_up "find the clock clk"
}
set sinks [all_registers -clock_pins -clock $clock]
if {![llength $sinks]} {
  give_up "find any sink of clk"
}
report_worst_slack -max
set latency {}
set late {}
set sink_of {}
set macro_pins {}
foreach pin $sinks {
  set early_arrival [get_property $pin arrival_min_rise]
  set late_arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival]} {
    give_up "time the clock pin [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  dict set latency $name [expr {($early_arrival + $late_arrival) / 2.0}]
  dict set late $name $late_arrival
  dict set sink_of [get_full_name [$pin instance]] $name
  if {[get_property [$pin instance] ref_name] in $srams} {
    lappend macro_pins $name
  }
}
set sram_count [llength $macro_pins]
puts "check: [dict size $latency] sinks of clk, $sram_count of them SRAM clock pins"

# Find the pin with the largest or smallest value
proc extreme {values direction} {
  set best ""
  dict for {name value} $values {
    if {$best eq "" || ($direction eq "max" ? $value > [lindex $best 1] : $value < [lindex $best 1])} {
      set best [list $name $value]
    }
  }
  return $best
}
lassign [extreme $late max] last_pin insertion
lassign [extreme $latency max] late_pin latest
lassign [extreme $latency min] early_pin earliest
set skew [expr {$latest - $earliest}]
verdict [expr {$sram_count == 10}] "the ten SRAM clock pins are sinks of clk ($sram_count)"
verdict [expr {$insertion <= $insertion_limit}] \
  [format "insertion delay %.3f ns within %.1f ns (%s)" $insertion $insertion_limit $last_pin]
verdict [expr {$skew <= $skew_limit}] \
  [format "skew %.3f ns within %.1f ns (%s %.3f, %s %.3f)" $skew $skew_limit $early_pin $earliest $late_pin $latest]

# Hold the SRAM clock pins to the registers' mean
set register_sum 0.0
set register_count 0
dict for {name value} $latency {
  if {$name ni $macro_pins} {
    set register_sum [expr {$register_sum + $value}]
    incr register_count
  }
}
set mean [expr {$register_sum / $register_count}]
set registers [dict filter $latency script {name value} {expr {$name ni $macro_pins}}]
lassign [extreme $registers min] first_register first_time
lassign [extreme $registers max] last_register last_time
puts [format "check:      registers from %.3f ns (%s) to %.3f ns (%s)" $first_time $first_register $last_time $last_register]
foreach name [lsort $macro_pins] {
  puts [format "check:      %-45s %.3f ns, %+.3f ns from the registers' mean" $name [dict get $latency $name] \
    [expr {[dict get $latency $name] - $mean}]]
}

# Find the registers on port paths
# Only data pins count, since the resets enter through synchronizers or, in test mode, as
# asynchronous pins.
set held {}
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend held [get_full_name $port]
  }
}
set port_registers {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $held} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set lib_pin [get_property $pin lib_pin_name]
    if {$lib_pin in {RESET_B SET_B}} {
      continue
    }
    set instance [get_full_name [$pin instance]]
    if {[dict exists $sink_of $instance]} {
      dict set port_registers [dict get $sink_of $instance] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name $pin] 1
    }
  }
}
set port_worst ""
set port_count 0
foreach name [dict keys $port_registers] {
  if {![dict exists $latency $name] || $name in $macro_pins} {
    continue
  }
  incr port_count
  set offset [expr {[dict get $latency $name] - $mean}]
  if {$port_worst eq "" || abs($offset) > abs([lindex $port_worst 1])} {
    set port_worst [list $name $offset]
  }
}
if {$port_count} {
  lassign $port_worst worst_pin worst_offset
  verdict [expr {abs($worst_offset) <= $port_limit}] \
    [format "%d port registers within %.1f ns of the mean arrival %.3f ns (%s %+.3f)" \
      $port_count $port_limit $mean $worst_pin $worst_offset]
} else {
  verdict 0 "port registers found"
}

puts "check: $passed passed, $failed failed"
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
