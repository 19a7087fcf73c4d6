set input_db $::env(FLOW_DIR)/route/10_route.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
set ::clock_tree_built 1
source $flow_scripts/timing.tcl
source $flow_scripts/corners.tcl
source $flow_scripts/reports.tcl
set eco_dir $flow_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# PARASITICS
# The routed design is timed on extracted wires, corner by corner, as sign-off times it.
extract_corners $eco_dir/routed
report_timing_summary $eco_dir/timing_before_eco.txt "extracted wires, routed design before the ECO"

# Every cell's master and place, and every net's pins with their places, so that the edits can be found.
proc layout_state {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getName /] [dict get $cells [[$iterm getInst] getName]]
        }
        dict set nets [$net getName] [lsort -stride 2 $pins]
    }
    list $cells $nets
}

# REPAIR
# Only ends that miss the margins are mended, on the placed cells. Cells that keep their master stay where
# they are, so that only new and resized cells move.
set setup_margin_eco 0.05
set hold_margin_eco 0.05
remove_fillers
lassign [layout_state] cells_before nets_before
global_route -start_incremental

# CLOCK BALANCE ON EXTRACTED WIRES
# The tree step balances the branches on placement estimates, which read them 0.2 to 0.3 ns early and in
# another order than the extracted wires (runs/012_clock_insertion.rst). Each register branch of clk_core
# and clk_adc whose mean arrival at ss lies a delay step or more below the latest register branch gets
# delay buffers ahead of its root, one for each whole step, so that none ends later than the latest, and
# clk_fab follows the mean of clk_core. An SRAM spine never sets the aim and is brought up to one to two
# steps below it, so that an SRAM pin is never the latest sink. With every corner and mode loaded, a pin's late arrival
# is that of ss, through the clk_scan port buffer in shift, which adds the same to every branch. The late
# arrival alone is compared, since the early one is that of ff.
source $flow_scripts/clock_nets.tcl
set delay_cell sky130_fd_sc_hd__clkbuf_4
set delay_step 0.21
set delay_count 0

proc late_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc add_delay {root count} {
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
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -load_pins [get_pins [$input getName /]] -buffer_cell $::delay_cell -location $location \
            -buffer_name routed_clock_delay[incr ::delay_count] -net_name routed_clock_delay$::delay_count
    }
    $inst setDoNotTouch $kept
}

foreach clock {clk_core clk_adc} {
    set sinks [root_sinks $clock [branch_roots $clock]]
    set means [dict map {root pins} $sinks {late_mean $pins}]
    set register_means [dict filter $means script {root mean} {expr {![sram_branch [dict get $sinks $root]]}}]
    set latest [tcl::mathfunc::max {*}[dict values $register_means]]
    dict for {root mean} $means {
        set kind [expr {[dict exists $register_means $root] ? "branch" : "SRAM branch"}]
        set aim [expr {$kind eq "branch" ? $latest : $latest - $delay_step}]
        set count [expr {max(int(($aim - $mean) / $delay_step), 0)}]
        add_delay $root $count
        puts [format "eco: %s %s %s, late mean %.3f ns, latest register branch %.3f ns, %d delay buffers" $clock $kind \
            $root $mean $latest $count]
    }
}
set core_mean [late_mean [all_registers -clock clk_core -clock_pins]]
set fabric_mean [late_mean [all_registers -clock clk_fab -clock_pins]]
set fabric_mux [[lindex [net_loads [[$block findBTerm clk_fab] getNet]] 0] getInst]
set fabric_root [[[lindex [net_loads [output_net $fabric_mux]] 0] getInst] getName]
set count [expr {int(($core_mean - $fabric_mean + $delay_step / 2) / $delay_step)}]
add_delay $fabric_root [expr {max($count, 0)}]
puts [format "eco: clk_fab late mean %.3f ns against clk_core %.3f ns before balance, %d delay buffers" $fabric_mean \
    $core_mean [expr {max($count, 0)}]]
mark_clock_nets {clk_core clk_fab clk_adc clk_scan}

# TEST ENABLE OF THE ROOT GATES
# The minimum-size inverter that synthesis put on the shared test-enable net of the root gates reached them
# with 1.6 ns of slew at ss. Repair leaves the nets into the dont_touch gates alone, so the drivers of
# that net are sized here. Gates with copies for their units already take it through a buffer of their own.
foreach gate [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *] {
    set net [get_nets -of_objects [get_pins [get_full_name $gate]/SCE]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[regexp {^sky130_fd_sc_hd__(inv|buf)_[12]$} [get_property $cell ref_name] -> kind]} {
            replace_cell $cell sky130_fd_sc_hd__${kind}_8
        }
    }
}

# SLEW AND LOAD
# Sign-off extracts with the kit's calibre rules and found nets up to 5% over the 1.5 ns transition limit
# that the earlier estimates passed, so the repair on the extracted wires aims 20% under the limits.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

if {[worst_slack -max] < $setup_margin_eco} {
    repair_timing -setup -setup_margin $setup_margin_eco
}
if {[worst_slack -min] < $hold_margin_eco} {
    repair_timing -hold -hold_margin $hold_margin_eco
}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# ROUTE
# Each net whose pins changed or moved loses its wires and is routed again; the rest keep theirs.
lassign [layout_state] cells_after nets_after
set rerouted 0
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
set changed [llength [lmap {name cell} $cells_after {
    expr {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell ? [continue] : $name}
}]]
puts "eco: $changed cells new, resized or moved, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Rerouted long nets can break the antenna rules again.
set antenna_count [check_antennas]
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $eco_dir/drc.rpt
    set antenna_count [check_antennas -report_file $eco_dir/antenna.rpt]
}

# FILL
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement

set drc_file [open $eco_dir/drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "eco: $drc_count router violations, $antenna_count antenna violations"

write_db $eco_dir/11_eco.odb
write_def $eco_dir/11_eco.def

# REPORTS
extract_corners $eco_dir/eco
report_timing_summary $eco_dir/timing_after_eco.txt "extracted wires, after the ECO"
