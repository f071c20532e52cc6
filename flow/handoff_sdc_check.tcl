# Stand-alone check of a written mode

set sdc $::env(HANDOFF_SDC)
puts "check: constraints $sdc"

# Look for sourced files and the helper procedures outside comments
set helpers {source at_mean_arrival mean_clock_arrival clock_arrival}
set file [open $sdc r]
set text [read $file]
close $file
regsub -all -line {^\s*#.*$} $text "" text
set found {}
foreach word $helpers {
  if {[regexp -line -- "^.*\\m$word\\M.*$" $text line]} {
    lappend found "$word in '[string trim $line]'"
  }
}
if {[llength $found]} {
  puts "check: FAIL $sdc still needs other files: [join $found {; }]"
  exit 1
}
puts "check: ok   no source line and no helper name"

# Read it back with no helper loaded
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_VERILOG)
link_design abakan_fme
if {[llength [info commands at_mean_arrival]]} {
  puts "check: cannot judge $sdc, because a helper is loaded"
  exit 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
  puts $messages
  puts "check: FAIL $sdc does not read back: $message"
  exit 1
}
set warnings [regexp -all -line {^.*(?:Warning|Error).*$} $messages]
if {$warnings} {
  puts $messages
  puts "check: FAIL $sdc reads back with warnings ($warnings lines)"
  exit 1
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  puts "check: FAIL $sdc defines no clock"
  exit 1
}
puts "check: ok   reads back alone with clocks $clocks"
