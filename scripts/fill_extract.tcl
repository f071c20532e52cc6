# Extraction of a routed DEF

set platform $::env(FILL_PLATFORM)

# Read the layout
foreach lef [list sg13g2_tech sg13g2_stdcell {*}$::env(FILL_MACROS)] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
puts "extract: read $::env(FILL_DEF), [llength [$block getNets]] nets"

# Tally the fill boxes, as listed and as read back
# A box is keyed by its corners, so a box that the DEF moved or resized counts as a miss.
set expected [dict create]
if {$::env(FILL_SHAPES) ne ""} {
  set units [$block getDbUnitsPerMicron]
  set table [open $::env(FILL_SHAPES)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] layer x1 y1 x2 y2
    dict incr expected [join [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]] ,]
  }
  close $table
}
set found [dict create]
set fill_net [$block findNet $::env(FILL_NET)]
if {$fill_net ne "NULL"} {
  foreach wire [$fill_net getSWires] {
    foreach box [$wire getWires] {
      dict incr found [join [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
    }
  }
  puts "extract: $::env(FILL_NET) is [expr {[$fill_net isSpecial] ? "special" : "regular"}],\
    [$fill_net getSigType], [tcl::mathop::+ 0 {*}[dict values $found]] boxes"
} else {
  puts "extract: no net $::env(FILL_NET)"
}

# Check that every listed box and no other reaches the extraction
set missing 0
dict for {key count} $expected {
  if {![dict exists $found $key] || [dict get $found $key] != $count} {
    incr missing
  }
}
set extra [expr {[dict size $found] - ([dict size $expected] - $missing)}]
if {$missing || $extra} {
  error "$::env(FILL_DEF): $missing of [dict size $expected] listed fill boxes missing on $::env(FILL_NET),\
    $extra other boxes"
}
puts "extract: all [dict size $expected] listed fill boxes found"

# Set the cut resistances
dict for {layer ohms} $::env(FILL_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "extract: cut resistances (ohm) $::env(FILL_CUTS)"

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
puts "extract: wrote $::env(FILL_SPEF) with $::env(FILL_RULES)"
