set block [ord::get_db_block]

# PIN PLACES
# ADC pins face the middle west channel (banks 1 and 2) and detection pins the middle east channel (banks 5
# and 6), where their wires enter the central band. The AHB pins stand over the central band, and clocks,
# resets and scan ports near the middle of the south edge. On the mission's outline every pin keeps the
# layer and box that it has in release 1.2.1, so that the faster grade drops into the same place. The pin
# placer would move them with every new netlist.
if {$pin_plan eq "release"} {
    source [file join [file dirname [info script]] pin_places.tcl]
} elseif {$pin_plan eq "region"} {
    source [file join [file dirname [info script]] pin_regions.tcl]
} else {
    error "pins: unknown pin plan $pin_plan"
}

set tech [ord::get_db_tech]
foreach {name layer x0 y0 x1 y1} [join $pin_places] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: no port $name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports without a place, such as [lrange $unplaced 0 4]"
}
