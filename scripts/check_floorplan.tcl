# Floorplan and scan check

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

foreach name {CHECK_DEF CHECK_STAGE CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "run without $name"
  }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan global detailed}} {
  give_up "check stage $stage (floorplan, global or detailed)"
}
puts "check: $stage stage of $::env(CHECK_DEF) against $::env(CHECK_CONFIG)"

# Flow settings
if {[catch {open $::env(CHECK_CONFIG)} config_file]} {
  give_up "read $::env(CHECK_CONFIG)"
}
set settings {}
foreach line [split [read $config_file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config_file
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}
verdict [expr {[setting MAX_ROUTING_LAYER] eq "Metal5"}] "MAX_ROUTING_LAYER is Metal5 ([setting MAX_ROUTING_LAYER])"
# The outline fixed at RTL freeze
set frozen_die {0 0 2440.77 1452.135}
set frozen_core {20.16 22.68 2420.64 1428.84}
verdict [expr {[setting DIE_AREA] eq $frozen_die}] "DIE_AREA is the frozen die ([setting DIE_AREA])"
verdict [expr {[setting CORE_AREA] eq $frozen_core}] "CORE_AREA is the frozen core ([setting CORE_AREA])"
verdict [expr {[setting CORE_UTILIZATION] eq ""}] "no CORE_UTILIZATION to size the core ([setting CORE_UTILIZATION])"
verdict [expr {[setting SCAN_CHAINS] eq "8"}] "SCAN_CHAINS is 8 ([setting SCAN_CHAINS])"
verdict [expr {[setting CORNERS] eq "slow fast"}] "CORNERS are slow and fast ([setting CORNERS])"

# Layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
if {[catch {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  give_up "read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "find a design in $::env(CHECK_DEF)"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "check: core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]], die [um [$die xMax]] x [um [$die yMax]]"

# Outline
set outline_ok 1
foreach box [list $die $core] frozen [list $frozen_die $frozen_core] {
  foreach value [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] expected $frozen {
    if {abs($value - $expected) > 0.005} {
      set outline_ok 0
    }
  }
}
verdict $outline_ok "die and core are the frozen outline"
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - 1.7) <= 0.05}] [format "core aspect ratio 1.7 +- 0.05 (%.3f)" $aspect]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margin_ok 1
foreach margin $margins {
  if {$margin < 20.0 || $margin > 20.0 + 3.78} {
    set margin_ok 0
  }
}
verdict $margin_ok "die margin 20 um each side ([join [lmap margin $margins {format %.2f $margin}] {, }])"

# Utilization at the floorplan: cells and macros over the core
# The outline is sized from the synthesized netlist, so each scan flop counts at the area of
# the plain flop that it replaced.
if {$stage eq "floorplan"} {
  set area 0.0
  set scan_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set scan_area [expr {$scan_area + $cell_area}]
    if {[regexp {^sg13g2_sdf(.*)$} [$master getName] -> plain]} {
      set twin [[ord::get_db] findMaster sg13g2_df$plain]
      if {$twin ne "NULL"} {
        set cell_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
      }
    }
    set area [expr {$area + $cell_area}]
  }
  set core_area [expr {$core_width * $core_height}]
  set utilization [expr {100.0 * $area / $core_area}]
  verdict [expr {abs($utilization - 52.0) <= 2.0}] \
    [format "utilization 52 +- 2 %% (%.1f %%, %.1f %% with the scan flops)" $utilization [expr {100.0 * $scan_area / $core_area}]]
}

# Macros
# Find the one macro whose name matches
proc macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 "one macro matches $pattern ([llength $found])"
    return "NULL"
  }
  return [lindex $found 0]
}

# Tell which edge of a placed macro its signal pins lie on
proc pin_edge {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$sum / $count > $middle ? "north" : "south"}]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
verdict [expr {$macro_count == 10}] "ten SRAMs ($macro_count)"

