# Port buffers

# Give an input port its own buffer again where the repair folded the port's buffer or inverter
# into the logic behind it
set added {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked || ![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer -net_name port_net
  lappend added [$bterm getName]
}
puts "ports: [llength $added] input ports given a buffer again: $added"
