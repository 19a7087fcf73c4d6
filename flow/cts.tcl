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
# Every level of every tree is planned here. Trunks, taps, spines, branch roots and the middle level are
# buf_16, which drives their long nets faster than clkbuf_16 at ss. The leaf buffers are clkbuf_16, whose
# smaller input keeps the load on the middle level down (runs/014_unit_clock_gates.rst).
set clock_buffer sky130_fd_sc_hd__buf_16
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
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
proc add_clock_buffer {name loads point {cell ""}} {
    if {$cell eq ""} {
        set cell $::clock_buffer
    }
    set pins [get_pins [lmap iterm $loads {$iterm getName /}]]
    set location [lmap value $point {expr {double($value) / $::dbu}}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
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

# Splits points {x y item} into the given number of groups of nearly equal size, by halving the wider
# side in turn.
proc partition {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first / $count))}]
    concat [partition [lrange $sorted 0 $cut-1] $first] [partition [lrange $sorted $cut end] [expr {$count - $first}]]
}

# ROOTS
# Each functional clock passes its scan mux. clk_core then feeds four root clock gates and its ungated
# branch, clk_adc one gate and its ungated branch, and clk_fab has no gate.
foreach port {clk_core clk_fab clk_adc} {
    set mux [[lindex [net_loads [[$block findBTerm $port] getNet]] 0] getInst]
    dict set root_net $port [output_net $mux]
    lappend clock_cells [$mux getName]
}

# The clk_scan port buffer drives the three muxes. It is kept a clkbuf_8, since the later repairs had taken
# it down to clkbuf_1 with a 0.2 ns edge, which slowed the muxes in shift.
set scan_port_buffer [[lindex [net_loads [[$block findBTerm clk_scan] getNet]] 0] getInst]
replace_cell [get_cells [$scan_port_buffer getName]] sky130_fd_sc_hd__clkbuf_8
lappend clock_cells [$scan_port_buffer getName]

# UNIT GATES
# The CFAR lanes, the CFAR queue and the butterflies are compact units of 600 to 1,000 registers, but
# each gate's loads spread over the whole east or west half of the cells. Each unit gets a copy of its
# root gate, with the same clock, enable and test enable, placed at the middle of the unit, so that its
# tree stays inside the unit. Registers outside the units join the nearest one. The cube gate's units are the
# crossbar, with the group gates of the held write address and data, and the port gates of each column.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_cfar\.gen_lane\[(\d+)\]\.} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {^u_cfar\.u_queue\.} $name]} {
        return queue
    }
    if {[regexp {^u_engine\.gen_bfly\[(\d+)\]\.} $name -> bfly]} {
        return butterfly$bfly
    }
    if {[regexp {^u_cube\.u_bank(\d)\.} $name -> bank]} {
        return [expr {$bank < 4 ? "sram_west" : "sram_east"}]
    }
    if {[regexp {^u_xbar\.} $name]} {
        return crossbar
    }
    return ""
}

