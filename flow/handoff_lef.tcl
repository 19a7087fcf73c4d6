set input_db $::env(FLOW_DIR)/final/$::env(TOP).odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# ABSTRACT
# Every layer in use is blocked over the whole die, so the top connects only at the pins, which are the signal
# pins on the die edges and the met5 straps of the supply grid.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
