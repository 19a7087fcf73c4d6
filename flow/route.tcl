set input_db $::env(FLOW_DIR)/cts/9_sizing.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
set ::clock_tree_built 1
source $flow_scripts/timing.tcl
source $flow_scripts/corners.tcl
source $flow_scripts/reports.tcl
set route_dir $flow_dir/route
file mkdir $route_dir

# SRAM ANTENNAS
# The kit's SRAM LEF gives no gate area on the inputs, so the router would see no antenna risk on nets into
# the banks. Each input takes the gate area of the run-time copy of the LEF that sign-off reads.
set master [[ord::get_db] findMaster $sram_master]
set lef [open $::env(SRAM_ANTENNA_LEF)]
foreach line [split [read $lef] \n] {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)\s*;} $line -> area]} {
        set mterm [$master findMTerm $pin]
        if {![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry $area
        }
    }
}
close $lef

# CLOCK TRUNKS
# The trunks, the branch roots at the hub, the column copies of the cube gate and the SRAM spines drive the
# long clock nets. They are routed on
# met4 and met5 at twice the width and spacing, for less resistance and less coupling.
source $flow_scripts/clock_nets.tcl
create_ndr -name clock_trunk -width {met4 *2 met5 *2} -spacing {met4 *2 met5 *2}
set trunk_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(_trunk|_root|_ungated|^clk_cube_registers|^clk_cube_sram_spine)\d+$|_sram_(west|east)$} [$inst getName]]} {
        set net [output_net $inst]
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend trunk_nets [$net getName]
    }
}

# A router that can hold chosen nets to a range of layers does it in its own hook, which gets trunk_nets.
if {[info exists ::env(ROUTE_LAYERS_HOOK)] && $::env(ROUTE_LAYERS_HOOK) ne ""} {
    source $::env(ROUTE_LAYERS_HOOK)
}
puts "route: [llength $trunk_nets] clock trunk nets on met4 and met5 with the wide rule"

# GLOBAL ROUTE
# Capacity is held back most on the lower layers, which the cells' pins crowd, and the route stops on
# overflow. With 0.3 and 0.2 on met1 and met2, two gcell edges at the engine ended over their adjusted
# capacity.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3-met5 0.1

global_route -congestion_report_file $route_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
set hold_margin 0.15
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary $route_dir/timing_global_route.txt "global route wires, hold margin $hold_margin ns"

# Detailed routing starts only on a route that nearly meets setup. A miss past this shows a cause that
# repair on a routed design will not mend.
set setup_limit -0.3
set setup_slack [worst_slack -max -scene ss]
puts [format "route: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns on global routes" $setup_slack \
    [total_negative_slack -max -scene ss] [worst_slack -min]]
if {$setup_slack < $setup_limit} {
    error [format "route: setup WNS %.3f ns on global routes, under %.1f ns" $setup_slack $setup_limit]
}

# ANTENNAS
# The SRAM pin buffers have kept their place through the timing repairs. They are released now, since
# the antenna repair adds nothing on a net whose loads are under dont_touch.
unset_dont_touch [get_cells sram_pin_buffer*]
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement

# DETAILED ROUTE
detailed_route -output_drc $route_dir/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Routed wires differ from the global routes, so what the router leaves of the antenna faults is repaired
# on the routed wires and routed again, for up to three rounds.
set antenna_count [check_antennas]
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $route_dir/drc.rpt
    set antenna_count [check_antennas -report_file $route_dir/antenna.rpt]
}

# FILL
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement

set drc_file [open $route_dir/drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "route: $drc_count router violations, $antenna_count antenna violations"

write_db $route_dir/10_route.odb
write_def $route_dir/10_route.def
