# Power of the virus trace

set platform $::env(VIRUS_PLATFORM)
set corner $::env(VIRUS_CORNER)
set output $::env(VIRUS_OUTPUT)

# Read the layout and the libraries of the corner
foreach lef [list sg13g2_tech sg13g2_stdcell {*}$::env(VIRUS_MACROS)] {
  read_lef $platform/lef/$lef.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib

# Read the SRAM views with the read arc from A_MEN
# With the kit's rising-edge arc from A_CLK the timer takes A_DOUT for a register output and
# drops the trace's activity on it and on the capture flops behind it. A combinational arc from
# A_CLK would carry the clock into those flops instead. The arc's only use here is the slew at
# A_DOUT.
foreach macro $::env(VIRUS_MACROS) {
  set file [open $platform/lib/${macro}_$corner.lib]
  set text [read $file]
  close $file
  set arcs [regsub -all {related_pin\s*:\s*"A_CLK"\s*;\s*timing_type\s*:\s*rising_edge\s*;} $text \
    {related_pin : "A_MEN" ; timing_type : combinational ;} text]
  if {$arcs != 1} {
    error "$macro has $arcs rising-edge arcs from A_CLK, one expected on A_DOUT"
  }
  set file [open $output/${macro}_$corner.lib w]
  puts -nonewline $file $text
  close $file
  read_liberty $output/${macro}_$corner.lib
}
read_def $::env(VIRUS_DEF)
puts "power: read $::env(VIRUS_DEF), [llength [get_cells *]] instances"

# Extract the parasitics of the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIRUS_RULES)
write_spef $output/$corner.spef
read_spef $output/$corner.spef
puts "power: parasitics extracted with $::env(VIRUS_RULES)"

# Constrain the functional mode
# The constraints source their neighbours by path from the project's root, so the script must
# run there.
foreach sdc $::env(VIRUS_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
puts "power: constrained by $::env(VIRUS_SDC), clocks [lmap clock [all_clocks] {get_name $clock}]"

# Find every net and cell pin by its plain name
set net_by_name [dict create]
foreach net [get_nets *] {
  dict set net_by_name [string map {\\ {}} [get_full_name $net]] $net
}
set pin_by_name [dict create]
foreach pin [get_pins */*] {
  dict set pin_by_name [string map {\\ {}} [get_full_name $pin]] $pin
}

# Read the trace activity
# A cell pin of the trace stands for its whole net, because the simulator runs without cell
# delays and keeps only some of the cells as scopes of their own.
set table [open $::env(VIRUS_ACTIVITY)]
set window_ns ""
set records 0
set unmatched [dict create net 0 pin 0]
set conflicts 0
set activity [dict create]
set lone_pins [dict create]
while {[gets $table line] >= 0} {
  if {[regexp {^# window_ns (\S+)$} $line -> window_ns]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]
      || ![string is double -strict [lindex $fields 3]]} {
    error "$::env(VIRUS_ACTIVITY): cannot read line '$line'"
  }
  lassign $fields kind name density duty
  incr records
  set net ""
  if {$kind eq "net" && [dict exists $net_by_name $name]} {
    set net [dict get $net_by_name $name]
  } elseif {$kind eq "pin" && [dict exists $pin_by_name $name]} {
    set pin [dict get $pin_by_name $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      dict set lone_pins $name [list $pin $density $duty]
      continue
    }
  } elseif {$kind ni {net pin}} {
    error "$::env(VIRUS_ACTIVITY): unknown kind '$kind'"
  } else {
    dict incr unmatched $kind
    continue
  }
  set key [get_full_name $net]
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] - known_density known_duty
    if {abs($known_density - $density) > 1e-6 || abs($known_duty - $duty) > 1e-4} {
      incr conflicts
    }
    continue
  }
  dict set activity $key [list $net $density $duty]
}
close $table
if {$window_ns eq "" || $window_ns <= 0} {
  error "$::env(VIRUS_ACTIVITY): no window"
}
puts "power: $records trace records over $window_ns ns, [dict size $activity] nets found,\
  [dict get $unmatched net] net names unknown, [dict get $unmatched pin] pin names unknown (cell insides),\
  $conflicts nets with two differing records"
if {$conflicts > 0} {
  error "$conflicts nets have records that differ"
}

# Annotate every pin of each traced net
# Densities are given per ns, the library's time unit.
dict for {key record} $activity {
  lassign $record net density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
}
dict for {name record} $lone_pins {
  lassign $record pin density duty
  set_power_activity -pins $pin -density $density -duty $duty
}

# Check that the trace gives the activity of the pins
# Sign-off asks for 95% of the pins, clock pins included. A pin held by case analysis counts, and
# so does a pin of a free-running clock net, on which the timer keeps the clock's own rate. That
# rate is within one toggle of the trace's count over the window.
set counted 0
set annotated 0
set origins [dict create]
foreach pin [get_pins */*] {
  if {[get_property $pin direction] in {power ground}} {
    continue
  }
  if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  incr counted
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin in {user constant clock}} {
    incr annotated
  }
}
if {$counted == 0} {
  error "no cell pin to annotate"
}
set share [expr {100.0 * $annotated / $counted}]
puts [format "power: activity of %d of %d pins from the trace (%.2f%%), by origin: %s" \
  $annotated $counted $share $origins]
if {$share < $::env(VIRUS_MIN_ANNOTATED)} {
  error [format "only %.2f%% of the pins have the trace's activity, at least %s%% needed" \
    $share $::env(VIRUS_MIN_ANNOTATED)]
}

# Report the block's power
report_power -digits 4
report_power -digits 6 -format json > $output/power.json

# Write the power of each instance
# The report gives each instance on a line of four figures and the name, escaped as in the
# netlist.
set cell_by_name [dict create]
foreach cell [get_cells *] {
  dict set cell_by_name [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
}
report_power -instances [get_cells *] -digits 6 > $output/instances.rpt
set report [open $output/instances.rpt]
set table [open $output/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
set total 0.0
while {[gets $report line] >= 0} {
  if {![regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)$} $line \
        -> internal switching leakage power name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  if {![dict exists $cell_by_name $name]} {
    error "$output/instances.rpt: no instance $name"
  }
  puts $table [join [list $name [dict get $cell_by_name $name] $internal $switching $leakage $power] \t]
  incr rows
  set total [expr {$total + $power}]
}
close $report
close $table
if {$rows != [dict size $cell_by_name]} {
  error "$output/instances.rpt gives $rows of [dict size $cell_by_name] instances"
}
puts [format "power: wrote %s/power.json and instances.tsv, %d instances, %.3f mW in all" $output $rows [expr {1e3 * $total}]]
