# Timing with early and late parasitics

set platform $::env(FILL_PLATFORM)
set output $::env(FILL_OUTPUT)
set early_spef $::env(FILL_SPEF_EARLY)
set late_spef $::env(FILL_SPEF_LATE)

# Read the libraries of the corner and the layout
foreach lib $::env(FILL_LIBS) {
  read_liberty $lib
}
foreach lef [list sg13g2_tech sg13g2_stdcell {*}$::env(FILL_MACROS)] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(FILL_DEF)
puts "sta: $::env(FILL_MODE) at $::env(FILL_CORNER), layout $::env(FILL_DEF)"

# Read early and late parasitics
proc read_parasitics {early late} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $early] 1]
  read_spef -min $early
  read_spef -max $late
  sta::set_path_divider /
}
read_parasitics $early_spef $late_spef
puts "sta: early parasitics $early_spef"
puts "sta: late parasitics $late_spef"

# Keep loads off the supply ports
# The environment loads every port, and a load on a supply port crashes the timer.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::unfiltered_set_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} { unfiltered_set_%s $port {*}$args }
  } $command]
}

# Constrain the mode with the tree in place
# The constraints source their neighbours by path from the project's root.
set ::clock_tree_built 1
set here [pwd]
cd $::env(FILL_ROOT)
source $::env(FILL_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "sta: constrained by $::env(FILL_SDC), clocks [lmap clock [all_clocks] { get_name $clock }]"

# Read the parasitics again
# The port budgets ask for clock arrivals, after which the timer keeps each net's reduced model
# and ignores the port loads set later. Reading the files again rebuilds those models.
read_parasitics $early_spef $late_spef

# Check that every routed net is annotated
# The timer also lists drivers of nets without loads (unread ports, spare cells), which have no
# wire. Only a driver of a routed net with two pins or more counts as a miss.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "cannot read report_parasitic_annotation: [string range $annotation 0 200]"
}
set unannotated_pins [dict create]
foreach line [lrange [split $annotation \n] 1 end] {
  if {[string match " *" $line]} {
    dict set unannotated_pins [string map {\\ {}} [string trim $line]] 1
  }
}
set routed 0
set missing {}
foreach net [[ord::get_db_block] getNets] {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  foreach pin $pins {
    if {[dict exists $unannotated_pins [string map {\\ {}} [$pin getName]]]} {
      lappend missing [$net getName]
      break
    }
  }
}
puts "sta: $routed routed nets, [llength $missing] without parasitics, $listed drivers unannotated in all"
if {[llength $missing]} {
  error "[llength $missing] routed nets have no parasitics, first [lindex $missing 0]"
}

# Report slack
set_cmd_units -time ns -capacitance fF
set results [open $output/sta.tsv w]
puts $results "figure\tvalue"
proc record {name value} {
  puts $::results "$name\t$value"
  dict set ::figures $name $value
}
foreach {side check} {max setup min hold} {
  record ${check}_wns_ns [format %.6f [worst_slack -$side]]
  record ${check}_tns_ns [format %.6f [total_negative_slack -$side]]
  record ${check}_failing [llength [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0.0]]
  set worst_path ""
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1] {
    if {$worst_path eq "" || [get_property $end slack] < [get_property $worst_path slack]} {
      set worst_path $end
    }
  }
  record ${check}_worst_path "[get_full_name [get_property $worst_path startpoint]] to\
    [get_full_name [get_property $worst_path endpoint]]"
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 4 > $output/$check.rpt
}

# Report slew, load and fanout limits
# The timer's own violation count crashes on fanout, so the counts are read from its reports.
foreach kind {max_slew max_capacitance max_fanout} {
  set worst [sta::redirect_string_begin; report_check_types -$kind -no_line_splits -digits 6; sta::redirect_string_end]
  set violators [sta::redirect_string_begin
    report_check_types -$kind -violators -max_count 100000000 -no_line_splits -digits 6
    sta::redirect_string_end]
  set file [open $output/$kind.rpt w]
  puts $file $worst
  puts $file $violators
  close $file
  if {![regexp -line {^\S+\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $worst -> limit value slack]} {
    error "cannot read the worst pin of report_check_types -$kind: [string range $worst 0 200]"
  }
  record ${kind}_worst_slack $slack
  record ${kind}_violations [regexp -all -line {\(VIOLATED\)$} $violators]
}

# Measure skew and insertion delay
# A sink's latency is midway between its early and late arrival. The registers are counted as
# sign-off counts them, and once more with the SRAM clock pins.
foreach {group skip} [list registers [::clock_arrival::macros] all {}] {
  dict for {clock pins} [::clock_arrival::latencies $skip] {
    set times [lmap corners [dict values $pins] { lindex $corners 1 }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    record ${clock}_${group}_sinks [llength $times]
    record ${clock}_${group}_skew_ns [format %.6f [expr {1e9 * ($high - $low)}]]
    record ${clock}_${group}_insertion_mean_ns [format %.6f [expr {1e9 * $mean}]]
    record ${clock}_${group}_insertion_max_ns [format %.6f [expr {1e9 * $high}]]
  }
}

# Measure the slew at the register clock pins
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew $edge max])}]
  }
}
record clock_pin_slew_ns [format %.6f [expr {1e9 * $worst}]]
close $results
puts [format "sta: setup WNS %s TNS %s, hold WNS %s TNS %s ns; limit violations slew %s, load %s, fanout %s" \
  {*}[lmap name {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns max_slew_violations max_capacitance_violations
    max_fanout_violations} { dict get $figures $name }]]
puts "sta: wrote $output/sta.tsv"
