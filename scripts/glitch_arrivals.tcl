# Arrival windows at the inputs of glitch origins

set output $::env(CAUSES_ARRIVALS)
set corner $::env(CAUSES_CORNER)

# Read the libraries of the corner
read_liberty $::env(CAUSES_PLATFORM)/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(CAUSES_MACROS) {
  read_liberty $::env(CAUSES_PLATFORM)/lib/${macro}_$corner.lib
}

# Read the netlist and its parasitics
read_verilog $::env(CAUSES_NETLIST)
link_design abakan_fme
read_spef $::env(CAUSES_SPEF)
puts "arrivals: read $::env(CAUSES_NETLIST) and $::env(CAUSES_SPEF)"

# Constrain the functional mode at this corner
# The layout's constraints name the slow library in their driving cells, so a copy names the
# corner's own. The derating for OCV is left out, since the power runs are at typical delays.
set file [open $::env(CAUSES_SDC)]
set text [read $file]
close $file
set text [string map [list sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_$corner] $text]
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_timing_derate\M}]
set constraints [file rootname $output].sdc
set file [open $constraints w]
puts $file [join $lines \n]
close $file
source $constraints
puts "arrivals: constrained by $::env(CAUSES_SDC)"

# Read the pins to report
set file [open $::env(CAUSES_PINS)]
set names [lsearch -all -inline -not -exact [split [read $file] \n] {}]
close $file
if {[llength $names] == 0} {
  puts "arrivals: FAIL no pins in $::env(CAUSES_PINS)"
  exit 1
}
puts "arrivals: [llength $names] pins"

# Report the earliest and latest arrival at each pin and the registers that launch them
# The arrival window comes from report_arrival. The launching register is the start of the path
# with the worst hold or setup slack through the pin, and its arrival at the pin is written
# beside it, so that a path that is not the earliest or latest one shows.
set file [open $output.part w]
puts $file "pin\tearly_ns\tlate_ns\tearly_start\tearly_path_ns\tlate_start\tlate_path_ns"
set done 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "arrivals: FAIL no pin $name"
    exit 1
  }
  with_output_to_variable text [list report_arrival -digits 4 $name]
  set early {}
  set late {}
  foreach {whole low high} [regexp -all -inline {(-?[\d.]+):(-?[\d.]+)} $text] {
    if {$early eq "" || $low < $early} { set early $low }
    if {$late eq "" || $high > $late} { set late $high }
  }
  if {$early eq ""} {
    puts "arrivals: FAIL no arrival at $name: $text"
    exit 1
  }
  set row [list $name $early $late]
  foreach delay {min max} {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      lappend row - -
      continue
    }
    set end [lindex $ends 0]
    set at -
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq $name} {
        set at [format %.4f [get_property $point arrival]]
      }
    }
    lappend row [get_full_name [get_property $end startpoint]] $at
  }
  puts $file [join $row \t]
  incr done
  if {$done % 100 == 0} {
    puts "arrivals: $done pins"
  }
}
close $file
file rename -force $output.part $output
puts "arrivals: wrote $done pins to $output"