set plan {
  *u_ref_fwd*u_bank_3* R0 south
  *u_ref_fwd*u_bank_2* R0 south
  *u_ref_fwd*u_bank_1* R0 south
  *u_ref_fwd*u_bank_0* R0 south
  *u_ref_bwd*u_bank_3* MY south
  *u_ref_bwd*u_bank_2* MY south
  *u_ref_bwd*u_bank_1* MY south
  *u_ref_bwd*u_bank_0* MY south
  *u_source*u_cur_left* MX north
  *u_source*u_cur_right* MX north
}
set boxes {}
foreach {pattern orientation edge} $plan {
  set inst [macro $pattern]
  if {$inst eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  dict set boxes $pattern [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  verdict [expr {[$inst getOrient] eq $orientation}] "$name is $orientation ([$inst getOrient])"
  set found [pin_edge $inst]
  verdict [expr {$found eq $edge}] "$name pins face $edge ($found)"
  verdict [expr {[$inst isFixed]}] "$name is fixed ([$inst getPlacementStatus])"
  set halo [$inst getHalo]
  verdict [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) > 0}] "$name has a halo"
}

# Stacks: flush north, a corridor from the sides, three channels as set
set corridor [setting STACK_CORRIDOR]
set channel [setting BANK_CHANNEL]
verdict [expr {[string is double -strict $corridor] && [string is double -strict $channel]}] \
  "STACK_CORRIDOR and BANK_CHANNEL are set ($corridor, $channel)"
if {[dict size $boxes] == 10 && [string is double -strict $corridor] && [string is double -strict $channel]} {
  set core_left [um [$core xMin]]
  set core_right [um [$core xMax]]
  set core_top [um [$core yMax]]
  foreach {stack side} {u_ref_fwd west u_ref_bwd east} {
    lassign [dict get $boxes *${stack}*u_bank_3*] - - - top
    verdict [expr {abs($top - $core_top) < 0.01}] "$stack stack flush with the north edge"
    set offsets {}
    foreach bank {0 1 2 3} {
      lassign [dict get $boxes *${stack}*u_bank_$bank*] left - right
      lappend offsets [format %.2f [expr {$side eq "west" ? $left - $core_left : $core_right - $right}]]
    }
    set expected [lrepeat 4 [format %.2f $corridor]]
    verdict [expr {$offsets eq $expected}] "$stack stack $corridor um from the $side edge ([join $offsets {, }])"
    set gaps {}
    foreach {lower upper} {0 1 1 2 2 3} {
      lassign [dict get $boxes *${stack}*u_bank_$lower*] - - - lower_top
      lassign [dict get $boxes *${stack}*u_bank_$upper*] - upper_bottom
      lappend gaps [format %.2f [expr {$upper_bottom - $lower_top}]]
    }
    set expected [lrepeat 3 [format %.2f $channel]]
    verdict [expr {$gaps eq $expected}] "$stack channels [join $expected {, }] um ([join $gaps {, }])"
  }
  lassign [dict get $boxes *u_source*u_cur_left*] - left_bottom left_right
  lassign [dict get $boxes *u_source*u_cur_right*] right_left right_bottom
  set gap [expr {$right_left - $left_right}]
  set centre [expr {($right_left + $left_right) / 2.0 - ($core_left + $core_right) / 2.0}]
  verdict [expr {abs($gap - 150.0) <= 2.0 && abs($centre) <= 2.0 && abs($left_bottom - $right_bottom) < 0.01}] \
    [format "current-MB SRAMs in one row, %.1f um apart at the centre" $gap]
}

# Keep-outs: no row inside a macro's halo, and soft blockages at both mouths of the six channels
set intrusions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getHalo] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
      incr intrusions
    }
  }
}
verdict [expr {$intrusions == 0}] "no rows within the macro halos ($intrusions)"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft == 12}] "soft blockages at both mouths of the six channels ($soft)"

