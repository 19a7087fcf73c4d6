# DESIGN
set top $::env(TOP)
set sram_master $::env(SRAM)
set flow_dir $::env(FLOW_DIR)
set db_dir $flow_dir/db
set report_dir $flow_dir/reports

# LAYERS
set min_routing_layer met1
set max_routing_layer met5
set pin_layer_horizontal met3
set pin_layer_vertical met2

# CELLS
# and2_0 beside some small cells breaks the kit's npc.2 spacing rule (three markers in the first DRC run).
set dont_use_cells {
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s*
}

# OUTLINE
# Die, core, channels, pin plan, placement and spare grid of the outline being built: flow/outline_NAME.tcl,
# named by OUTLINE (mission or compact).
source [file join [file dirname [info script]] outline_$::env(OUTLINE).tcl]

# MACROS
# Macro tops about 0.8 um over a multiple of 6.9 um routed on this kit, where 2.5 and 3.6 um overflowed.
set macro_top_grid 6.9
set macro_top_offset 0.8
set macro_halo_x 10.0
set macro_halo_y 5.44

# POWER GRID
set rail_width 0.48
set stripe_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# TAPS
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# SCAN
# First stages of every synchronizer, and both stages of the FIFO's Gray pointer synchronizers, stay plain
# flip-flops. No chain may start or end on any synchronizer stage.
set scan_chain_count 8
set scan_plain_patterns {
    *.first_stage*
    *_gray_sync*
}
set scan_no_end_patterns {
    *sync*
}
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_enable_port scan_en
set scan_enable_fanout 24
set scan_enable_buffer sky130_fd_sc_hd__buf_8

# PLACEMENT
set setup_margin 0.0
set held_region_fill 0.35               ;# share of the held groups' region that their cells take

# ROUTING
set global_route_adjustment 0.2         ;# share of each layer's tracks held back in global routing
