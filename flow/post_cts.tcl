set input_db $::env(FLOW_DIR)/cts/8_cts_balance.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl

# CONSTRAINTS
# With the tree built the SDC is read again, so that the clocks are propagated and the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
source $flow_scripts/timing.tcl
source $flow_scripts/corners.tcl
source $flow_scripts/reports.tcl
set cts_dir $flow_dir/cts

# SRAM PIN BUFFERS
# Each SRAM input is given a buffer beside its pin unless its driver already stands within 20 um. The short
# wire keeps the pin's edge sharp at ss, and keeps the net off met5 over the bank: with the small gate area
# of an SRAM input, a via4 on its side of the net breaks the antenna rule. Pins on the outer side edge get
# their buffer in the channel at the nearer end of the edge. The buffers keep their size and place through
# the repairs. Tie cells and the clock pins, whose nets the clock tree marks, are left as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffer sky130_fd_sc_hd__buf_4
set near_pin [expr {20 * $dbu}]
set off_edge [expr {8 * $dbu}]
set pin_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] - x y
        lassign [$driver getAvgXY] - driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $near_pin} {
            continue
        }
        if {$x <= [$box xMin] + $off_edge} {
            set x [expr {[$box xMin] + $off_edge}]
        } elseif {$x >= [$box xMax] - $off_edge} {
            set x [expr {[$box xMax] - $off_edge}]
        }
        if {2 * $y > [$box yMin] + [$box yMax]} {
            set y [expr {[$box yMax] + $off_edge}]
        } else {
            set y [expr {[$box yMin] - $off_edge}]
        }
        lappend pin_buffers [insert_buffer -buffer_cell $pin_buffer -load_pins [get_pins [$iterm getName /]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_pin_buffer -net_name sram_pin]
    }
}
set_dont_touch $pin_buffers
puts "post_cts: [llength $pin_buffers] SRAM pin buffers"
estimate_parasitics -placement

# SETUP
repair_timing -setup -setup_margin $setup_margin

# HOLD
# Hold is repaired at every corner of both modes. The margin covers the change from placement estimates
# to extracted wires, and the SRAM hold checks, which rest on a typical view at the fast corner.
set hold_margin 0.15
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_timing_summary $cts_dir/timing_post_cts.txt "placement wires, propagated clocks, hold margin $hold_margin ns"
report_clock_trees $cts_dir/clock_trees_post_cts.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $cts_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $cts_dir/hold_paths.txt
report_design_area

write_db $cts_dir/9_post_cts.odb
write_def $cts_dir/9_post_cts.def