# Channel blockages: one over each channel, from the lower bank's halo to the open rows below the
# upper bank's pin edge, across both halos
set open [setting CHANNEL_OPEN]
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend blocked [format "%.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
verdict [string is double -strict $open] "CHANNEL_OPEN is set ($open)"
if {[dict size $boxes] == 10 && [string is double -strict $open]} {
  set matched 0
  foreach stack {u_ref_fwd u_ref_bwd} {
    foreach {lower upper} {0 1 1 2 2 3} {
      lassign [dict get $boxes *${stack}*u_bank_$lower*] left - right lower_top
      lassign [dict get $boxes *${stack}*u_bank_$upper*] - upper_bottom
      set expected [format "%.2f %.2f %.2f %.2f" [expr {$left - 5.0}] [expr {$lower_top + 5.0}] [expr {$right + 5.0}] \
        [expr {$upper_bottom - 5.0 - $open}]]
      if {[lsearch -exact $blocked $expected] >= 0} {
        incr matched
      } else {
        verdict 0 "$stack channel between banks $lower and $upper blocked at $expected"
      }
    }
  }
  verdict [expr {$matched == 6 && [llength $blocked] == 6}] \
    "six channel blockages, each from the lower halo to $open um below the upper halo ($matched matched, [llength $blocked] in all)"
}

# South-west band: one partial blockage from the boundary registers' rows to the current-MB row's
# north halo, west of the centre gap, which global placement alone uses
set port_rows [setting PORT_ROWS]
set band_density [setting SOUTH_BAND_DENSITY]
verdict [expr {[string is double -strict $port_rows] && [string is double -strict $band_density]}] \
  "PORT_ROWS and SOUTH_BAND_DENSITY are set ($port_rows, $band_density)"
set partial {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend partial [format "%.2f %.2f %.2f %.2f %.0f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [$blockage getMaxDensity]]
  }
}
set row_top ""
if {[dict exists $boxes *u_source*u_cur_left*] && [string is double -strict $port_rows]} {
  set row_top [expr {[lindex [dict get $boxes *u_source*u_cur_left*] 3] + 5.0}]
  set expected [format "%.2f %.2f %.2f %.2f %.0f" [um [$core xMin]] [expr {[um [$core yMin]] + $port_rows}] \
    [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}] $row_top $band_density]
  if {$stage eq "floorplan"} {
    verdict [expr {$partial eq [list $expected]}] "one partial blockage over the south-west band at $expected ([llength $partial] in all)"
  } else {
    verdict [expr {[llength $partial] == 0}] "the south-west band's partial blockage removed after global placement ([llength $partial] left)"
  }
}

# Pins
# Tell the side of a port and its position along that side
proc pin_place {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return {missing 0}
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    return {unplaced 0}
  }
  set box [[lindex $pins 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} {
    return [list south [$box xMin]]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list west [$box yMin]]
  } elseif {[$box yMax] == [$die yMax]} {
    return [list north [$box xMin]]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east [$box yMin]]
  }
  return {inside 0}
}

# Read the pin order file: edge, order, name, layer
set pin_order_file [expr {[info exists ::env(CHECK_PIN_ORDER)] && $::env(CHECK_PIN_ORDER) ne "" ? $::env(CHECK_PIN_ORDER) : "flow/pin_order.csv"}]
if {[catch {open $pin_order_file} order_handle]} {
  give_up "read $pin_order_file"
}
set entries {}
foreach line [split [read $order_handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || $line eq "edge,order,name,layer"} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4 || [lindex $fields 0] ni {south west north east} || ![string is integer -strict [lindex $fields 1]]} {
    give_up "parse '$line' in $pin_order_file"
  }
  lappend entries $fields
}
close $order_handle
puts "check: [llength $entries] entries in $pin_order_file"

# Expand each edge's entries into ports in order
set expected {}
foreach edge {south west north east} {
  set ports {}
  foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $entries $edge]] {
    lassign $entry - - name layer
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports [list "$base\[$bit\]" $layer]
      }
    } else {
      lappend ports [list $name $layer]
    }
  }
  if {[llength $ports]} {
    dict set expected $edge $ports
  }
}

