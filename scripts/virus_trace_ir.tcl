# Static IR drop at a given instance power

set platform $::env(VIRUS_PLATFORM)
set output $::env(VIRUS_OUTPUT)
set supply $::env(VIRUS_SUPPLY_V)

# Read the layout
foreach lef [list sg13g2_tech sg13g2_stdcell {*}$::env(VIRUS_MACROS)] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(VIRUS_DEF)
set block [ord::get_db_block]
puts "ir: read $::env(VIRUS_DEF)"

# Report the layer resistances
# They are the technology LEF's, since nothing here sets them.
set resistances {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getResistance] > 0} {
    lappend resistances "[$layer getName] [$layer getResistance]"
  }
}
puts "ir: resistances (ohm per square or per cut) [join $resistances {, }]"

# Check the supply taps
# The grid is fed at the block's own supply pins, which must be the taps on the top layer in the
# north margin, above the core.
set core_top [[$block getCoreArea] yMax]
foreach name $::env(VIRUS_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set taps {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $::env(VIRUS_TAP_LAYER) || [$box yMin] < $core_top} {
          error "$name has a pin on $layer at ([$box xMin], [$box yMin]), outside the taps"
        }
        lappend taps [format "(%.2f, %.2f)" \
          [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      }
    }
  }
  if {[llength $taps] != $::env(VIRUS_TAPS)} {
    error "$name has [llength $taps] taps, $::env(VIRUS_TAPS) expected"
  }
  puts "ir: $name fed at [llength $taps] taps on $::env(VIRUS_TAP_LAYER) (um) [join $taps {, }]"
}

# Set the power of each instance
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}
set table [open $::env(VIRUS_POWER)]
if {[gets $table header] < 0 || [lindex [split $header \t] 0] ne "instance"
    || [lindex [split $header \t] 5] ne "total_w"} {
  error "$::env(VIRUS_POWER): no header with instance and total_w"
}
set count 0
set total 0.0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set power [lindex $fields 5]
  if {[llength $fields] != 6 || ![string is double -strict $power]} {
    error "$::env(VIRUS_POWER): cannot read line '$line'"
  }
  if {![dict exists $inst_by_name $name]} {
    error "$::env(VIRUS_POWER): no instance $name in the layout"
  }
  set_pdnsim_inst_power -inst [dict get $inst_by_name $name] -power $power
  incr count
  set total [expr {$total + $power}]
}
close $table
if {$count == 0 || $total <= 0} {
  error "$::env(VIRUS_POWER): no power"
}
puts [format "ir: %d instances from %s, %.3f mW in all" $count $::env(VIRUS_POWER) [expr {1e3 * $total}]]

# Solve each rail and find its worst pin
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
# Write each rail's shapes for the current check
# Wires, via arrays with their cut count, the supply pins of the SRAMs and the taps, in microns.
set em [expr {[info exists ::env(VIRUS_EM)] && $::env(VIRUS_EM)}]
proc microns {value} {
  format %.4f [expr {$value / 1000.0}]
}
if {$em} {
  foreach name $::env(VIRUS_NETS) {
    set net [$block findNet $name]
    set shapes [open $output/$name.shapes.tsv w]
    puts $shapes "kind\tlayer\tbelow\tabove\tx0\ty0\tx1\ty1\tcuts\towner"
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          puts $shapes [join [list wire [[$box getTechLayer] getName] - - [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]] 0 -] \t]
          continue
        }
        set cut ""
        set cuts 0
        set metals {}
        set pads {}
        foreach shape [$box getViaBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "CUT"} {
            set cut [$layer getName]
            incr cuts
          } else {
            if {[$layer getName] ni $metals} {
              lappend metals [$layer getName]
            }
            lappend pads [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        if {$cuts == 0 || [llength $metals] != 2} {
          error "$name: via at ([$box xMin], [$box yMin]) has $cuts cuts and metals $metals"
        }
        puts $shapes [join [list via $cut {*}$metals [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]] $cuts -] \t]
        foreach pad $pads {
          lassign $pad layer x0 y0 x1 y1
          puts $shapes [join [list pad $layer - - [microns $x0] [microns $y0] [microns $x1] [microns $y1] 0 -] \t]
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set transform [$inst getTransform]
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach geometry [$pin getGeometry] {
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          puts $shapes [join [list pin [[$geometry getTechLayer] getName] - - [microns [$rect xMin]] [microns [$rect yMin]] \
            [microns [$rect xMax]] [microns [$rect yMax]] 0 "[$inst getName]/[[$iterm getMTerm] getName]"] \t]
        }
      }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          puts $shapes [join [list tap [[$box getTechLayer] getName] - - [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]] 0 [$port getName]] \t]
        }
      }
    }
    close $shapes
    puts "ir: wrote $output/$name.shapes.tsv"
  }
}

set results [open $output/drop.tsv w]
puts $results "net\tpower_mw\tdrop_mv\tdrop_pct\tinstance\tx_um\ty_um"
foreach name $::env(VIRUS_NETS) {
  puts "ir: solving $name"
  file delete $output/$name.voltage.csv $output/$name.current.csv
  if {$em} {
    analyze_power_grid -net $name -voltage_file $output/$name.voltage.csv -enable_em -em_outfile $output/$name.current.csv
  } else {
    analyze_power_grid -net $name -voltage_file $output/$name.voltage.csv
  }

  set ground [expr {[[$block findNet $name] getSigType] eq "GROUND"}]
  set voltages [open $output/$name.voltage.csv]
  gets $voltages header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "$output/$name.voltage.csv: unexpected header '$header'"
  }
  set worst -1.0
  set pins 0
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      error "$output/$name.voltage.csv: cannot read line '$line'"
    }
    set drop [expr {$ground ? $voltage : $supply - $voltage}]
    if {$drop > $worst} {
      set worst $drop
      lassign $fields where - - x y
    }
    incr pins
  }
  close $voltages
  if {$pins == 0} {
    error "$output/$name.voltage.csv holds no pin"
  }
  set drop_mv [expr {1e3 * $worst}]
  set drop_pct [expr {100.0 * $worst / $supply}]
  puts [format "ir: %s worst drop %.3f mV (%.4f%% of %s V) at %s (%s, %s), over %d pins" \
    $name $drop_mv $drop_pct $supply $where $x $y $pins]
  puts $results [join [list $name [format %.4f [expr {1e3 * $total}]] [format %.4f $drop_mv] \
    [format %.5f $drop_pct] $where $x $y] \t]
}
close $results
puts "ir: wrote $output/drop.tsv"