# Splits the gate's loads by unit and returns the gate with its copies, one for each unit.
proc unit_gates {gate} {
    set block [ord::get_db_block]
    set units {}
    set others {}
    foreach iterm [net_loads [output_net $gate]] {
        set unit [unit_of [[$iterm getInst] getName]]
        if {$unit eq ""} {
            lappend others $iterm
        } else {
            dict lappend units $unit $iterm
        }
    }
    if {[dict size $units] < 2} {
        return [list $gate]
    }
    # Registers and lockup latches never join a unit of SRAM port gates.
    set centres {}
    dict for {unit loads} $units {
        if {[llength [lmap iterm $loads {expr {[port_gate [$iterm getInst]] ? [continue] : $iterm}}]]} {
            dict set centres $unit [median_point $loads]
        }
    }
    foreach iterm $others {
        lassign [$iterm getAvgXY] - x y
        set nearest ""
        dict for {unit centre} $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $unit
                set best $distance
            }
        }
        dict lappend units $nearest $iterm
    }

    set family [list $gate]
    foreach unit [lrange [lsort [dict keys $units]] 1 end] {
        set name [$gate getName]_$unit
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        set gated_net [odb::dbNet_create $block ${name}_clock]
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set net $gated_net
            }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        foreach iterm [dict get $units $unit] {
            $iterm disconnect
            $iterm connect $gated_net
        }
        lappend family $copy
    }

    # The enable and the test enable reach the copies through one buffer at their middle, since the
    # repairs leave nets into the dont_touch gates alone.
    set points [lmap member $family {median_point [net_loads [output_net $member]]}]
    set location [lmap value [centre $points] {expr {double($value) / $::dbu}}]
    foreach pin {GATE SCE} {
        set pins [get_pins [lmap member $family {expr {"[$member getName]/$pin"}}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins -location $location \
            -buffer_name [$gate getName]_[string tolower $pin] -net_name [$gate getName]_[string tolower $pin]
    }
    puts "cts: [$gate getName] split into [llength $family] gates for units [lsort [dict keys $units]]"
    return $family
}

# TRUNKS
# The clock enters at the south edge, and its loads lie in the middle of the die. Each gate and the root of
# the ungated branch move to the middle of their own loads, and one buffer beside the mux drives the trunk
# north to all of them. A hub buffer among them cost 0.17 ns, and a trunk buffer for each gate 0.24 ns,
# because the mux then drove five buffers (runs/012_clock_insertion.rst).
#
# With each gate at the middle of its unit, the one trunk buffer drove ten gates and roots over 3.9 mm
# (690 fF) and left a 1.1 ns edge at the gates, and repeaters among groups of gates or at the hub made the
# trunk slower still. The gates of clk_core therefore stand together at a hub among their units, where the
# trunk ends, and the root buffer beside each gate drives the long net into its unit
# (runs/015_trunk_edge.rst).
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
    set port_gates [concat {*}[lmap gate $port_gates {unit_gates $gate}]]
    set clock_cells [concat $clock_cells [lmap gate $port_gates {$gate getName}]]
    puts "cts: $port, [llength $port_gates] clock gates and [llength $ungated] ungated sinks"
    foreach gate $port_gates {
        lassign [median_point [net_loads [output_net $gate]]] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    set ungated_point [median_point $ungated]
    if {$port eq "clk_core"} {
        set points [concat [lmap gate $port_gates {$gate getLocation}] [list $ungated_point]]
        set hub [list [lindex [lsort -integer [lmap point $points {lindex $point 0}]] [expr {[llength $points] / 2}]] \
            [lindex [lsort -integer [lmap point $points {lindex $point 1}]] [expr {[llength $points] / 2}]]]
        foreach gate $port_gates {
            $gate setLocation {*}$hub
        }
        set ungated_point $hub
        puts "cts: clk_core hub at ([expr {[lindex $hub 0] / $dbu}], [expr {[lindex $hub 1] / $dbu}]) um"
    }
    set ungated_net [add_clock_buffer ${port}_ungated $ungated $ungated_point]
    lappend tree_nets $ungated_net
    set root [dict get $root_net $port]
    lassign [[[$root getFirstOutput] getInst] getLocation] mux_x mux_y
    add_clock_buffer ${port}_trunk [net_loads $root] [list $mux_x [expr {$mux_y + 10 * $dbu}]]
    set gates [concat $gates $port_gates]
}
set fabric_root [dict get $root_net clk_fab]
lassign [[[$fabric_root getFirstOutput] getInst] getLocation] mux_x mux_y
lappend tree_nets [add_clock_buffer clk_fab_trunk [net_loads $fabric_root] [list $mux_x [expr {$mux_y + 10 * $dbu}]]]

# CUBE BRANCH
# The cube gate has a copy for each column of banks, which drives the port gates of its column through a
# root and the spines, and the gate itself clocks the crossbar registers as any unit gate does. With fewer
# loads the gates switch faster, which takes back part of the port gates' delay at the SRAM pins.
set sram_gates {}
foreach gate $gates {
    set loads [net_loads [output_net $gate]]
    set gated [lmap iterm $loads {expr {[port_gate [$iterm getInst]] ? $iterm : [continue]}}]
    if {[llength $loads] && [llength $gated] == [llength $loads]} {
        lappend sram_gates $gate
    }
}
if {[llength $sram_gates] != 2} {
    error "cts: [llength $sram_gates] gates drive only SRAM port gates, where each column of banks needs one"
}
set port_gates [concat {*}[lmap gate $sram_gates {lmap iterm [net_loads [output_net $gate]] {$iterm getInst}}]]
set clock_cells [concat $clock_cells [lmap gate $port_gates {$gate getName}]]

# PORT GATES
# Each SRAM clock pin faces the channel above or below its bank, and the orientations put two pins of one
# kind in each middle channel: clk1 on the near corners, clk0 at the far end along the channel. The port
# gates take the place of the taps of release 2.0, and each stands in the channel beside its own pin, so
# that the spine's buf_16 drives the long wire along the channel and the gate only a short one. At the
# channel mouth, a gate drove the 480 um to a far clk0 with a 0.63 ns edge and reached the pin 0.3 ns
# after the tap had.
set mouth [expr {15 * $dbu}]
set into_channel [expr {20 * $dbu}]
set same_channel [expr {150 * $dbu}]
set channels {}
set gate_point {}
foreach gate $port_gates {
    set iterm [lindex [net_loads [output_net $gate]] 0]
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
        lappend channels [list $x $y [list $gate]]
    } else {
        lassign [lindex $channels $found] - channel_y members
        lset channels $found [list $x [expr {($channel_y + $y) / 2}] [concat $members [list $gate]]]
    }
    dict set gate_point $gate [list $pin_x $y]
}