# Hold every pin to its edge, place in order and layer
set listed {}
dict for {side ports} $expected {
  set direction [expr {$side in {south north} ? 1 : -1}]
  set wrong {}
  set disorder {}
  set layers {}
  set last ""
  foreach entry $ports {
    lassign $entry port layer
    dict incr listed $port
    lassign [pin_place $port] found position
    if {$found ne $side} {
      lappend wrong "$port ($found)"
      continue
    }
    set bterm [$block findBTerm $port]
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$pin_layer ne $layer} {
      lappend layers "$port ($pin_layer)"
    }
    if {$last ne "" && ($position - $last) * $direction <= 0} {
      lappend disorder $port
    }
    set last $position
  }
  verdict [expr {![llength $wrong]}] "[llength $ports] ports on the $side edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
  verdict [expr {![llength $disorder]}] "$side edge in the order of $pin_order_file[expr {[llength $disorder] ? ", not at [lrange $disorder 0 4]" : ""}]"
  verdict [expr {![llength $layers]}] "$side edge pins on their layers[expr {[llength $layers] ? ", not [lrange $layers 0 4]" : ""}]"
}
set west [lmap entry [expr {[dict exists $expected west] ? [dict get $expected west] : {}}] {lindex $entry 0}]
set unlisted {}
set repeated {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set port [$bterm getName]
  if {![dict exists $listed $port]} {
    lappend unlisted $port
  } elseif {[dict get $listed $port] > 1} {
    lappend repeated $port
  }
}
verdict [expr {![llength $unlisted] && ![llength $repeated] && [dict size $listed] == $signal_ports}] \
  "every signal port listed once in $pin_order_file ([dict size $listed] listed, $signal_ports ports[expr {[llength $unlisted] ? ", not [lrange $unlisted 0 4]" : ""}][expr {[llength $repeated] ? ", twice [lrange $repeated 0 4]" : ""}])"
if {[dict size $boxes] == 10} {
  set stack_bottom [lindex [dict get $boxes *u_ref_fwd*u_bank_0*] 1]
  set highest 0.0
  foreach port $west {
    lassign [pin_place $port] - position
    set highest [expr {max($highest, [um $position])}]
  }
  verdict [expr {$highest < $stack_bottom}] [format "west pins south of the west stack (%.1f < %.1f)" $highest $stack_bottom]
}

# Supply taps: five on TopMetal2 a rail, north of the core, and no other supply pins
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set taps 0
  set others 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box yMin] >= [$core yMax]} {
          incr taps
        } else {
          incr others
        }
      }
    }
  }
  verdict [expr {$taps == 5 && $others == 0}] "five $net_name taps on TopMetal2 at the north edge, no other pins ($taps, $others)"
}

# Supply taps: each reaches the north die edge on TopMetal2, straight up, past no metal of another net
# The chip trunk runs north of the block on TopMetal2, the top metal, so a tap behind the other
# rail's metal cannot be joined.
set die_top [[$block getDieArea] yMax]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set metal2_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2 && [$box yMax] > [$core yMax]} {
        lappend metal2_shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} {
        lappend metal2_shapes [list [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set blocked {}
  set tap_count 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $top_metal2} {
          continue
        }
        incr tap_count
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        foreach shape $metal2_shapes {
          lassign $shape other sx1 sy1 sx2 sy2
          if {$other ne $net_name && $sx1 <= $x2 && $sx2 >= $x1 && $sy2 >= $y1 && $sy1 <= $die_top} {
            lappend blocked [format "%s tap at %.2f um behind %s" $net_name [um [expr {($x1 + $x2) / 2}]] $other]
            break
          }
        }
      }
    }
  }
  verdict [expr {$tap_count > 0 && ![llength $blocked]}] \
    "every $net_name tap has a TopMetal2 path to the north die edge past no other net's metal ($tap_count taps, [llength $blocked] blocked[expr {[llength $blocked] ? ", first [lindex $blocked 0]" : ""}])"
}

