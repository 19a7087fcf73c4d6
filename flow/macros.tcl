set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

# BANKS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp {u_bank(\d+)\.} [$inst getName] -> bank]} {
        lappend banks [list $bank $inst]
    }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
    error "macros: found [llength $banks] SRAM banks, not 8"
}

# MACRO PINS
# Signal pin centres in the master's frame, with their track pitch and first track, by routing direction.
set master [[lindex $banks 0 1] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set horizontal_pins {}
set vertical_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            set tracks [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set first [lindex [$tracks getGridPatternY 0] 0]
                lappend horizontal_pins [list [$layer getPitch] $first [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                set first [lindex [$tracks getGridPatternX 0] 0]
                lappend vertical_pins [list [$layer getPitch] $first [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
}

# Shift within one track pitch that puts the most of these pins on their tracks.
proc best_track_shift {pins start flipped size step} {
    set pitch [lindex $pins 0 0]
    set best_shift 0
    set best_count -1
    for {set shift [expr {-$pitch / 2}]} {$shift <= $pitch / 2} {incr shift $step} {
        set count 0
        foreach pin $pins {
            lassign $pin pitch first offset
            if {$flipped} {
                set offset [expr {$size - $offset}]
            }
            if {($start + $shift + $offset - $first) % $pitch == 0} {
                incr count
            }
        }
        if {$count > $best_count || ($count == $best_count && abs($shift) < abs($best_shift))} {
            set best_count $count
            set best_shift $shift
        }
    }
    return $best_shift
}

# COLUMNS
# Banks 0 to 3 stand in the west column from south to north, banks 4 to 7 in the east column. The
# orientations turn port 1 (addr1, csb1) to the central band in both columns and alternate along each
# column, so that every channel faces two read edges or two write edges.
set gap [expr {int(round($macro_edge_gap * $dbu))}]
set west_x [expr {[$core xMin] + $gap}]
set east_x [expr {[$core xMax] - $gap - $macro_width}]
set spare [expr {[$core dy] - 4 * $macro_height}]
set share_unit [expr {double($spare) / [tcl::mathop::+ {*}$channel_heights]}]
set top_grid [expr {$macro_top_grid * $dbu}]
set top_offset [expr {$macro_top_offset * $dbu}]
set orientations {R0 MX R0 MX MY R180 MY R180}

foreach entry $banks {
    lassign $entry bank inst
    set row [expr {$bank % 4}]
    set orient [lindex $orientations $bank]
    set x [expr {$bank < 4 ? $west_x : $east_x}]
    set y [expr {[$core yMin] + [tcl::mathop::+ {*}[lrange $channel_heights 0 $row]] * $share_unit + $row * $macro_height}]

    # macro top about 0.8 um over a multiple of 6.9 um
    set top [expr {round(($y + $macro_height - $top_offset) / $top_grid) * $top_grid + $top_offset}]
    set y [expr {int(round(($top - $macro_height) / $step)) * $step}]

    # pins on their routing tracks
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    incr x [best_track_shift $vertical_pins $x $flip_x $macro_width $step]
    incr y [best_track_shift $horizontal_pins $y $flip_y $macro_height $step]

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set bank_box $bank [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
    puts [format "macros: bank %d %s at (%.3f, %.3f), top %.3f" $bank $orient \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($y + $macro_height) / $dbu}]]
}

# OUTER GAPS
# The strips between the columns and the core edge are routing corridors, closed to cells by hard blockages.
odb::dbBlockage_create $block [$core xMin] [$core yMin] $west_x [$core yMax]
odb::dbBlockage_create $block [expr {$east_x + $macro_width}] [$core yMin] [$core xMax] [$core yMax]

# CHANNELS
# Channels between and beyond the banks take repeaters and hold buffers only: soft blockages keep the
# global placer from filling them, and with them the channel mouths.
foreach column {{0 1 2 3} {4 5 6 7}} {
    set bottom [$core yMin]
    foreach bank $column {
        lassign [dict get $bank_box $bank] x0 y0 x1 y1
        set blockage [odb::dbBlockage_create $block $x0 $bottom $x1 $y0]
        $blockage setSoft
        set bottom $y1
    }
    set blockage [odb::dbBlockage_create $block $x0 $bottom $x1 [$core yMax]]
    $blockage setSoft
}