# A buffer at a point that drives the clock inputs of the given cells. Returns the new buffer with its point.
proc drive_buffers {name cells point} {
    set inputs {}
    foreach cell $cells {
        set clock_input [[lindex $cell 0] findITerm CLK]
        if {$clock_input ne "NULL"} {
            lappend inputs $clock_input
            continue
        }
        foreach iterm [[lindex $cell 0] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set net [add_clock_buffer $name $inputs $point]
    list [[$net getFirstOutput] getInst] $point
}

# The enable of a port gate comes from the crossbar in the central band. A buffer beside the gate takes the
# long wire, since the repairs leave the nets into the dont_touch gates alone.
set taps {}
foreach channel $channels {
    lassign $channel x y members
    foreach gate $members {
        lassign [dict get $gate_point $gate] gate_x gate_y
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins [$gate getName]/GATE] \
            -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
            -buffer_name [$gate getName]_enable -net_name [$gate getName]_enable
        lappend taps [list $gate [list $x $y]]
    }
}

# SRAM SPINES
# The spine buffers stand side by side at the middle of each column, one for each port gate. With two
# spines a column, each drove 0.36 pF to its four gates, and the SRAM pins came 0.3 ns after release 2.0's.
# With a spine for each gate, the read pins come no later than release 2.0's and the far write pins 0.1 to
# 0.15 ns later, at ss on placement wires. A root buffer beside the column's copy of the cube gate drives
# the spines, since the gate itself took 0.82 ns to drive the 0.14 pF to the column.
set columns {}
foreach tap [lsort -integer -index {1 1} $taps] {
    dict lappend columns [lindex $tap 1 0] $tap
}
set spines_per_column 8
dict for {x column} $columns {
    set y [lindex [centre [lmap tap $column {lindex $tap 1}]] 1]
    set spines {}
    for {set part 0} {$part < $spines_per_column} {incr part} {
        set first [expr {$part * [llength $column] / $spines_per_column}]
        set last [expr {($part + 1) * [llength $column] / $spines_per_column - 1}]
        lappend spines [drive_buffers clk_cube_sram_spine [lmap tap [lrange $column $first $last] {lindex $tap 0}] [list $x $y]]
    }
    set copy [[lindex $spines 0 0] findITerm A]
    set copy [[[$copy getNet] getFirstOutput] getInst]
    drive_buffers clk_cube_sram_root $spines [$copy getLocation]
}
puts "cts: [llength $port_gates] SRAM port gates in [llength $channels] channels of [dict size $columns] columns"

# TREES
# Each branch gets three levels below its root: a root buffer beside the gate, a middle level and the
# leaves, so that the largest unit, a CFAR lane of 1,015 registers, needs no fourth level
# (runs/014_unit_clock_gates.rst). Groups are cut from the sinks' places by halving the wider side in turn.
# A leaf takes at most 24 registers within a box of 150 um half perimeter, which keeps its load near
# 100 fF. Sign-off holds register clock pins to 150 ps of slew at tt, and leaves of 24 registers spread over
# up to 600 um had reached 225 ps (runs/015_trunk_edge.rst). A middle buffer drives about 8 leaves.
set leaf_size 24
set leaf_span 150
set middle_size 8

# Half the perimeter of the box around the points, in um.
proc span {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}
}


