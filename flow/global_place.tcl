set input_db $::env(FLOW_DIR)/db/2_spares.odb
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

# CLUSTER TOWARD THE CLOCK PINS
# On the mission's outline the cells' centroid lay 90 um north of the die centre, so the clock trunk crossed
# about 650 um of the band with no sink. A hard blockage over the northern share of the central band, held
# during global placement only, moves the cluster south (runs/016_cluster_south.rst). The later steps still
# place the port and SRAM pin buffers there. The compact band is full enough without one.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_west Inf
set band_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
            set band_west [expr {min($band_west, [$box xMax])}]
        } else {
            set band_east [expr {max($band_east, [$box xMin])}]
        }
    }
}
set north_blockage ""
if {$place_north_blockage > 0} {
    set north_edge [expr {int([$core yMax] - $place_north_blockage * ([$core yMax] - [$core yMin]))}]
    set north_blockage [odb::dbBlockage_create $block [expr {int($band_west)}] $north_edge $band_east [$core yMax]]
}

global_placement -timing_driven -density $place_density
if {$north_blockage ne ""} {
    odb::dbBlockage_destroy $north_blockage
}
global_connect

write_db $db_dir/3_global_place.odb
write_def $db_dir/3_global_place.def
