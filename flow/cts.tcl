set input_db $::env(FLOW_DIR)/db/6_detail_place.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
source $flow_scripts/timing.tcl
source $flow_scripts/reports.tcl
source $flow_scripts/clock_nets.tcl
set cts_dir $flow_dir/cts
file mkdir $cts_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# CLOCK CELLS
# The planned buffers (trunks, taps, spines) are buf_16, which drives their long nets faster than
# clkbuf_16 at ss. Given buf_16, the tree builder made one or two levels more on every net, so it keeps
# clkbuf_16 (runs/012_clock_insertion.rst).
set clock_buffer sky130_fd_sc_hd__buf_16
set tree_buffer sky130_fd_sc_hd__clkbuf_16
set_wire_rc -clock -layer met5

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A clock buffer that takes over the given loads, placed at a point in database units. Returns the net it drives.
proc add_clock_buffer {name loads point} {
    set pins [get_pins [lmap iterm $loads {$iterm getName /}]]
    set location [lmap value $point {expr {double($value) / $::dbu}}]
    set buffer [insert_buffer -buffer_cell $::clock_buffer -load_pins $pins -location $location \
        -buffer_name $name -net_name $name]
    output_net [[ord::get_db_block] findInst [get_full_name $buffer]]
}

proc median_point {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $iterms] / 2}]
    list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

# ROOTS
# Each functional clock passes its scan mux. clk_core then feeds four root clock gates and its ungated
# branch, clk_adc one gate and its ungated branch, and clk_fab has no gate.
foreach port {clk_core clk_fab clk_adc} {
    set mux [[lindex [net_loads [[$block findBTerm $port] getNet]] 0] getInst]
    dict set root_net $port [output_net $mux]
    lappend clock_cells [$mux getName]
}

# TRUNKS
# The clock enters at the south edge, and its loads lie in the middle of the die. Each gate and the root of
# the ungated branch move to the middle of their own loads, and one buffer beside the mux drives the trunk
# north to all of them. A hub buffer among them cost 0.17 ns, and a trunk buffer for each gate 0.24 ns,
# because the mux then drove five buffers (runs/012_clock_insertion.rst).
set gates {}
set tree_nets {}
foreach port {clk_core clk_adc} {
    set port_gates {}
    set ungated {}
    foreach iterm [net_loads [dict get $root_net $port]] {
        if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_gates [$iterm getInst]
            lappend clock_cells [[$iterm getInst] getName]
        } else {
            lappend ungated $iterm
        }
    }
    puts "cts: $port, [llength $port_gates] clock gates and [llength $ungated] ungated sinks"
    foreach gate $port_gates {
        lassign [median_point [net_loads [output_net $gate]]] x y
        $gate setLocation $x $y
    }
    set ungated_net [add_clock_buffer ${port}_ungated $ungated [median_point $ungated]]
    lappend tree_nets $ungated_net
    set root [dict get $root_net $port]
    lassign [[[$root getFirstOutput] getInst] getLocation] mux_x mux_y
    add_clock_buffer ${port}_trunk [net_loads $root] [list $mux_x [expr {$mux_y + 10 * $dbu}]]
    set gates [concat $gates $port_gates]
}
lappend tree_nets [dict get $root_net clk_fab]

# CUBE BRANCH
# The cube gate drives the crossbar registers and the sixteen SRAM clock pins. The registers get a tree of
# their own; the SRAM pins, 1 to 1.8 mm away at the column edges, get a planned tree below.
foreach gate $gates {
    foreach iterm [net_loads [output_net $gate]] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set cube_gate $gate
        }
    }
}
set sram_pins {}
set cube_registers {}
foreach iterm [net_loads [output_net $cube_gate]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    } else {
        lappend cube_registers $iterm
    }
}
$cube_gate setLocation {*}[median_point $cube_registers]
set cube_registers_net [add_clock_buffer clk_cube_registers $cube_registers [$cube_gate getLocation]]
add_clock_buffer clk_cube_sram $sram_pins [$cube_gate getLocation]

