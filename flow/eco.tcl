# Routed-layout ECO

# Read the routed layout at both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT_ODB)
read_sdc $::env(ECO_INPUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Restore the technology LEF's cut resistances
# The platform's RC settings give the vias a tenth of them, and sign-off reads the LEF's.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Find the instance that drives the net on a pin
proc net_driver {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    return $inst_name
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  return ""
}

# List the drivers over their slew or load limit at the slow corner, on maximum-RC wires
proc limit_violators {} {
  extract_parasitics -ext_model_file $::env(RCX_MAX_RULES) -exact -for_timing
  set report ""
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators -corner slow
  }
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> inst pin slack]} {
      continue
    }
    set driver [net_driver $inst $pin]
    puts "eco: $inst/$pin over its limit by [expr {-$slack}], driven by $driver"
    if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Report setup and hold at each corner
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner: setup %.3f ns, hold %.3f ns" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

# Drive a net from a strong buffer beside its driver
# The cells without a stronger twin (complex gates and delay cells) keep their own output short.
proc buffer_output {inst} {
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [[$iterm getNet] getName]
    }
  }
  if {$net eq ""} {
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER) -net $net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_buffer -net_name eco_net]
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) now drives $net through [get_full_name $buffer]"
}

set block [ord::get_db_block]
set drivers [limit_violators]
report_slack before
puts "eco: [llength $drivers] drivers over a limit"

# Size each driver up one step in its family, three passes at most
# A larger driver loads the net before it, which the next pass reads on the same wires. A cell
# with no stronger twin stays for the check at the end.
set resized 0
for {set pass 1} {$pass <= 3 && [llength $drivers]} {incr pass} {
  set changed 0
  foreach name $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
      set family $master
      set drive 16
    }
    set stronger ""
    foreach next {2 4 8 16} {
      if {$next > $drive && [[ord::get_db] findMaster ${family}_$next] ne "NULL"} {
        set stronger ${family}_$next
        break
      }
    }
    if {$stronger eq ""} {
      buffer_output $inst
      incr resized
      incr changed
      continue
    }
    puts "eco: pass $pass, $name from $master to $stronger"

    # Size held cells too
    # The SRAM clock delay cells are held against the repairs, and one of them drove its SRAM
    # clock pins over the slew limit on one layout, so the hold is lifted for the swap alone.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name $stronger
    $inst setDoNotTouch $held
    incr resized
    incr changed
  }
  if {!$changed} {
    break
  }
  set drivers [limit_violators]
}

# Legalize and route the changed cells again
if {$resized} {
  remove_fillers
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Check the result on fresh wires
set remaining [limit_violators]
report_slack after
write_db $::env(ECO_OUTPUT_ODB)
puts "eco: $resized drivers resized, [llength $remaining] still over a limit"
if {[llength $remaining]} {
  puts "eco: FAIL [lrange $remaining 0 9]"
  exit 1
}
puts "eco: every driver within its slew and load limits"
