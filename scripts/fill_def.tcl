# Routed DEF with the metal fill grounded

set platform $::env(FILL_PLATFORM)
set net_name $::env(FILL_NET)

# Read the layout
foreach lef [list sg13g2_tech sg13g2_stdcell {*}$::env(FILL_MACROS)] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(FILL_DEF_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "fill: read $::env(FILL_DEF_INPUT), [llength [$block getNets]] nets"

# Make the grounded fill net
if {[$block findNet $net_name] ne "NULL"} {
  error "the layout already has a net $net_name"
}
set net [odb::dbNet_create $block $net_name]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]

# Add every fill rectangle as a box of the net
set table [open $::env(FILL_SHAPES)]
if {[gets $table header] < 0 || $header ne "layer\tx1_um\ty1_um\tx2_um\ty2_um"} {
  error "$::env(FILL_SHAPES): no header of layer and corners"
}
set counts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    error "$::env(FILL_SHAPES): cannot read line '$line'"
  }
  lassign $fields layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$::env(FILL_SHAPES): no routing layer $layer_name"
  }
  set corners [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
  lassign $corners left bottom right top
  if {$left >= $right || $bottom >= $top || $left < [$die xMin] || $right > [$die xMax]
      || $bottom < [$die yMin] || $top > [$die yMax]} {
    error "$::env(FILL_SHAPES): rectangle '$line' is empty or off the die"
  }
  odb::dbSBox_create $wire $layer $left $bottom $right $top NONE
  dict incr counts $layer_name
}
close $table
if {![dict size $counts]} {
  error "$::env(FILL_SHAPES) holds no fill rectangle"
}
puts "fill: $net_name holds [llength [$wire getWires]] boxes, by layer: $counts"

# Write the filled copy
write_def $::env(FILL_DEF_OUTPUT)
puts "fill: wrote $::env(FILL_DEF_OUTPUT)"