# Supply grid: 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um
# The kit calls this rule TM2.bR, and the sign-off DRC leaves it out. The bars, taps and straps
# are all the TopMetal2 there is, so they are held to it here, before routing.
set wide_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2} {
        lappend wide_shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set wide_width [expr {5.0 * $dbu}]
set wide_run [expr {50.0 * $dbu}]
set wide_space [expr {5.0 * $dbu}]
set too_close {}
for {set first 0} {$first < [llength $wide_shapes]} {incr first} {
  lassign [lindex $wide_shapes $first] net1 ax1 ay1 ax2 ay2
  for {set second [expr {$first + 1}]} {$second < [llength $wide_shapes]} {incr second} {
    lassign [lindex $wide_shapes $second] net2 bx1 by1 bx2 by2
    if {min($ax2 - $ax1, $ay2 - $ay1) <= $wide_width && min($bx2 - $bx1, $by2 - $by1) <= $wide_width} {
      continue
    }
    set x_run [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set y_run [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$x_run > $wide_run && $y_run < 0 && -$y_run < $wide_space} {
      set gap [expr {-$y_run}]
    } elseif {$y_run > $wide_run && $x_run < 0 && -$x_run < $wide_space} {
      set gap [expr {-$x_run}]
    } else {
      continue
    }
    lappend too_close [format "%s and %s %.2f um apart at (%.2f, %.2f)" $net1 $net2 [um $gap] \
      [um [expr {(max($ax1, $bx1) + min($ax2, $bx2)) / 2}]] [um [expr {(max($ay1, $by1) + min($ay2, $by2)) / 2}]]]
  }
}
verdict [expr {[llength $wide_shapes] > 0 && ![llength $too_close]}] \
  "TopMetal2 grid shapes 5 um apart beside a line wider than 5 um over more than 50 um ([llength $wide_shapes] shapes, [llength $too_close] pairs closer[expr {[llength $too_close] ? ", first [lindex $too_close 0]" : ""}])"

# Supply grid: no shape cut off from its net, and a via at every crossing of a rail and a strap
# The placed stages check the connection with the cells further down.
if {$stage eq "floorplan"} {
  foreach net_name {VDD VSS} {
    set whole [expr {![catch {check_power_grid -net $net_name -floorplanning} message]}]
    verdict $whole "every $net_name grid shape is connected to the taps"
  }
}
# Count the crossings that hold no via, where one shape spans the other's full width
proc missing_vias {lower upper vias layer {min_cuts 1}} {
  set missing {}
  foreach horizontal $lower {
    lassign $horizontal hx1 hy1 hx2 hy2
    foreach vertical $upper {
      lassign $vertical vx1 vy1 vx2 vy2
      if {$hx1 > $vx1 || $hx2 < $vx2 || $vy1 > $hy1 || $vy2 < $hy2} {
        continue
      }
      set found 0
      for {set bucket [expr {$hy1 / 2000}]} {$bucket <= $hy2 / 2000 && !$found} {incr bucket} {
        if {![dict exists $vias $layer,$bucket]} {
          continue
        }
        foreach via [dict get $vias $layer,$bucket] {
          lassign $via x y cuts
          if {$x >= $vx1 && $x <= $vx2 && $y >= $hy1 && $y <= $hy2 && $cuts >= $min_cuts} {
            set found 1
            break
          }
        }
      }
      if {!$found} {
        lappend missing [list [um $vx1] [um $hy1]]
      }
    }
  }
  return $missing
}

set all_straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    give_up "find the $net_name net"
  }
  set rails {}
  set straps {}
  set bars {}
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set cuts 1
        if {$via eq "NULL"} {
          set bottom [[[$box getTechVia] getBottomLayer] getName]
        } else {
          set bottom [[$via getBottomLayer] getName]
          if {[$via hasParams]} {
            set params [$via getViaParams]
            set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
          }
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend vias $bottom,[expr {$y / 2000}] [list [expr {([$box xMin] + [$box xMax]) / 2}] $y $cuts]
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        Metal1 { if {[$box getWireShapeType] eq "FOLLOWPIN"} { lappend rails $shape } }
        TopMetal1 { if {[$box getDY] > [$box getDX]} { lappend straps $shape } }
        TopMetal2 { if {[$box getDX] > [$box getDY]} { lappend bars $shape } }
      }
    }
  }

  # Every level of each rail stack holds the specification's cuts: 16 on Via1 to Via4, 11 on TopVia1
  set missing {}
  foreach {layer cuts} {Metal1 16 Metal2 16 Metal3 16 Metal4 16 Metal5 11} {
    lappend missing {*}[missing_vias $rails $straps $vias $layer $cuts]
  }
  set missing [lsort -unique $missing]
  verdict [expr {[llength $rails] > 0 && [llength $missing] == 0}] \
    "a via stack of 16 cuts a level (11 on TopVia1) at every $net_name rail under a $net_name strap ([llength $rails] rails, [llength $missing] without, first [lrange $missing 0 2])"
  set missing [missing_vias $bars $straps $vias TopMetal1]
  verdict [expr {[llength $bars] > 0 && [llength $missing] == 0}] \
    "a via at every $net_name TopMetal2 crossing of a $net_name strap ([llength $bars] TopMetal2 straps, [llength $missing] without, first [lrange $missing 0 2])"
  lappend all_straps {*}$straps
}

