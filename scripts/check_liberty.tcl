# Timing model check

# List the ports that have no arc in the functional mode
# Case analysis holds test_mode and scan_en at 0, and the scan outputs read 0 outside test
# mode. The low two address bits and write data above bit 8 are never read, because the
# registers are word-aligned and no field is wider than 9 bits, and read data above bit 15
# is tied to 0.
set untimed_ports {test_mode scan_en apb_paddr[0] apb_paddr[1]}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend untimed_ports "scan_out\[$bit\]"
}
for {set bit 9} {$bit < 32} {incr bit} {
  lappend untimed_ports "apb_pwdata\[$bit\]"
}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend untimed_ports "apb_prdata\[$bit\]"
}

# Take off the ports that a change has made timed
# Release 1.4 reads apb_pwdata[16] and drives apb_prdata[16] (DIRECT_OFF).
if {[info exists ::env(CHECK_TIMED_PORTS)]} {
  foreach name $::env(CHECK_TIMED_PORTS) {
    set untimed_ports [lsearch -all -inline -not -exact $untimed_ports $name]
  }
}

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

if {![info exists ::env(CHECK_LIBERTY)] || $::env(CHECK_LIBERTY) eq ""} {
  give_up "run without CHECK_LIBERTY"
}
set top abakan_fme
puts "check: timing model $::env(CHECK_LIBERTY)"

# Load the model
if {[catch {read_liberty $::env(CHECK_LIBERTY)} message]} {
  give_up "read $::env(CHECK_LIBERTY): $message"
}
set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} {
  give_up "find exactly one cell $top in $::env(CHECK_LIBERTY) ([llength $cells] found)"
}
set cell [lindex $cells 0]

# Collect the ports and what each takes part in
set ports {}
foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
  if {![$pin is_bus]} {
    dict set ports [get_name $pin] {}
  }
}
if {![dict size $ports]} {
  give_up "find any port of $top"
}
set clock_roles {width period "min clock tree path" "max clock tree path"}
set clocks {}
foreach arcs [$cell timing_arc_sets] {
  set role [$arcs role]
  set from [$arcs from]
  set to [$arcs to]
  if {$role in $clock_roles} {
    if {$to ne "NULL"} {
      dict set clocks [get_name $to] 1
    }
    continue
  }
  if {$to ne "NULL" && [dict exists $ports [get_name $to]]} {
    dict lappend ports [get_name $to] $role
  }
  if {$role eq "combinational" && $from ne "NULL" && [dict exists $ports [get_name $from]]} {
    dict lappend ports [get_name $from] $role
  }
}
puts "check: [dict size $ports] ports, clocks [lsort [dict keys $clocks]]"

# Sort the ports into timed, clocks, listed and missing
set timed 0
set listed {}
set missing {}
set listed_but_timed {}
dict for {name roles} $ports {
  set is_listed [expr {$name in $untimed_ports}]
  if {[dict exists $clocks $name]} {
    continue
  } elseif {[llength $roles]} {
    incr timed
    if {$is_listed} {
      lappend listed_but_timed $name
    }
  } elseif {$is_listed} {
    lappend listed $name
  } else {
    lappend missing $name
  }
}
verdict [expr {[dict size $clocks] > 0}] "the model has a clock port ([dict size $clocks])"
verdict [expr {![llength $missing]}] "every other port has an arc or a check ($timed timed, [llength $listed] listed as untimed, [llength $missing] missing: [lrange $missing 0 59])"
verdict [expr {![llength $listed_but_timed]}] "no port listed as untimed has an arc ([lrange $listed_but_timed 0 59])"

# Compare the ports with the abstract's pins
if {[info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne ""} {
  if {[catch {
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $::env(CHECK_LEF)
  } message]} {
    give_up "read $::env(CHECK_LEF): $message"
  }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    give_up "find the macro $top in $::env(CHECK_LEF)"
  }
  set pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict set pins [$term getName] 1
    }
  }
  set only_model {}
  foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
      lappend only_model $name
    }
  }
  set only_lef {}
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend only_lef $name
    }
  }
  verdict [expr {![llength $only_model] && ![llength $only_lef]}] \
    "the model and the abstract have the same [dict size $pins] pins besides the supplies (model only: [lrange $only_model 0 9], abstract only: [lrange $only_lef 0 9])"

  # Supply taps: five a rail on TopMetal2, each reaching the north edge, the rails alternating
  set height [$master getHeight]
  set taps {}
  set stray {}
  foreach net_name {VDD VSS} {
    set term [$master findMTerm $net_name]
    if {$term eq "NULL"} {
      lappend stray "no $net_name pin"
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box yMax] == $height} {
          lappend taps [list [$box xMin] $net_name]
        } else {
          lappend stray "$net_name on [[$box getTechLayer] getName] at [$box xMin] [$box yMin]"
        }
      }
    }
  }
  set order {}
  foreach tap [lsort -integer -index 0 $taps] {
    lappend order [lindex $tap 1]
  }
  set alternating [expr {[llength $order] == 10}]
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index] eq [lindex $order [expr {$index - 1}]]} {
      set alternating 0
    }
  }
  verdict [expr {$alternating && ![llength $stray]}] \
    "the abstract's supply pins are ten TopMetal2 taps on the north edge, VDD and VSS alternating ([llength $taps] taps in the order $order, others: [lrange $stray 0 4])"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
