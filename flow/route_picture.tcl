set flow_scripts [file dirname [info script]]
source $flow_scripts/config.tcl
set picture_dir $flow_dir/pictures
file mkdir $picture_dir

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $flow_dir/route/10_route.def

# ROUTED BLOCK
# Fill, taps and supply nets are left out, so that cells and signal wires show.
set plain [list -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false}]
save_image -resolution 2.0 {*}$plain $picture_dir/routed.png

# CLOCK NETS
save_image -resolution 2.0 {*}$plain -display_option {Nets/Signal false} -display_option {Instances/StdCells/* false} \
    $picture_dir/clock_nets.png

# CONGESTION
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3-met5 0.1
global_route -allow_congestion
save_image -resolution 2.0 {*}$plain -display_option {Nets/Signal false} -display_option {Instances/StdCells/* false} \
    -display_option {Nets/Clock false} -display_option [list "Heat Maps/Routing Congestion" true] $picture_dir/route_congestion.png

# SPARE CELLS
# The clusters are highlighted over the routed block with the signal wires hidden.
gui::show "
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    select -type Inst -name spare_* -highlight 0
    gui::fit
    save_image -resolution 2.0 $picture_dir/spares.png
" false