# Keep every SRAM halo edge 5 um or more off a TopMetal1 strap
# A halo edge across a strap leaves a sliver of strap outside the SRAM grid, whose TopVia1 cuts
# break the cut spacing.
set closest Inf
set closest_at {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    continue
  }
  foreach edge [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box xMax] + [$halo xMax]}]] {
    foreach strap $all_straps {
      lassign $strap sx1 sy1 sx2 sy2
      if {$sy2 < [$box yMin] || $sy1 > [$box yMax]} {
        continue
      }
      set distance [expr {$edge < $sx1 ? $sx1 - $edge : ($edge > $sx2 ? $edge - $sx2 : 0)}]
      if {$distance < $closest} {
        set closest $distance
        set closest_at [list [$inst getName] [um $edge]]
      }
    }
  }
}
verdict [expr {$closest >= 5000}] "every SRAM halo edge 5 um or more off a TopMetal1 strap ([um $closest] um at $closest_at)"

# Interpolators north of the current-MB row
if {$stage in {global detailed} && $row_top ne ""} {
  source [file join [file dirname [info script]] .. flow unit_cells.tcl]
  foreach unit {u_interp_fwd u_interp_bwd} {
    set cells [unit_cells $block $unit]
    set south {}
    foreach inst $cells {
      if {[um [lindex [$inst getLocation] 1]] < $row_top} {
        lappend south [$inst getName]
      }
    }
    verdict [expr {[llength $cells] > 1000 && [llength $south] == 0}] \
      "every cell of $unit north of the current-MB row's halo at $row_top um ([llength $cells] cells, [llength $south] south, first [lindex $south 0])"
  }
}

