# Layout pictures

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(FLOW_DEF)
set images $::env(FLOW_IMAGES)
file mkdir $images [file dirname $::env(FLOW_PICTURE)]

# Save cells, macros and pins without wires
set cells {-display_option {{Layers/*} false} -display_option {{Misc/Scale bar} true}}
save_image -width 700 {*}$cells $::env(FLOW_PICTURE)
save_image -width 1600 {*}$cells $images/placed.png

# Save the density and congestion maps
save_image -width 1600 {*}$cells -display_option {{Heat Maps/Placement Density} true} $images/density.png
save_image -width 1600 {*}$cells -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $images/congestion.png

# Save the grid over the macros
save_image -width 1600 -display_option {{Instances/StdCells/*} false} -display_option {{Nets/Signal} false} \
  $images/grid.png
