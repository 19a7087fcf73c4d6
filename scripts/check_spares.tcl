# Spare cells of a layout against the plan (doc/plan.rst, section Spare cells). Reads CHECK_LEFS and
# CHECK_DEF; CHECK_USED lists the spare cells that an ECO has taken, which may have live pins.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used [expr {[info exists ::env(CHECK_USED)] ? $::env(CHECK_USED) : {}}]
set failures {}
proc fail {message} {
    lappend ::failures $message
}

# LIMITS
set max_distance 200.0                  ;# um, from a register or pin buffer to the centre of a cluster
set min_share 1.5                       ;# percent of standard-cell area
set max_share 2.5
set kit_classes {
    dfrtp {flip-flop with asynchronous reset}
    dfxtp {flip-flop}
    clkbuf {clock buffer}
    nand2 {2-input NAND}
    nor2 {2-input NOR}
    and2 {2-input AND}
    or2 {2-input OR}
    xor2 {2-input XOR}
    mux2 {2-input multiplexer}
    inv {inverter}
    buf {buffer}
}

# CELLS
set clusters {}
set spare_area 0.0
set cell_area 0.0
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^(spare_[a-z]\d+_[a-z]\d+)_} $name -> prefix]} {
        dict lappend clusters $prefix $inst
        set spare_area [expr {$spare_area + $area}]
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    if {[regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__(s?df|dl)} [$master getName]] || [string match sram_pin_buffer* $name]} {
        lappend sinks $inst
    }
}
if {![dict size $clusters]} {
    fail "no spare cells in the layout"
}

# CLUSTERS
# Every spare cell is fixed. A free one has each input on a tie net of its own cluster and no output net.
set centres {}
set taken {}
set first_kit {}
dict for {prefix insts} $clusters {
    set kit {}
    set xs {}
    set ys {}
    foreach inst $insts {
        set name [$inst getName]
        set cell [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
        lappend kit $cell
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fail "$name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$cell eq "conb_1"} {
            continue
        }
        if {$name in $used} {
            lappend taken $name
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    fail "$name/$pin drives [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                fail "$name/$pin is open"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[$other getInst] getName]
                }
            }
            if {[llength $drivers] != 1 || ![string match ${prefix}_tie* [lindex $drivers 0]] ||
                [llength [$net getBTerms]]} {
                fail "$name/$pin is on [$net getName], not on a tie of its cluster"
            }
        }
    }
    set kit [lsort $kit]
    if {$first_kit eq {}} {
        set first_kit $kit
    } elseif {$kit ne $first_kit} {
        fail "$prefix holds {$kit}, not the kit of the other clusters"
    }
    set count [llength $xs]
    dict set centres $prefix [list [expr {[tcl::mathop::+ {*}$xs] / $count / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / $count / $dbu}]]
}
foreach {class description} $kit_classes {
    if {![llength [lsearch -all -glob $first_kit ${class}_*]]} {
        fail "the kit has no $description ($class)"
    }
}
foreach name $used {
    if {$name ni $taken} {
        fail "$name is listed as used but is no spare cell"
    }
}

# REACH
set worst 0.0
set worst_sink {}
foreach inst $sinks {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest Inf
    dict for {prefix centre} $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_sink [$inst getName]
    }
}
if {$worst > $max_distance} {
    fail [format "%s is %.1f um from the nearest cluster (limit %.0f um)" $worst_sink $worst $max_distance]
}
set share [expr {100.0 * $spare_area / $cell_area}]
if {$share < $min_share || $share > $max_share} {
    fail [format "spare cells are %.2f%% of the standard-cell area (plan %.1f to %.1f%%)" $share $min_share $max_share]
}

# REPORT
set spare_count [tcl::mathop::+ {*}[lmap {prefix insts} $clusters {llength $insts}]]
puts [format "spares: %d clusters of %d cells (%s), %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    [dict size $clusters] [llength $first_kit] [join [lsort -unique $first_kit] " "] $spare_count \
    $spare_area $share $cell_area]
puts [format "spares: %d registers and pin buffers, the farthest %.1f um from a cluster (%s)" \
    [llength $sinks] $worst $worst_sink]
puts "spares: [llength $taken] in use[expr {[llength $taken] ? ": [lsort $taken]" : ""}]"
if {[llength $failures]} {
    foreach message [lrange $failures 0 19] {
        puts "spares: FAIL $message"
    }
    puts "spares: FAIL ([llength $failures] faults)"
    exit 1
}
puts "spares: PASS"