if {$stage in {global detailed}} {
  # Scan chains
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }

  # Follow a net through buffers and the scan_out gates to the scan inputs and ports that it reaches
  proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate|and2)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }

  set sync_first [setting SCAN_SYNC_FIRST_STAGES]
  set lengths {}
  set chain_faults {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] missing"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend chain_faults "chain $chain breaks after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind what
      if {$kind eq "port"} {
        if {$what ne "scan_out\[$chain\]"} {
          lappend chain_faults "chain $chain ends at $what"
        }
        break
      }
      set name [$what getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
        lappend chain_faults "chain $chain reaches $name twice"
        break
      }
      dict set scan_flops $name 1
      incr length
      set last $name
      set net [[$what findITerm Q] getNet]
    }
    lappend lengths $length
    if {$sync_first ne "" && [string match $sync_first $last]} {
      lappend chain_faults "chain $chain ends on the synchronizer stage $last"
    }
  }
  set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
  verdict [expr {![llength $chain_faults]}] "eight chains from scan_in to scan_out[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  verdict [expr {[llength $lengths] == 8 && $spread <= 1}] "chains of equal length ([join $lengths {, }])"
  verdict [expr {$unchained == 0}] "every scan flop on a chain ([expr {[dict size $scan_flops] - $unchained}] of [dict size $scan_flops])"

  # Port buffers: each input meets one buffer or inverter and nothing else, each output is
  # driven by one. The timing repair may turn a port buffer into an inverter pair, which keeps
  # the port on a single cell. Unread inputs and tied outputs do not switch, and are only
  # counted. The clock inputs get the root buffer of their tree after placement, and the clock
  # check covers them.
  set clock_ports {clk apb_pclk}
  set unbuffered {}
  set quiet 0
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$bterm getName]
    if {$port in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    set loads {}
    set drivers {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        } elseif {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {![llength $loads]} {
        incr quiet
      } elseif {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        incr buffered
      } else {
        lappend unbuffered "$port ([llength $loads] loads)"
      }
    } else {
      set master [expr {[llength $drivers] == 1 ? [[[[lindex $drivers 0] getInst] getMaster] getName] : ""}]
      if {[string match sg13g2_tie* $master] && ![llength $loads]} {
        incr quiet
      } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] && ![llength $loads]} {
        incr buffered
      } else {
        if {$master eq ""} {
          set master "[llength $drivers] drivers"
        }
        lappend unbuffered "$port ($master, [llength $loads] loads)"
      }
    }
  }
  verdict [expr {![llength $unbuffered]}] \
    "every switching port on a buffer or inverter of its own ($buffered buffered, $quiet unread or tied[expr {[llength $unbuffered] ? ", not [lrange $unbuffered 0 4]" : ""}])"

  # Placement and macros
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  verdict [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
  set macro_faults {}
  set macro_list {}
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend macro_faults "[$inst getName] outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend macro_faults "[$inst getName] off the manufacturing grid"
    }
    foreach other $macro_list {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend macro_faults "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macro_list $inst
  }
  verdict [expr {![llength $macro_faults]}] "macros legal[expr {[llength $macro_faults] ? ": [lrange $macro_faults 0 3]" : ""}]"

  # Supplies: every supply pin on its net, and each net's grid in one piece
  set open_supplies {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict [expr {![llength $open_supplies]}] "every supply pin connected ([llength $open_supplies] open[expr {[llength $open_supplies] ? ", [lrange $open_supplies 0 3]" : ""}])"
  # Cells off the rows are judged after legalization only
  suppress_message PSM 38
  suppress_message PSM 39
  set grid_check [expr {$stage eq "detailed" ? {} : {-floorplanning}}]
  foreach net_name {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net_name {*}$grid_check} message]}]
    verdict $ok "$net_name grid connected[expr {$ok ? "" : ": $message"}]"
  }
  if {$stage eq "detailed"} {
    set ok [expr {![catch {check_placement} message]}]
    verdict $ok "placement legal[expr {$ok ? "" : ": $message"}]"
  }

  # Constraints: every name matches, and no endpoint is left unconstrained
  if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    foreach sram $srams {
      lappend libs $platform/lib/${sram}_slow_1p08V_125C.lib
    }
    if {[catch {
      foreach lib $libs {
        read_liberty $lib
      }
    } message]} {
      give_up "read the libraries: $message"
    }
    set sdc_log ""
    if {[catch {with_output_to_variable sdc_log {read_sdc $::env(CHECK_SDC)}} message]} {
      give_up "read $::env(CHECK_SDC): $message"
    }
    set unmatched [regexp -all -line {^.*(not found|matched nothing|no .* match).*$} $sdc_log]
    if {$unmatched} {
      puts [string trim $sdc_log]
    }
    verdict [expr {$unmatched == 0}] "every constraint in $::env(CHECK_SDC) matches ($unmatched do not)"
    set setup_log ""
    with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints}
    set unconstrained 0
    regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_log -> unconstrained
    if {$unconstrained} {
      puts [join [lrange [split [string trim $setup_log] "\n"] 0 10] "\n"]
    }
    verdict [expr {$unconstrained == 0}] "no unconstrained endpoints ($unconstrained)"
  }
}

puts "check: $passed passed, $failed failed"
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