proc plan_tree {name net {leaf_span ""}} {
    if {$leaf_span eq ""} {
        set leaf_span $::leaf_span
    }
    set sinks [net_loads $net]
    set points [lmap iterm $sinks {concat [lrange [$iterm getAvgXY] 1 2] [list $iterm]}]
    set leaf_count [expr {([llength $sinks] + $::leaf_size - 1) / $::leaf_size}]
    set groups [partition $points $leaf_count]
    set leaf_groups {}
    while {[llength $groups]} {
        set group [lindex $groups 0]
        set groups [lrange $groups 1 end]
        if {[span $group] > $leaf_span && [llength $group] > 1} {
            set groups [concat [partition $group 2] $groups]
        } else {
            lappend leaf_groups $group
        }
    }
    set leaf_count [llength $leaf_groups]
    set leaves {}
    foreach group $leaf_groups {
        set point [centre [lmap item $group {lrange $item 0 1}]]
        set leaf_net [add_clock_buffer ${name}_leaf [lmap item $group {lindex $item 2}] $point $::leaf_buffer]
        lappend leaves [concat $point [list [[$leaf_net getFirstOutput] getInst]]]
    }
    set middle_count [expr {([llength $leaves] + $::middle_size - 1) / $::middle_size}]
    foreach group [partition $leaves $middle_count] {
        set point [centre [lmap item $group {lrange $item 0 1}]]
        drive_buffers ${name}_middle [lmap item $group {lindex $item 2}] $point
    }
    puts "cts: $name, [llength $sinks] sinks on $leaf_count leaves and $middle_count middle buffers"
}

# GROUP GATES
# The group gates of the held write address and data stand in the place of the middle level of the
# crossbar's tree, and each drives the leaves of its own group. A second root beside the crossbar's gate
# drives them, since with the middle buffers on one root that root came out latest of all on the compact
# outline. A gate and a root of their own would put the held registers 0.4 to 0.5 ns later than the rest.
# The enable reaches each gate through a buffer beside it, as at the port gates, since the repairs leave
# the nets into the dont_touch gates alone. New names lose the brackets of the gate's name, which the
# parasitics writer does not escape.
proc plan_leaves {name net} {
    set sinks [net_loads $net]
    set points [lmap iterm $sinks {concat [lrange [$iterm getAvgXY] 1 2] [list $iterm]}]
    set groups [partition $points [expr {([llength $sinks] + $::leaf_size - 1) / $::leaf_size}]]
    foreach group $groups {
        set point [centre [lmap item $group {lrange $item 0 1}]]
        add_clock_buffer ${name}_leaf [lmap item $group {lindex $item 2}] $point $::leaf_buffer
    }
    llength $groups
}

set_dont_touch [get_cells $clock_cells]
set group_gates {}
foreach gate $gates {
    if {$gate in $sram_gates} {
        continue
    }
    set loads {}
    set gated {}
    foreach iterm [net_loads [output_net $gate]] {
        if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend gated [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    set root_net [add_clock_buffer [$gate getName]_root $loads [$gate getLocation]]
    plan_tree [$gate getName] $root_net
    if {[llength $gated]} {
        set root_net [add_clock_buffer [$gate getName]_group_root [lmap inst $gated {$inst findITerm CLK}] \
            [$gate getLocation]]
    }
    foreach group_gate $gated {
        lassign [median_point [net_loads [output_net $group_gate]]] x y
        $group_gate setLocation $x $y
        $group_gate setPlacementStatus PLACED
        set name [regsub -all {[^A-Za-z0-9]+} [$group_gate getName] _]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins [$group_gate getName]/GATE] \
            -location [lmap value [list $x $y] {expr {double($value) / $::dbu}}] -buffer_name ${name}_enable \
            -net_name ${name}_enable
        set leaves [plan_leaves $name [output_net $group_gate]]
        lappend group_gates [$group_gate getName]
        puts "cts: [$group_gate getName] on the root of [$gate getName], [llength [net_loads [output_net $group_gate]]] leaves"
    }
}
if {[llength $group_gates]} {
    set_dont_touch [get_cells $group_gates]
}
# The ungated branches and clk_fab run in ARMED, where their leaf buffers' own power is a large share of
# the standard cells' figure. Their registers are few and spread, so the outline's settings may give their
# leaves a larger box (always_on_leaf_span), which cuts the number of leaves.
foreach net $tree_nets {
    plan_tree [$net getName] $net $always_on_leaf_span
}

puts "cts: [mark_clock_nets {clk_core clk_fab clk_adc clk_scan}] clock nets"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# REPORTS
set ::clock_tree_built 1
source $flow_scripts/corners.tcl
estimate_parasitics -placement
report_clock_trees $cts_dir/clock_trees_cts.txt
report_design_area

write_db $cts_dir/7_cts.odb
write_def $cts_dir/7_cts.def
