set input_db $::env(FLOW_DIR)/eco/11_eco.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
set ::clock_tree_built 1
source $flow_scripts/timing.tcl
source $flow_scripts/corners.tcl
source $flow_scripts/reports.tcl
set final_dir $flow_dir/final
file mkdir $final_dir

# HAND-OFF VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches. The
# netlist leaves out taps and fill, which have no signal pins.
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
write_verilog -remove_cells [list $tap_cell sky130_fd_sc_hd__fill_*] $final_dir/$top.v
write_verilog -include_pwr_gnd $final_dir/${top}_supplies.v

# PARASITICS
extract_corners $final_dir/$top

# TIMING BY MODE AND CORNER
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} \
        > $final_dir/setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} \
        > $final_dir/hold_$scene.txt
}
report_timing_summary $final_dir/timing_summary.txt "extracted wires, modes func and shift, corners ss, tt and ff"
report_clock_trees $final_dir/clock_trees.txt

# CHECKS
set antenna_count [check_antennas -report_file $final_dir/antenna.rpt]
drt::check_drc -output_file $final_dir/drc.rpt
set drc_file [open $final_dir/drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
report_design_area
puts "final: $drc_count router violations, $antenna_count antenna violations"
