# Worst setup slack at ss of each class of path named in the specification's section on the 100 MHz grade,
# on a routed layout with its ss extraction, or on a placed layout with CHECK_SPEF=placement (placement
# wires from the platform's layer RC, ideal clocks). Reads CHECK_LEFS, CHECK_DEF, CHECK_SPEF, CELL_LIB,
# SRAM_LIB and SDC.
foreach name {CHECK_LEFS CHECK_DEF CHECK_SPEF CELL_LIB SRAM_LIB SDC} {
    if {![info exists ::env($name)] || ![llength $::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)
if {$::env(CHECK_SPEF) eq "placement"} {
    source $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(CHECK_SPEF)
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    source $::env(SDC)
}

# REGISTER GROUPS
set patterns {
    operand    {^u_engine\.gen_bfly\[\d\]\.u_bfly\.(t_real|t_imag|a_real_biased|a_imag_biased)\[}
    scaled     {^u_engine\.gen_bfly\[\d\]\.u_bfly\.scaled_[pq]\[}
    butterfly  {^u_engine\.gen_bfly\[\d\]\.u_bfly\.}
    control    {^u_cfar\.(gen_lane\[\d\]\.)?(lane_first|first|mask_upper|mask_enter|mask_leave)\$}
    lane_sum   {^u_cfar\.gen_lane\[\d\]\.u_lane\.(upper_sum|lower_sum)\[}
    lane       {^u_cfar\.gen_lane\[\d\]\.u_lane\.}
    sequencer  {^u_seq\.}
    slot_zero  {^u_xbar\.slot_data\[([0-9]|[12][0-9]|3[01])\]}
    held_write {^u_xbar\.write_(data|address|csb)\[}
    squares    {^u_engine\.gen_bfly\[\d\]\.u_bfly\.[pq]_(high_square|cross|low_square)\[}
}
set groups {}
foreach {group -} $patterns {
    dict set groups $group {}
}
dict set groups bank {}
dict set groups port_gate {}
dict set groups group_gate {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match sky130_sram_* $master]} {
        dict lappend groups bank $cell
        continue
    }
    if {[string match *__sdlclkp_* $master] && [string match u_xbar.* $name]} {
        dict lappend groups group_gate $cell
    }
    if {[string match *__sdlclkp_* $master] && [string match u_cube.* $name]} {
        dict lappend groups port_gate $cell
        continue
    }
    if {![regexp {__s?df} $master]} {
        continue
    }
    foreach {group pattern} $patterns {
        if {[regexp $pattern $name]} {
            dict lappend groups $group $cell
        }
    }
}
dict for {group cells} $groups {
    if {![llength $cells]} {
        puts "FAIL  no cells in group $group"
        exit 1
    }
}

set det_outputs [get_ports {det_valid det_last det_data*}]
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]

# CLASSES
set classes [list \
    "butterfly add, rounding and scaling" [list -from [dict get $groups operand] -to [dict get $groups scaled]] \
    "butterfly, every stage" [list -from [dict get $groups butterfly] -to [dict get $groups butterfly]] \
    "CFAR lane sums from the lane controls" [list -from [dict get $groups control] -to [dict get $groups lane_sum]] \
    "CFAR lanes, every path in" [list -to [dict get $groups lane]] \
    "SRAM read data" [list -from [dict get $groups bank]] \
    "SRAM read into slot 0, the window's" [list -from [dict get $groups bank] -to [dict get $groups slot_zero]] \
    "window read data into the bridge" [list -from [dict get $groups slot_zero] -to [dict get $groups sequencer]] \
    "SRAM address, data and controls" [list -to [dict get $groups bank]] \
    "held SRAM write inputs (cycle 6)" [list -from [dict get $groups butterfly] -to [dict get $groups held_write]] \
    "held SRAM write inputs, every path in" [list -to [dict get $groups held_write]] \
    "SRAM port gate enables" [list -to [dict get $groups port_gate]] \
    "held registers to the SRAM pins (cycle 7)" [list -from [dict get $groups held_write] -to [dict get $groups bank]] \
    "held group gate enables" [list -to [dict get $groups group_gate]] \
    "squarer, magnitude stage (cycle 5)" [list -to [dict get $groups squares]] \
    "detection outputs" [list -to $det_outputs] \
    "det_ready" [list -from [get_ports det_ready]] \
    "AHB inputs" [list -from $ahb_inputs] \
    "AHB outputs and irq" [list -to $ahb_outputs] \
    "clk_core to clk_fab" [list -from [get_clocks clk_core] -to [get_clocks clk_fab]] \
    "clk_fab to clk_core" [list -from [get_clocks clk_fab] -to [get_clocks clk_core]] \
    "clk_core, every path" [list -to [get_clocks clk_core]] \
    "clk_fab, every path" [list -to [get_clocks clk_fab]] \
    "clk_adc, every path" [list -to [get_clocks clk_adc]] \
]

puts [format "%-40s %9s  %s" class slack_ns "start -> end"]
foreach {class arguments} $classes {
    set path [lindex [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        puts "FAIL  no timed path in class $class"
        exit 1
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-40s %9.3f  %s -> %s" $class [get_property $path slack] $start $end]
}
