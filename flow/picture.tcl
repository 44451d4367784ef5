# Layout pictures

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(PICTURE_STAGE)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $pnr_dir/$stage.def

# Draw the whole chip without wires, so that cells and macros show
set chip_view {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
  lappend chip_view -display_option [list $control false]
}
save_image -resolution 2.5 {*}$chip_view $pnr_dir/$stage.png

# Draw the power grid on its own
set grid_view {}
foreach control {Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Instances/StdCells/*} {
  lappend grid_view -display_option [list $control false]
}
save_image -resolution 2.5 {*}$grid_view $pnr_dir/${stage}_grid.png

# Draw the routing congestion of a global route over the placed cells. The router runs
# here only to colour the map; the stage's own report gives the figures.
if {$stage ne "1_floorplan"} {
  set_routing_layers -signal $routing_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -allow_congestion -congestion_iterations 2
  save_image -resolution 2.5 {*}$chip_view -display_option {{Heat Maps/Routing Congestion} true} \
    $pnr_dir/${stage}_congestion.png
}
