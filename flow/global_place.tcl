set input_db $::env(FLOW_DIR)/db/2_scan_swap.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
source $flow_scripts/timing.tcl

# TIMING CHECK
# An endpoint that no constraint reaches stops the flow. The timer also lists ends that only a
# set_max_delay bounds (the first stages of the reset synchronizers), so an end counts as open only if no
# timed path reaches it.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set check_log [utl::teeStringEnd]
set open_ends {}
foreach {- name} [regexp -all -inline -line {^  (\S+)$} $check_log] {
    set end [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    if {![llength [find_timing_paths -to $end -path_delay max]]} {
        lappend open_ends $name
    }
}
if {[llength $open_ends]} {
    error "constraints: [llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]"
}

# SUPPLY CHECK
check_supply_pins

global_placement -timing_driven -density $place_density
global_connect

write_db $db_dir/3_global_place.odb
write_def $db_dir/3_global_place.def
