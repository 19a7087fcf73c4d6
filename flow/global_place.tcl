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

# HELD WRITE GROUPS
# The held write address and data of each bank change only on a write, while the engine results and
# the ingress words that feed them move in every cycle. The groups therefore stand in a region at the
# middle of the registers that feed them, so that the wires that move in every cycle stay short and the
# long wires to the banks carry held words. The first placement finds that middle; the second keeps each
# group and its clock gate inside the region. A group gate is a clock gate behind another clock gate that
# clocks registers alone. The outline's settings turn the region on (held_region), since it pays on one
# outline and not on the other (runs/029_second_power_changes.rst).
proc clock_gate {inst} {
    string match *dlclkp* [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

if {$held_region} {
    set held_cells {}
    set held_registers {}
    foreach inst [$block getInsts] {
        if {![clock_gate $inst]} {
            continue
        }
        set parent [net_driver [[$inst findITerm CLK] getNet]]
        if {$parent eq "" || ![clock_gate $parent]} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {![llength $loads] || [llength [lmap load $loads {expr {[[$load getMaster] isBlock] ? $load : [continue]}}]]} {
            continue
        }
        lappend held_cells $inst {*}$loads
        lappend held_registers {*}$loads
    }
    if {![llength $held_registers]} {
        error "place: no group clock gate with registers was found"
    }

    # The registers that feed the groups, found by a walk back from their data inputs through the logic.
    set feeding {}
    set seen {}
    set nets [lmap register $held_registers {[$register findITerm D] getNet}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            continue
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            if {$driver ni $held_registers} {
                dict set feeding [$driver getName] $driver
            }
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set xs [lsort -integer [lmap inst [dict values $feeding] {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst [dict values $feeding] {lindex [$inst getLocation] 1}]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]

    # The region is square, with the groups' cells filling the given share of it.
    set held_area 0
    foreach inst $held_cells {
        set master [$inst getMaster]
        set held_area [expr {$held_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set half_side [expr {int(sqrt($held_area / $held_region_fill) / 2)}]
    set region_box [list [expr {max($middle_x - $half_side, $band_west)}] [expr {max($middle_y - $half_side, [$core yMin])}] \
        [expr {min($middle_x + $half_side, $band_east)}] [expr {min($middle_y + $half_side, [$core yMax])}]]
    set region [odb::dbRegion_create $block held_groups]
    odb::dbBox_create $region {*}[lmap value $region_box {expr {int($value)}}]
    foreach inst $held_cells {
        $region addInst $inst
    }
    puts [format "place: %d held cells of %d group gates in a region of %.0f x %.0f um at (%.0f, %.0f) um, the middle of %d feeding registers" \
        [llength $held_cells] [expr {[llength $held_cells] - [llength $held_registers]}] \
        [expr {double([lindex $region_box 2] - [lindex $region_box 0]) / [$block getDbUnitsPerMicron]}] \
        [expr {double([lindex $region_box 3] - [lindex $region_box 1]) / [$block getDbUnitsPerMicron]}] \
        [expr {double($middle_x) / [$block getDbUnitsPerMicron]}] [expr {double($middle_y) / [$block getDbUnitsPerMicron]}] \
        [dict size $feeding]]
    global_placement -timing_driven -density $place_density
    foreach inst $held_cells {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}
if {$north_blockage ne ""} {
    odb::dbBlockage_destroy $north_blockage
}
global_connect

write_db $db_dir/3_global_place.odb
write_def $db_dir/3_global_place.def
