# SRAM capture registers

# Put the register behind each A_DOUT pin right at that pin, on the channel side of the SRAM.
# The placer pulled some of them round the far side of their bank, towards the forward rotator,
# and the read path, which starts from the SRAM's 5.4 ns access at the slow corner, then missed
# setup on the long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round(6.0 * $dbu)}]

# Find the register that an SRAM output reaches, through repeaters of the placer
proc capture_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return "NULL"
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      return "NULL"
    }
    set net [[$inst findITerm X] getNet]
  }
  return "NULL"
}

set moved 0
set missed 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set box [$sram getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set register [capture_register [$iterm getNet]]
    if {$register eq "NULL"} {
      incr missed
      continue
    }

    # Step off the pin edge into the channel
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
    if {[$pin yMin] > $middle} {
      set y [expr {[$box yMax] + $gap}]
    } else {
      set y [expr {[$box yMin] - $gap - $row_height}]
    }
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr moved
  }
}
puts "capture: $moved registers put at their SRAM output pins, $missed outputs without a lone register"
