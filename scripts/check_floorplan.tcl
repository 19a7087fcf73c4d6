# Holds a placed layout and the flow settings to the floorplan and scan targets of the specification.
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl, once with CHECK_STAGE=floorplan on the DEF of the
# floorplan stage and once with CHECK_STAGE=placed on the placed DEF.
# Environment: CHECK_STAGE, CHECK_DEF, CHECK_LEFS (technology LEF first), CHECK_SETTINGS (flow settings file),
# CHECK_OUTLINE (the outline's settings file), CHECK_SRAM (the bank macro), CHECK_CHAINS (8 by default).

set failures 0
set checks 0

proc verdict {ok what} {
    global failures checks
    incr checks
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  environment variable $name is not set"
        exit 1
    }
    return $::env($name)
}

# INPUTS
set lefs [need_env CHECK_LEFS]
set stage [need_env CHECK_STAGE]
if {$stage ni {floorplan placed}} {
    puts "FAIL  CHECK_STAGE must be floorplan or placed"
    exit 1
}
set def [need_env CHECK_DEF]
set settings [need_env CHECK_SETTINGS]
set outline_settings [need_env CHECK_OUTLINE]
set sram_master [need_env CHECK_SRAM]
set chain_count 8
if {[info exists ::env(CHECK_CHAINS)]} {
    set chain_count $::env(CHECK_CHAINS)
}
foreach path [concat $lefs [list $def $settings $outline_settings]] {
    if {![file readable $path]} {
        puts "FAIL  missing input $path"
        exit 1
    }
}

# OUTLINE TARGETS
# The outline's settings file is plain Tcl: it is read in a namespace of its own, and every target that this
# check uses must be in it.
namespace eval outline [list source $outline_settings]
foreach name {outline die_area_limit core_aspect_range start_utilization start_utilization_tolerance
        macro_edge_gap} {
    if {![info exists outline::$name]} {
        puts "FAIL  $outline_settings sets no $name"
        exit 1
    }
}
set gap $outline::macro_edge_gap
puts "outline $outline::outline from $outline_settings"

foreach lef $lefs {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]

# START UTILIZATION
if {$stage eq "floorplan"} {
    set logic_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set logic_area [expr {$logic_area + $area}]
        }
    }
    set start_utilization [expr {($logic_area + $macro_area) / $core_area}]
    set target $outline::start_utilization
    set tolerance $outline::start_utilization_tolerance
    verdict [expr {abs($start_utilization - $target) <= $tolerance}] \
        [format "starting utilization %.3f (target %.3f +- %.3f; cells %.0f um2, macros %.0f um2, core %.0f um2)" \
            $start_utilization $target $tolerance $logic_area $macro_area $core_area]
    set aspect [expr {$core_width / $core_height}]
    lassign $outline::core_aspect_range low high
    verdict [expr {$aspect >= $low && $aspect <= $high}] [format "core aspect %.4f (range %.4f to %.4f)" $aspect $low $high]
    set die [$block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    verdict [expr {$die_area <= $outline::die_area_limit}] \
        [format "die %.2f x %.2f um, %.0f um2 (limit %.0f um2)" [expr {double([$die dx]) / $dbu}] \
            [expr {double([$die dy]) / $dbu}] $die_area $outline::die_area_limit]
    puts "$checks checks, $failures failed"
    exit [expr {$failures > 0}]
}

# PLACED LAYOUT
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

# MACRO COLUMNS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {u_bank([0-7])} [$inst getName] -> bank]} {
        verdict 0 "SRAM [$inst getName] has no bank number in its name"
        continue
    }
    dict set banks $bank $inst
}
verdict [expr {[dict size $banks] == 8}] "eight SRAM banks found ([dict size $banks])"

set previous_y {}
foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set orient [$inst getOrient]
    set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
    verdict $placed "bank $bank is placed ([$inst getPlacementStatus])"
    if {$bank < 4} {
        verdict [expr {abs($x0 - $core_x0 - $gap) <= 1.0}] [format "bank %d west column, %.2f um from the core edge (%.0f)" $bank [expr {$x0 - $core_x0}] $gap]
        verdict [expr {$orient in {R0 MX}}] "bank $bank orientation $orient in the west set R0/MX"
    } else {
        verdict [expr {abs($core_x1 - $x1 - $gap) <= 1.0}] [format "bank %d east column, %.2f um from the core edge (%.0f)" $bank [expr {$core_x1 - $x1}] $gap]
        verdict [expr {$orient in {MY R180}}] "bank $bank orientation $orient in the east set MY/R180"
    }
    dict set orients $bank $orient
    if {$bank % 4 != 0} {
        verdict [expr {$y0 > $previous_y}] "bank $bank stands north of bank [expr {$bank - 1}]"
    }
    set previous_y $y0

    # port 1 faces the central band
    set port1_x {}
    foreach term [$inst getITerms] {
        if {[string match "addr1*" [[$term getMTerm] getName]] || [[$term getMTerm] getName] eq "csb1"} {
            lassign [$term getAvgXY] found x y
            if {$found} {
                lappend port1_x [expr {double($x) / $dbu}]
            }
        }
    }
    set inner 0
    foreach x $port1_x {
        if {abs($x - $centre_x) < abs(($x0 + $x1) / 2.0 - $centre_x)} {
            incr inner
        }
    }
    verdict [expr {[llength $port1_x] > 0 && $inner * 2 > [llength $port1_x]}] \
        "bank $bank turns its port-1 pins to the central band ($inner of [llength $port1_x])"
}
foreach {first second} {0 1 1 2 2 3 4 5 5 6 6 7} {
    if {[dict exists $orients $first] && [dict exists $orients $second]} {
        verdict [expr {[dict get $orients $first] ne [dict get $orients $second]}] \
            "banks $first and $second alternate orientation"
    }
}

