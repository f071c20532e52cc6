# Worst timing paths

# Stop on anything that cannot be read
proc give_up {text} {
  puts "paths: FAIL cannot $text"
  exit 1
}

foreach name {PATHS_CORNER PATHS_SDC PATHS_SPEF PATHS_CHECK PATHS_COUNT PATHS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "run without $name"
  }
}
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set count $::env(PATHS_COUNT)
set report $::env(PATHS_REPORT)
set layout [expr {[info exists ::env(PATHS_NETLIST)] && $::env(PATHS_NETLIST) ne "" ? "netlist" : "def"}]
if {$layout eq "def" && (![info exists ::env(PATHS_DEF)] || $::env(PATHS_DEF) eq "")} {
  give_up "run without PATHS_DEF or PATHS_NETLIST"
}
if {![dict exists {setup max hold min} $check]} {
  give_up "report $check paths (setup or hold)"
}
set side [dict get {setup max hold min} $check]
if {![string is integer -strict $count] || $count < 1} {
  give_up "report $count paths"
}

# The kit has no SRAM model at -40 C, so the fast corner takes the one at -55 C.
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $sram_corners $corner]} {
  give_up "time corner $corner ([join [dict keys $sram_corners] {, }])"
}

# Read the corner's libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set libraries [list $platform/lib/sg13g2_stdcell_$corner.lib]
foreach sram $srams {
  lappend libraries $platform/lib/${sram}_[dict get $sram_corners $corner].lib
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    give_up "read $library: $message"
  }
  puts "paths: liberty $library"
}

# Read the layout, or its netlist
# openroad links a netlist only on a technology, so the LEFs are read wherever the command exists.
if {[catch {
  if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
      read_lef $platform/lef/$sram.lef
    }
  }
  if {$layout eq "def"} {
    read_def $::env(PATHS_DEF)
    puts "paths: layout $::env(PATHS_DEF)"
  } else {
    read_verilog $::env(PATHS_NETLIST)
    link_design abakan_fme
    puts "paths: netlist $::env(PATHS_NETLIST)"
  }
} message]} {
  give_up "read the layout: $message"
}

# Read the parasitics before and after the constraints
# The port budgets ask for clock arrivals, after which the timer keeps each net's reduced model
# and ignores the port loads set later. Reading the file again rebuilds those models.
proc read_parasitics {} {
  if {[catch {read_spef $::env(PATHS_SPEF)} message]} {
    give_up "read $::env(PATHS_SPEF): $message"
  }
}
read_parasitics
puts "paths: parasitics $::env(PATHS_SPEF)"

# Constrain the mode with the tree in place
# The constraints source their neighbours by path from the project's root, so the script runs
# from there.
set ::clock_tree_built 1
if {[catch {source $::env(PATHS_SDC)} message]} {
  give_up "read $::env(PATHS_SDC): $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
puts "paths: constraints $::env(PATHS_SDC), clocks [lmap clock [all_clocks] { get_name $clock }]"

# Check that every driver with loads has parasitics
# The timer also lists drivers without a net or without loads (spare cells, unread outputs), which
# have no wire.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  give_up "read report_parasitic_annotation: [string range $annotation 0 200]"
}
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    give_up "find the unannotated driver $name"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend missing [get_full_name $net]
  }
}
puts "paths: $listed drivers unannotated, [llength $missing] of them with loads"
if {[llength $missing]} {
  give_up "time [llength $missing] nets without parasitics, first [lindex $missing 0]"
}

# Find the worst paths, one per end point
# An end point given in PATHS_TO narrows the search to that pin.
set_cmd_units -time ns -capacitance fF
set search [list -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[info exists ::env(PATHS_TO)] && $::env(PATHS_TO) ne ""} {
  set pins [get_pins -quiet $::env(PATHS_TO)]
  if {![llength $pins]} {
    give_up "find the end point $::env(PATHS_TO)"
  }
  lappend search -to $pins
  set count 1
}
set ends [find_timing_paths {*}$search]
if {[llength $ends] < $count} {
  give_up "find $count $check paths ([llength $ends] found)"
}
set last [lindex $ends [expr {$count - 1}]]
puts [format "paths: worst %s slack %.6f ns, path %d of %d %.6f ns" $check \
  [get_property [lindex $ends 0] slack] $count $count [get_property $last slack]]

# Report them with the clock paths expanded
# The report takes every path of each group down to the last one kept. Ties and rounding can
# add a path or two beyond the count, which the table leaves out.
set limit [expr {[get_property $last slack] + 0.000001}]
report_checks {*}$search -slack_max $limit -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 6 > $report
set file [open $report]
set reported [regexp -all -line {^Startpoint: } [read $file]]
close $file
puts "paths: wrote $reported paths to $report"
if {$reported < $count} {
  give_up "report $count paths, only $reported written"
}
