set input_db $::env(FLOW_DIR)/final/darter_rsp.odb
set flow_scripts [file dirname [info script]]
set corner $::env(HANDOFF_CORNER)
source $flow_scripts/setup.tcl
set ::clock_tree_built 1
source $flow_scripts/timing.tcl
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# PARASITICS
set process [lindex [split $corner _] 0]
read_spef $flow_dir/final/${top}_$process.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