# KEEP-OUTS
set hard_west 0
set hard_east 0
set soft 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    if {[$blockage isSoft]} {
        incr soft
        continue
    }
    if {$x0 <= $core_x0 + 1.0 && $x1 >= $core_x0 + $gap - 1.0} {
        incr hard_west
    }
    if {$x1 >= $core_x1 - 1.0 && $x0 <= $core_x1 - $gap + 1.0} {
        incr hard_east
    }
}
verdict [expr {$hard_west > 0 && $hard_east > 0}] \
    [format "hard placement blockages over both %.0f um outer gaps (west %d, east %d)" $gap $hard_west $hard_east]
verdict [expr {$soft >= 4}] "soft placement blockages at the channel mouths ($soft)"

set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$x < $core_x0 + $gap - 1.0 || $x > $core_x1 - $gap + 1.0} {
        incr intruders
    }
}
verdict [expr {$intruders == 0}] "no standard cell in the outer gaps ($intruders)"

# PIN SIDES
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sig [$bterm getSigType]
    set edges {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= $die_x0} { lappend edges west }
            if {[$box xMax] >= $die_x1} { lappend edges east }
            if {[$box yMin] <= $die_y0} { lappend edges south }
            if {[$box yMax] >= $die_y1} { lappend edges north }
        }
    }
    if {$sig eq "POWER" || $sig eq "GROUND"} {
        set want {west east}
    } elseif {[string match adc_* $name]} {
        set want west
    } elseif {[string match det_* $name]} {
        set want east
    } elseif {[string match ahb_* $name] || $name eq "irq"} {
        set want north
    } else {
        set want south
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] == 0} {
        lappend wrong "$name (no pin on an edge)"
        continue
    }
    foreach edge $edges {
        if {$edge ni $want} {
            lappend wrong "$name ($edge)"
        }
    }
}
verdict [expr {[llength $wrong] == 0}] "every pin on its edge ([llength $wrong] wrong: [lrange $wrong 0 7])"

# SCAN CHAINS
# Repair puts buffers on the chain nets, so the next element is searched breadth-first through buffers and
# inverters: it is the one scan input (SCD) or lockup latch input (D) that the net reaches.
proc chain_step {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match "*__dlxtn*" $cell])} {
                lappend found $term
            } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $cell]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

set lengths {}
set all_flops 0
foreach inst [$block getInsts] {
    if {[string match "*__sdf*" [[$inst getMaster] getName]]} {
        incr all_flops
    }
}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        verdict 0 "chain $chain: scan_in\[$chain\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set reached 0
    set broken ""
    set last_cell ""
    for {set step 0} {$step < 100000} {incr step} {
        set next [chain_step $net]
        if {[llength $next] != 1} {
            set broken "[llength $next] successors after [$net getName]"
            break
        }
        set next [lindex $next 0]
        if {[string match "*dbBTerm*" $next]} {
            set reached [expr {[$next getName] eq "scan_out\[$chain\]"}]
            if {!$reached} {
                set broken "ends on [$next getName]"
            }
            break
        }
        set inst [$next getInst]
        if {[string match "*__sdf*" [[$inst getMaster] getName]]} {
            incr length
            set last_cell [$inst getName]
        }
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            set broken "[$inst getName] has no Q net"
            break
        }
        set net [$q getNet]
    }
    verdict $reached "chain $chain reaches scan_out\[$chain\] after $length flip-flops $broken"
    verdict [expr {$last_cell ne "" && ![string match "*sync*" $last_cell]}] "chain $chain does not end on a synchronizer ($last_cell)"
    lappend lengths $length
    incr chained $length
}
if {[llength $lengths] == $chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set mean [expr {double($chained) / $chain_count}]
    verdict [expr {$mean > 0 && ($longest - $shortest) <= 0.05 * $mean}] \
        [format "chains balanced within 5%% (%d to %d, mean %.1f)" $shortest $longest $mean]
}
verdict [expr {$chained == $all_flops && $all_flops > 0}] "every scan flip-flop is on a chain ($chained of $all_flops)"

# ROUTING LAYERS
set text [read [open $settings]]
set bottom ""
set top ""
regexp -line {^\s*set\s+(?:::)?min_routing_layer\s+(\S+)} $text -> bottom
regexp -line {^\s*set\s+(?:::)?max_routing_layer\s+(\S+)} $text -> top
verdict [expr {$bottom eq "met1" && $top eq "met5"}] "flow routes signals on $bottom to $top (met1 to met5)"

puts "$checks checks, $failures failed"
if {$failures > 0} {
    exit 1
}
