set input_db $::env(FLOW_DIR)/db/2_scan_swap.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SPARE-CELL KIT
# One cluster, by cell and count (doc/plan.rst, section Spare cells).
set spare_kit {
    dfxtp_2 1 dfrtp_2 1 clkbuf_4 1
    and2_2 3 or2_2 2 nand2_2 2 nor2_2 1 xor2_2 1 mux2_2 1
    or4_2 1 inv_2 1 buf_4 1 buf_2 1
}
set spare_rows 4
set spare_row_length 20.0                ;# um, the width of a cluster

# GRID
# The clusters stand on a grid over the central band between the bank columns' halos, where the registers
# lie, and along the channels and strips beside the banks, where the SRAM pin buffers lie.
set die_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set band_west [$core xMin]
set band_east [$core xMax]
set west_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $die_middle} {
        set band_west [expr {max($band_west, [$box xMax])}]
        lappend west_banks [list [$box xMin] [$box yMin] [$box yMax]]
    } else {
        set band_east [expr {min($band_east, [$box xMin])}]
    }
}
set bank_west [expr {[lindex [lsort -integer -index 0 $west_banks] 0 0] / double($dbu)}]
set band_west [expr {$band_west / double($dbu) + $macro_halo_x}]
set band_east [expr {$band_east / double($dbu) - $macro_halo_x}]
set band_south [expr {[$core yMin] / double($dbu)}]
set band_north [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(ceil(($band_east - $band_west) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($band_north - $band_south) / $spare_pitch))}]
set column_step [expr {($band_east - $band_west) / $columns}]
set row_step [expr {($band_north - $band_south) / $grid_rows}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        lappend points [format "spare_x%02d_y%02d" $column $grid_row] \
            [expr {$band_west + ($column + 0.5) * $column_step}] [expr {$band_south + ($grid_row + 0.5) * $row_step}]
    }
}

# The channels lie between the banks of a column and beyond its ends, and the columns mirror each other.
set edges [list $band_south]
foreach bank [lsort -integer -index 1 $west_banks] {
    lassign $bank - bottom top
    lappend edges [expr {$bottom / double($dbu) - $macro_halo_y}] [expr {$top / double($dbu) + $macro_halo_y}]
}
lappend edges $band_north
set reach [expr {$band_west - $macro_halo_x - $bank_west}]
set channel_columns [expr {max(1, int(round($reach / $spare_pitch)))}]
set channel 0
foreach {bottom top} $edges {
    set y [expr {($bottom + $top) / 2}]
    for {set column 0} {$column < $channel_columns} {incr column} {
        set offset [expr {($column + 0.5) * $reach / $channel_columns}]
        lappend points [format "spare_w%02d_c%02d" $column $channel] [expr {$bank_west + $offset}] $y
        lappend points [format "spare_e%02d_c%02d" $column $channel] \
            [expr {[$core xMax] / double($dbu) - ($bank_west - [$core xMin] / double($dbu)) - $offset}] $y
    }
    incr channel
}

# OCCUPIED SITES
# Taps and macros are the only placed instances at this stage.
set rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED COVER}} {
        continue
    }
    set box [$inst getBBox]
    dict for {y rows} $rows_by_y {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    dict for {y rows} $rows_by_y {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# The next free x at or after x in the row at y for a cell of the given width, within the row's pieces.
proc free_x {y x width} {
    set site [expr {[[[lindex [dict get $::rows_by_y $y] 0] getSite] getWidth]}]
    set busy [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    foreach row [dict get $::rows_by_y $y] {
        set box [$row getBBox]
        set origin [$box xMin]
        set start [expr {max($x, $origin)}]
        set start [expr {$origin + int(ceil(($start - $origin) / double($site))) * $site}]
        while {$start + $width <= [$box xMax]} {
            set clash 0
            foreach span $busy {
                lassign $span low high
                if {$start < $high && $start + $width > $low} {
                    set clash 1
                    set start [expr {$origin + int(ceil(($high - $origin) / double($site))) * $site}]
                    break
                }
            }
            if {!$clash} {
                return $start
            }
        }
    }
    return {}
}

proc place_cell {inst y x} {
    set row [lindex [dict get $::rows_by_y $y] 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict lappend ::taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# CLUSTERS
# Cells go left to right into four rows from the grid point, each row's inputs on a tie cell of its own
# that sits among them. Outputs stay open, and clock pins are tied with the rest.
set row_ys [lsort -integer [dict keys $rows_by_y]]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set clusters 0
set spare_cells 0
set spare_area 0.0
foreach {prefix point_x point_y} $points {
    set x [expr {int($point_x * $dbu)}]
    set y [expr {int($point_y * $dbu)}]
    set first [lsearch -sorted -integer -bisect $row_ys $y]
    set first [expr {max(0, min($first - $spare_rows / 2 + 1, [llength $row_ys] - $spare_rows))}]
    set cells {}
    foreach {cell count} $spare_kit {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells $cell $index
        }
    }
    set per_row [expr {int(ceil([llength $cells] / 2.0 / $spare_rows))}]
    for {set slot 0} {$slot < $spare_rows} {incr slot} {
        set row_y [lindex $row_ys $first+$slot]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$slot]
        set low [odb::dbNet_create $block ${prefix}_lo$slot]
        [$tie findITerm LO] connect $low
        set row_cells [lrange $cells [expr {2 * $per_row * $slot}] [expr {2 * $per_row * ($slot + 1) - 1}]]
        set half [expr {[llength $row_cells] / 4 * 2}]
        set order [concat [lrange $row_cells 0 $half-1] tie - [lrange $row_cells $half end]]
        set next [expr {$x - int($spare_row_length / 2 * $dbu)}]
        foreach {cell index} $order {
            set site [[[lindex [dict get $rows_by_y $row_y] 0] getSite] getWidth]
            if {$cell eq "tie"} {
                set inst $tie
            } else {
                set master [$db findMaster sky130_fd_sc_hd__$cell]
                set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                incr spare_cells
            }
            # The tie cell keeps a free site on each side, since conb_1 beside some cells breaks npc.2.
            set width [[$inst getMaster] getWidth]
            set gap [expr {$cell eq "tie" ? $site : 0}]
            set at [free_x $row_y $next [expr {$width + 2 * $gap}]]
            if {$at eq {}} {
                error "spares: no room for $prefix $cell in the row at [expr {$row_y / double($dbu)}] um"
            }
            place_cell $inst $row_y [expr {$at + $gap}]
            set next [expr {$at + $width + 2 * $gap}]
        }
        $low setDoNotTouch 1
    }
    incr clusters
}
puts [format "spares: %d clusters, %d on a %d x %d grid over the band (%.1f x %.1f um) and %d in the channels, %d cells, %.0f um2" \
    $clusters [expr {$columns * $grid_rows}] $columns $grid_rows $column_step $row_step \
    [expr {$clusters - $columns * $grid_rows}] $spare_cells $spare_area]

global_connect
check_supply_pins
write_db $db_dir/2_spares.odb
