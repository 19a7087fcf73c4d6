# Pins by region for an outline other than the mission's: each edge keeps release 2.0's pins in release 2.0's
# order, at an even pitch on the routing tracks, centred on its region. The result is a pin_places list of
# the same form as flow/pin_places.tcl.
source [file join [file dirname [info script]] pin_places.tcl]
set release_places $pin_places

set die [$block getDieArea]
set tech [ord::get_db_tech]

# RELEASE EDGES
# The release die is the box that its pins span.
set release_width 0
set release_height 0
foreach {name layer x0 y0 x1 y1} [join $release_places] {
    set release_width [expr {max($release_width, $x1)}]
    set release_height [expr {max($release_height, $y1)}]
}
set edges {west {} north {} east {} south {}}
foreach {name layer x0 y0 x1 y1} [join $release_places] {
    if {$x0 == 0} {
        dict lappend edges west [list $name $layer [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {$x1 == $release_width} {
        dict lappend edges east [list $name $layer [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {$y0 == 0} {
        dict lappend edges south [list $name $layer [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {$y1 == $release_height} {
        dict lappend edges north [list $name $layer [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } else {
        error "pins: release pin $name lies on no edge"
    }
}
dict for {edge pins} $edges {
    dict set edges $edge [lsort -integer -index 2 $pins]
}

# REGIONS
# The ADC and detection pins face the mouth of a channel of their column, counted from the south. The AHB
# pins stand over the middle of the band, and the clock, reset and scan pins keep release 2.0's spacing
# about the middle of the south edge.
proc channel_middle {west channel} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {($west && [$box xMax] < $middle_x) || (!$west && [$box xMin] > $middle_x)} {
                lappend boxes [list [$box yMin] [$box yMax]]
            }
        }
    }
    set edges [concat [list [$core yMin]] [join [lsort -integer -index 0 $boxes]] [list [$core yMax]]]
    expr {([lindex $edges [expr {2 * $channel}]] + [lindex $edges [expr {2 * $channel + 1}]]) / 2}
}

proc track_grid {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lrange [$grid getGridPatternY 0] 0 2
    } else {
        lrange [$grid getGridPatternX 0] 0 2
    }
}

# Centres of the given number of pins, spaced by a number of tracks and centred on a point.
proc pin_centres {layer_name count tracks centre} {
    lassign [track_grid $layer_name] origin - step
    set middle [expr {round(double($centre - $origin) / $step)}]
    set first [expr {$middle - ($count - 1) * $tracks / 2}]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [expr {$origin + ($first + $index * $tracks) * $step}]
    }
    return $centres
}

set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set west_pins [dict get $edges west]
set east_pins [dict get $edges east]
set north_pins [dict get $edges north]
set south_pins [dict get $edges south]
set west_centres [pin_centres [lindex $west_pins 0 1] [llength $west_pins] $adc_pin_tracks \
    [channel_middle 1 $adc_pin_channel]]
set east_centres [pin_centres [lindex $east_pins 0 1] [llength $east_pins] $det_pin_tracks \
    [channel_middle 0 $det_pin_channel]]
set north_centres [pin_centres [lindex $north_pins 0 1] [llength $north_pins] $ahb_pin_tracks $die_middle_x]
lassign [track_grid [lindex $south_pins 0 1]] south_origin - south_step
set south_centres {}
foreach pin $south_pins {
    set offset [expr {[lindex $pin 2] - $release_width / 2}]
    lappend south_centres [expr {$south_origin + round(double($die_middle_x + $offset - $south_origin) / $south_step) * $south_step}]
}

# PLACES
set pin_places {}
foreach pin $west_pins centre $west_centres {
    lassign $pin name layer - width height
    lappend pin_places [list $name $layer [$die xMin] [expr {$centre - $height / 2}] \
        [expr {[$die xMin] + $width}] [expr {$centre + $height / 2}]]
}
foreach pin $east_pins centre $east_centres {
    lassign $pin name layer - width height
    lappend pin_places [list $name $layer [expr {[$die xMax] - $width}] [expr {$centre - $height / 2}] \
        [$die xMax] [expr {$centre + $height / 2}]]
}
foreach pin $north_pins centre $north_centres {
    lassign $pin name layer - width height
    lappend pin_places [list $name $layer [expr {$centre - $width / 2}] [expr {[$die yMax] - $height}] \
        [expr {$centre + $width / 2}] [$die yMax]]
}
foreach pin $south_pins centre $south_centres {
    lassign $pin name layer - width height
    lappend pin_places [list $name $layer [expr {$centre - $width / 2}] [$die yMin] \
        [expr {$centre + $width / 2}] [expr {[$die yMin] + $height}]]
}
puts [format "pins: %d west, %d north, %d east and %d south in release 2.0's order" \
    [llength $west_pins] [llength $north_pins] [llength $east_pins] [llength $south_pins]]
