set input_db $::env(FLOW_DIR)/db/4_scan_stitch.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
source $flow_scripts/timing.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
report_design_area

global_connect
write_db $db_dir/5_repair.odb
