set input_db $::env(FLOW_DIR)/db/3_global_place.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Splits placed items {object x y} into groups of at most limit, halving across the longer side each time.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

# CLOCK BRANCHES
# A flip-flop's branch is the root mux or clock gate above it, found through the buffers and inverters in
# between, so each gated branch and each tree counts on its own.
set branches {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match *__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set edge rising
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set edge falling
    }
    set net [$clock_pin getNet]
    while {[set driver [driver_of $net]] ne "" &&
           [regexp {__(clk)?(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        set net [[input_of [$driver getInst]] getNet]
    }
    set root [driver_of $net]
    set branch [expr {$root eq "" ? [$net getName] : [[$root getInst] getName]}]
    if {$edge eq "falling"} {
        append branch " falling"
    }
    lassign [$inst getLocation] x y
    dict lappend branches $branch [list $inst $x $y]
    dict set branch_of $inst $branch
    incr flop_count
}

# ORDER BY PLACE
# Within a branch the flip-flops are taken in horizontal strips, alternately west to east and east to west.
# A strip of sqrt(3 A / n) keeps the sum of the hops least for n flip-flops spread over an area A. Branches
# follow each other, largest first, so that a chain changes branch as seldom as possible.
set order {}
set sizes [lmap branch [dict keys $branches] {list [llength [dict get $branches $branch]] $branch}]
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
    set branch [lindex $entry 1]
    set flops [dict get $branches $branch]
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu) \
        * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
    set strip [expr {max(1, int(sqrt(3.0 * $area / [llength $flops])))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {($y - $bottom) / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    puts "scan: branch $branch, [llength $flops] flip-flops, strips of [expr {$strip / $dbu}] um"
}

# CHAINS
# Equal shares of that order, each one flip-flop longer or shorter at most. No chain may begin or end on a
# synchronizer stage: such an end changes place with the nearest flip-flop of its branch that is none.
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set cells [lrange $order $first $last]
    foreach end [list 0 [expr {[llength $cells] - 1}]] {
        set cell [lindex $cells $end]
        if {![matches_any [$cell getName] $scan_no_end_patterns]} {
            continue
        }
        set step [expr {$end == 0 ? 1 : -1}]
        for {set other [expr {$end + $step}]} {$other >= 0 && $other < [llength $cells]} {incr other $step} {
            set candidate [lindex $cells $other]
            if {[dict get $branch_of $candidate] eq [dict get $branch_of $cell] &&
                ![matches_any [$candidate getName] $scan_no_end_patterns]} {
                set cells [lreplace [lreplace $cells $end $end $candidate] $other $other $cell]
                break
            }
        }
        if {[matches_any [$cell getName] $scan_no_end_patterns] && [lindex $cells $end] eq $cell} {
            error "scan: chain $chain must end on [$cell getName], a synchronizer stage"
        }
    }
    lappend chains $cells
    set first [expr {$last + 1}]
}

# STITCH
# scan_in[i] feeds the first flip-flop's SCD and the last Q drives scan_out[i], in place of the tie cell of
# the RTL. Where the branch changes, a lockup latch (open while the clock of the flip-flop before it is low)
# holds the shifted bit for half a cycle. It stands beside that flip-flop, since it shares its clock.
set lockup_master [$db findMaster $lockup_cell]
set report [open $report_dir/scan_chains.txt w]
puts $report "# generated by flow/scan_stitch.tcl"
puts $report [format "%-6s %7s %8s  %s" chain length lockups branches]
set tied_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $net
    }
    set previous ""
    set lockups 0
    set crossed {}
    foreach cell [lindex $chains $chain] {
        set branch [dict get $branch_of $cell]
        if {$previous eq "" || $branch ne [dict get $branch_of $previous]} {
            lappend crossed $branch
        }
        if {$previous ne "" && $branch ne [dict get $branch_of $previous]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            set clock_pin [$previous findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$previous findITerm CLK_N]
            }
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [$clock_pin getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        set scan_input [$cell findITerm SCD]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$cell findITerm Q] getNet]
        set previous $cell
    }
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port_out getNet]
    if {$tied ne "NULL"} {
        lappend tied_nets $tied
    }
    $port_out connect $net
    set length [llength [lindex $chains $chain]]
    puts $report [format "%-6d %7d %8d  %s" $chain $length $lockups [join $crossed " -> "]]
    puts "scan: chain $chain, $length flip-flops, $lockups lockup latches"
}
close $report

# The tie cells that held the scan outputs low go once nothing else reads them.
foreach net [lsort -unique $tied_nets] {
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        }
    }
    if {$readers == 0} {
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver ne ""} {
            set tie [$driver getInst]
            set used 0
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
}

# SCAN ENABLE TREE
# scan_en reaches every SCE pin through a tree of its own. Timing-driven placement may have buffered the
# port's net already; where it has not, the tree is built here by place: groups of nearby pins share a
# buffer, and the buffers are grouped the same way up to the port.
set port_net [[$block findBTerm $scan_enable_port] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
    }
}
if {[llength $sinks] > $scan_enable_fanout} {
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    set buffer_master [$db findMaster $scan_enable_buffer]
    set level 0
    while {[llength $sinks] > $scan_enable_fanout} {
        set next {}
        set index 0
        foreach group [split_by_place $sinks $scan_enable_fanout] {
            set name "scan_enable_${level}_$index"
            set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
            set net [odb::dbNet_create $block $name]
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach sink $group {
                [lindex $sink 0] connect $net
                set x [expr {$x + [lindex $sink 1]}]
                set y [expr {$y + [lindex $sink 2]}]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        set sinks $next
        incr level
    }
    foreach sink $sinks {
        [lindex $sink 0] connect $port_net
    }
}

# The tree, through its buffers and inverters, must reach every SCE pin with a bounded fanout.
set nets [list $port_net]
set tree_cells 0
set widest 0
set scan_enables 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr scan_enables
        } elseif {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
# The SRAM port gates stay closed in shift, so their test enable is tied low and scan_en never reaches it.
set expected 0
set tied_gates 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {[string match *dlclkp* [[$inst getMaster] getName]] && $driver ne "NULL"
            && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        incr tied_gates
        continue
    }
    incr expected
}
if {$scan_enables != $expected} {
    error "scan: scan_en reaches $scan_enables of $expected SCE pins"
}
set report [open $report_dir/scan_chains.txt a]
puts $report "scan_en tree: $tree_cells buffers and inverters, largest fanout $widest, $scan_enables SCE pins, $tied_gates port gates tied closed"
close $report
puts "scan: scan_en tree of $tree_cells buffers and inverters, largest fanout $widest, $scan_enables SCE pins, $tied_gates port gates tied closed"

global_connect
write_db $db_dir/4_scan_stitch.odb
