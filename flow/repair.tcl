set input_db $::env(FLOW_DIR)/db/4_scan_stitch.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
source $flow_scripts/timing.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no port meets logic directly and the port's load
# and drive do not depend on the logic behind it.
buffer_ports -inputs -outputs

estimate_parasitics -placement

# Placement wires read shorter than the extracted ones, so design repair aims 20% under the limits.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
report_design_area

global_connect
write_db $db_dir/5_repair.odb
