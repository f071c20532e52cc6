# Layout pictures

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(FLOW_DEF)
set images $::env(FLOW_IMAGES)
file mkdir $images

# Save the routed layout with its wires, or the placed one with its maps
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  save_image -width 1600 -display_option {{Instances/Physical/*} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Layers/TopMetal1} false} \
    -display_option {{Layers/TopMetal2} false} $images/routed.png

  # Save the supply taps and bars at the west end of the north edge
  set top [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  save_image -area [list 60 [expr {$top - 40}] 700 $top] -width 1600 -display_option {{Layers/*} false} \
    -display_option {{Layers/TopMetal1} true} -display_option {{Layers/TopVia2} true} \
    -display_option {{Layers/TopMetal2} true} -display_option {{Instances/*} false} \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Power} true} \
    -display_option {{Nets/Ground} true} $images/taps.png
} else {
  # Save the cells and macros without wires
  save_image -width 1600 -display_option {{Nets/*} false} $images/placed.png

  # Save the density and congestion maps
  set outlines {-display_option {{Layers/*} false}}
  save_image -width 1600 {*}$outlines -display_option {{Heat Maps/Placement Density} true} $images/density.png
  save_image -width 1600 {*}$outlines -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $images/congestion.png

  # Save the grid
  save_image -width 1600 -display_option {{Layers/*} true} -display_option {{Layers/Metal1} false} \
    -display_option {{Instances/StdCells/*} false} -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Power} true} -display_option {{Nets/Ground} true} $images/grid.png
}
