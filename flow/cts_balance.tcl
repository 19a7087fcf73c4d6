set input_db $::env(FLOW_DIR)/cts/7_cts.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
set ::clock_tree_built 1
source $flow_scripts/timing.tcl
source $flow_scripts/reports.tcl
source $flow_scripts/clock_nets.tcl
set cts_dir $flow_dir/cts

set block [ord::get_db_block]
estimate_parasitics -placement

# DELAY
# Delay is added as clock buffers in series beside a root, ahead of its input, one at a time and timed
# after each, while the root's mean arrival lies short of its aim by more than the given share of a step.
set delay_cell sky130_fd_sc_hd__clkbuf_4
set delay_count 0

proc delay_root {root pins aim share} {
    global delay_cell delay_count
    set inst [[ord::get_db_block] findInst $root]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    }
    # A group gate is a root under dont_touch, which the buffer insertion refuses.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
    set mean [mean_arrival $pins]
    set step 0.2
    while {$aim - $mean > $share * $step} {
        insert_buffer -load_pins [get_pins [$input getName /]] -buffer_cell $delay_cell -location $location \
            -buffer_name clock_delay[incr delay_count] -net_name clock_delay$delay_count
        estimate_parasitics -placement
        set later [mean_arrival $pins]
        set step [expr {max($later - $mean, 0.05)}]
        set mean $later
    }
    $inst setDoNotTouch $kept
    return $mean
}

# GATED AND UNGATED BRANCHES
# Each register branch of clk_core and clk_adc is brought up towards the latest register branch of its
# clock, but only to within a quarter of a nanosecond of it. Placement wires read the branches 0.23 to 0.27
# ns early and not by the same amount, and a branch that was delayed to the very latest came out latest
# after routing (runs/012_clock_insertion.rst). The SRAM spines never set the aim and are left to the
# routed balance: with the far write pins as the aim, release 2.1 put delay ahead of every other root.
set short_of_latest 0.25
foreach clock {clk_core clk_adc} {
    set sinks [root_sinks $clock [branch_roots $clock]]
    set latest 0.0
    dict for {root pins} $sinks {
        if {![sram_branch $pins]} {
            set latest [expr {max($latest, [mean_arrival $pins])}]
        }
    }
    dict for {root pins} $sinks {
        if {[sram_branch $pins]} {
            puts [format "balance: %s SRAM branch %s, %d pins, mean %.3f ns, latest register branch %.3f ns" $clock \
                $root [llength $pins] [mean_arrival $pins] $latest]
            continue
        }
        set mean [delay_root $root $pins [expr {$latest - $short_of_latest}] 1.0]
        puts [format "balance: %s branch %s, %d sinks, mean %.3f ns, latest register branch %.3f ns" $clock $root \
            [llength $pins] $mean $latest]
    }
}

# FABRIC ROOT
# clk_fab has the smaller tree. Its root gets the delay that brings its mean arrival nearest to that of
# clk_core, since paths between the two are timed in one cycle.
set core_mean [mean_arrival [all_registers -clock clk_core -clock_pins]]
set fabric_mux [[lindex [net_loads [[$block findBTerm clk_fab] getNet]] 0] getInst]
set fabric_root [[[lindex [net_loads [output_net $fabric_mux]] 0] getInst] getName]
set fabric_mean [delay_root $fabric_root [all_registers -clock clk_fab -clock_pins] $core_mean 0.5]
puts [format "balance: clk_fab mean %.3f ns against clk_core %.3f ns, %d delay buffers in all" $fabric_mean $core_mean $delay_count]

mark_clock_nets {clk_core clk_fab clk_adc clk_scan}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# REPORTS
source $flow_scripts/corners.tcl
estimate_parasitics -placement
report_clock_trees $cts_dir/clock_trees_balanced.txt

write_db $cts_dir/8_cts_balance.odb
write_def $cts_dir/8_cts_balance.def