# SRAM TAPS
# Each SRAM clock pin faces the channel above or below its bank, and the orientations put two pins of one
# kind in each middle channel. A tap buffer at the channel mouth, on the side of the central band, drives
# the pins of its channel: clk1 on the near corners, clk0 at the far end along the channel.
set mouth [expr {15 * $dbu}]
set into_channel [expr {20 * $dbu}]
set same_channel [expr {150 * $dbu}]
set channels {}
foreach iterm $sram_pins {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] - pin_x pin_y
    if {abs([$box xMin] - $centre_x) < abs([$box xMax] - $centre_x)} {
        set x [expr {[$box xMin] - $mouth}]
    } else {
        set x [expr {[$box xMax] + $mouth}]
    }
    if {2 * $pin_y > [$box yMin] + [$box yMax]} {
        set y [expr {[$box yMax] + $into_channel}]
    } else {
        set y [expr {[$box yMin] - $into_channel}]
    }
    set found -1
    foreach index [lsearch -all -exact [lmap channel $channels {lindex $channel 0}] $x] {
        if {abs([lindex $channels $index 1] - $y) < $same_channel} {
            set found $index
        }
    }
    if {$found < 0} {
        lappend channels [list $x $y [list $iterm]]
    } else {
        lassign [lindex $channels $found] - channel_y pins
        lset channels $found [list $x [expr {($channel_y + $y) / 2}] [concat $pins [list $iterm]]]
    }
}

# A buffer at a point that drives the inputs of the given buffers. Returns the new buffer with its point.
proc drive_buffers {name buffers point} {
    set inputs {}
    foreach buffer $buffers {
        foreach iterm [[lindex $buffer 0] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set net [add_clock_buffer $name $inputs $point]
    list [[$net getFirstOutput] getInst] $point
}

set taps {}
foreach channel $channels {
    lassign $channel x y pins
    set net [add_clock_buffer clk_cube_sram_tap[llength $taps] $pins [list $x $y]]
    lappend taps [list [[$net getFirstOutput] getInst] [list $x $y]]
}

# SRAM SPINES
# Two spine buffers stand side by side at the middle of each column, one for the southern and one for the
# northern taps. One buffer for the whole 2 mm column was 0.35 ns slower, and a column buffer ahead of
# the two spines 0.2 ns slower again.
set columns {}
foreach tap [lsort -integer -index {1 1} $taps] {
    dict lappend columns [lindex $tap 1 0] $tap
}
dict for {x column} $columns {
    set y [lindex [centre [lmap tap $column {lindex $tap 1}]] 1]
    set half [expr {[llength $column] / 2}]
    foreach part [list [lrange $column 0 $half-1] [lrange $column $half end]] {
        drive_buffers clk_cube_sram_spine [lmap tap $part {lindex $tap 0}] [list $x $y]
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins on [llength $taps] taps in [dict size $columns] columns"

# TREES
# The tree builder works on the branch roots only, so the trunks and the SRAM taps stay
# as planned. The muxes and gates keep the sizes that the RTL gives them.
set_dont_touch [get_cells $clock_cells]
lappend tree_nets $cube_registers_net
foreach gate $gates {
    if {$gate ne $cube_gate} {
        lappend tree_nets [output_net $gate]
    }
}
set sink_cluster_size 24
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf $tree_buffer -buf_list [list $tree_buffer] \
    -sink_clustering_size $sink_cluster_size

puts "cts: [mark_clock_nets {clk_core clk_fab clk_adc clk_scan}] clock nets"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# REPORTS
set ::clock_tree_built 1
source $flow_scripts/corners.tcl
estimate_parasitics -placement
report_cts -out_file $cts_dir/cts.rpt
report_clock_trees $cts_dir/clock_trees_cts.txt
report_design_area

write_db $cts_dir/7_cts.odb
write_def $cts_dir/7_cts.def
