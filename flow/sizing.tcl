set input_db $::env(FLOW_DIR)/cts/9_post_cts.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
set ::clock_tree_built 1
source $flow_scripts/timing.tcl
source $flow_scripts/corners.tcl
source $flow_scripts/reports.tcl
set cts_dir $flow_dir/cts
estimate_parasitics -placement

# SIZING RECOVERY
# Setup repair sizes up and rebuffers the slow paths of each stage, and many of those paths have slack to
# spare once the tree is built. Each logic cell, buffer and inverter steps down one size at a time while
# every path through it keeps 0.3 ns of setup slack at ss for the routed wires, which read up to 0.2 ns
# slower than the placement estimate here, and its hold slack stays at or above the 0.15 ns margin of the
# tree stage. A step is taken back when either fails, or when the cell's output edge passes 1.0 ns. Cells
# on clock nets keep their size, since the tree is planned and balanced with them.
# The repair's own -recover_power changed no cell on this block, so the steps are made here.
set recover_setup_margin 0.3
set hold_margin 0.15
set slew_limit 1.0
report_timing_summary $cts_dir/timing_before_sizing.txt "placement wires, before the sizing recovery"

proc size_family {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+?)_(\d+)$} $master -> base size]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {[regexp "^${base}_(\\d+)\$" $name -> other] && !$barred} {
            lappend sizes $other
        }
    }
    list $base [lsort -integer -unique $sizes] $size
}

proc worst_output {inst kind} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set value [get_property $pin $kind]
        if {$value ne "" && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        foreach edge {slew_max_rise slew_max_fall} {
            set value [get_property $pin $edge]
            if {$value ne "" && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

set block [ord::get_db_block]
set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[get_property $inst is_sequential] || [get_property $inst is_clock_gate] || [get_property $inst is_macro]
            || [[$block findInst [get_full_name $inst]] isDoNotTouch]
            || [regexp {__(fill|tap|decap|diode|conb|clkbuf|clkinv|dlygate|dlclkp|sdlclkp|mux2_[0-9]+$)} $master]} {
        continue
    }
    set clock_cell 0
    foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    if {$clock_cell} {
        continue
    }
    set family [size_family $master]
    if {[llength $family] && [lindex $family 2] > [lindex $family 1 0]} {
        lappend candidates [list $inst $family]
    }
}
puts "sizing: [llength $candidates] cells above the smallest size of their family"

set steps 0
set refused 0
foreach candidate $candidates {
    lassign $candidate inst family
    lassign $family base sizes size
    if {[worst_output $inst slack_max] < $recover_setup_margin + 0.1} {
        continue
    }
    foreach smaller [lsort -integer -decreasing $sizes] {
        if {$smaller >= $size} {
            continue
        }
        set before [get_property $inst ref_name]
        replace_cell $inst ${base}_$smaller
        if {[worst_output $inst slack_max] < $recover_setup_margin || [worst_output $inst slack_min] < $hold_margin
                || [output_slew $inst] > $slew_limit} {
            replace_cell $inst $before
            incr refused
            break
        }
        set size $smaller
        incr steps
    }
}
puts "sizing: $steps steps down, $refused taken back"
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_timing_summary $cts_dir/timing_sizing.txt "placement wires, after the sizing recovery, hold margin $hold_margin ns"
report_design_area

write_db $cts_dir/9_sizing.odb
write_def $cts_dir/9_sizing.def
