set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# PIN SIDES
# ADC pins face the middle west channel (banks 1 and 2) and detection pins the middle east channel (banks 5
# and 6), where their wires enter the central band. The AHB pins stand over the central band, and clocks,
# resets and scan ports near the middle of the south edge.
lassign [dict get $bank_box 1] - - - west_low
lassign [dict get $bank_box 2] - west_high
lassign [dict get $bank_box 5] - - - east_low
lassign [dict get $bank_box 6] - east_high
lassign [dict get $bank_box 0] - - band_west
lassign [dict get $bank_box 4] band_east
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set south_half_width [expr {$south_pin_span * $dbu / 2}]

set_io_pin_constraint -pin_names [port_names {adc_*}] -region left:[microns $west_low]-[microns $west_high]
set_io_pin_constraint -pin_names [port_names {det_*}] -region right:[microns $east_low]-[microns $east_high]
set north_low [microns [expr {$band_west + $macro_halo_x * $dbu}]]
set north_high [microns [expr {$band_east - $macro_halo_x * $dbu}]]
set south_low [microns [expr {$centre - $south_half_width}]]
set south_high [microns [expr {$centre + $south_half_width}]]
set_io_pin_constraint -pin_names [port_names {ahb_* irq}] -region top:$north_low-$north_high
set_io_pin_constraint -pin_names [port_names {clk_* rst_* scan_*}] -region bottom:$south_low-$south_high

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
