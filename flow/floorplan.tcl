set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
source $flow_scripts/timing.tcl

# CORE SIZE
# The core is the outline frozen with the RTL. It was sized as the synthesized cell area plus the banks
# over the starting utilization, at 4:3, in whole rows and sites, and a later change of the cell area
# must not move it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width $frozen_core_width
set core_height $frozen_core_height
if {abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6 ||
    abs(round($core_height / $row_height) * $row_height - $core_height) > 1e-6} {
    error "floorplan: the frozen core $core_width x $core_height um is not in whole sites and rows"
}
set margin_x [expr {$die_margin_sites * $site_width}]
set margin_y [expr {$die_margin_rows * $row_height}]
set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]
puts [format "floorplan: cells %.0f um2, banks %.0f um2, core %.2f x %.2f um, utilization %.4f" \
    $cell_area $macro_area $core_width $core_height $utilization]

initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

source $flow_scripts/macros.tcl
source $flow_scripts/taps.tcl
source $flow_scripts/pins.tcl
source $flow_scripts/pdn.tcl

# MACRO CHECK
# Each bank is fixed inside the core on the manufacturing grid, and no two overlap.
set step [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $step || [$box yMin] % $step} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $faults]} {
    error "macros: [join $faults {; }]"
}

# SUPPLY CHECK
# Every supply pin is on its net, and each net forms one grid.
check_supply_pins
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning

write_db $db_dir/1_floorplan.odb
write_def $db_dir/1_floorplan.def
