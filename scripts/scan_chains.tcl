# Scan chain lengths

set block [ord::get_db_block]

# Collect the loads behind a net, through buffers and inverters
# Placement repair may buffer a Q net, so the next SCD can sit behind a buffer. Inverters
# are followed too and counted, because an odd number of them inverts the chain. The AND gate
# that holds each scan output low outside test mode is followed from its A input.
proc chain_loads {net inverted} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend loads [list flop $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master] || ([string match sg13g2_and2* $master] && $pin eq "A")} {
      set flip [expr {$inverted ^ [string match sg13g2_inv* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet] $flip]
        }
      }
    }
  }
  return $loads
}

# Walk each chain from scan_in to scan_out
set errors 0
set seen [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set end ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net $inverted]
    if {[llength $loads] != 1} {
      puts "scan: chain $chain splits or stops after $length flops at net [$net getName] ([llength $loads] scan loads)"
      incr errors
      break
    }
    lassign [lindex $loads 0] kind target inverted
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [$target getName]
    if {[dict exists $seen $name]} {
      puts "scan: chain $chain meets $name a second time"
      incr errors
      break
    }
    dict set seen $name $chain
    incr length
    set net [[$target findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "scan: chain $chain ends at '$end', not at scan_out\[$chain\]"
    incr errors
  }
  puts "scan: chain $chain length $length inverted $inverted"
}

# Count the scan flops left out
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "scan: $chain chains hold [dict size $seen] of $flops scan flops"
if {[dict size $seen] != $flops} {
  incr errors
}
if {$errors} {
  utl::error FLW 930 "scan: $errors chain errors"
}
