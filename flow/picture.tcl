set flow_scripts [file dirname [info script]]
source $flow_scripts/config.tcl
set picture_dir [file normalize $flow_dir/pictures]
file mkdir $picture_dir

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $db_dir/6_detail_place.def

# GLOBAL ROUTE
# The congestion map needs the router's own data, so the placed design is routed again here.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -allow_congestion

# VIEWS
# The display controls exist only in the viewer: it runs these commands offscreen and closes.
gui::show "
    gui::fit
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Misc/Scale bar} visible true
    save_image -resolution 2.0 $picture_dir/placed.png
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    save_image -resolution 2.0 $picture_dir/congestion.png
" false
