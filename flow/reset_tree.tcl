# Reset trees

# Drop the repeater chains that timing-driven placement grows on the reset nets, some 60 deep,
# so that repair_design rebuilds each reset net as a fanout tree.
set block [ord::get_db_block]
set chain {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} {
    continue
  }
  set net [$reset getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [dict exists $chain [$driver getName]]} {
      break
    }

    # Keep the buffer at the reset pin, which every port must have
    set input_net [[$driver findITerm A] getNet]
    if {$input_net ne "NULL" && [llength [$input_net getBTerms]]} {
      break
    }
    dict set chain [$driver getName] $driver
    set net [[$driver findITerm A] getNet]
  }
}
puts "reset: [dict size $chain] buffers on the reset nets removed"
if {[dict size $chain]} {
  remove_buffers [dict values $chain]
}

# Place the SRAM capture registers
source [file join [file dirname [info script]] capture_registers.tcl]
