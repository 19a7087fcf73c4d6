set input_db $::env(ECO_START_DB)
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
set ::clock_tree_built 1
source $flow_scripts/timing.tcl
source $flow_scripts/corners.tcl
source $flow_scripts/reports.tcl
set eco_dir $flow_dir/eco
file mkdir $eco_dir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]

# The cones of the patched netlist: eco_registers, eco_gates and eco_targets (scripts/eco_cones.py).
source $::env(ECO_CONES)

# PARASITICS
# Release 2.2's routed layout is timed on extracted wires, corner by corner, as sign-off times it.
extract_corners $eco_dir/start
report_timing_summary $eco_dir/timing_start.txt "extracted wires, release 2.2's routed layout"

# Every cell's master and place, and every net's pins with their places, so that the edits can be found.
proc layout_state {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getName /] [dict get $cells [[$iterm getInst] getName]]
        }
        dict set nets [$net getName] [lsort -stride 2 $pins]
    }
    list $cells $nets
}

# The database keeps the brackets of flattened names escaped, as the netlist and the parasitics name them.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# The scan pins and ports that a chain net reaches, straight or through the buffers, delay cells and
# inverter pairs that repair put on it: {links ports}.
proc chain_links {chain_net} {
    set links {}
    set ports {}
    set nets [list $chain_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend ports {*}[$net getBTerms]
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set cell [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *__dlxtn* $cell])} {
                lappend links $iterm
            } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv|bufinv)_\d+$|__dlygate|__dlymetal} $cell]} {
                foreach output {X Y} {
                    set term [[$iterm getInst] findITerm $output]
                    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                        lappend nets [$term getNet]
                    }
                }
            }
        }
    }
    list $links $ports
}

remove_fillers
lassign [layout_state] cells_before nets_before
set start_cells [dict keys $cells_before]
global_route -start_incremental

# NEW REGISTERS
# Each new register is the kit's scan twin of its synthesized cell, beside the register of the same field
# and bit: alpha for MIN_RANGE in the register file, cfar_alpha for the sequencer's copy. It takes that
# register's clock leaf and scan enable, and follows it on its scan chain.
set added {}
set register_nets {}
foreach entry $eco_registers {
    lassign $entry name master q_name
    set neighbour [find_inst [string map {min_range alpha} $name]]
    set scan_master [$db findMaster [string map {__dfxtp __sdfxtp} $master]]
    if {$scan_master eq "NULL" || [$block findInst $name] ne "NULL" || [$block findNet $q_name] ne "NULL"} {
        error "eco: register $name can't be added as [string map {__dfxtp __sdfxtp} $master]"
    }
    set register [odb::dbInst_create $block $scan_master [escaped $name]]
    set q_net [odb::dbNet_create $block [escaped $q_name]]
    [$register findITerm Q] connect $q_net
    [$register findITerm CLK] connect [pin_net $neighbour CLK]
    [$register findITerm SCE] connect [pin_net $neighbour SCE]

    # The next link of the chain reads the neighbour's output, straight or behind repair cells, on its SCD
    # pin, a lockup latch's D pin or the scan_out port. The new register takes over the net that reached
    # that link, so the repair cells stay ahead of it, and drives the link.
    lassign [chain_links [pin_net $neighbour Q]] links ports
    if {[llength $links] + [llength $ports] != 1} {
        error "eco: [$neighbour getName] ends [llength $links] chain links and [llength $ports] ports"
    }
    foreach iterm $links {
        set chain_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $q_net
    }
    foreach port $ports {
        set chain_net [$port getNet]
        $port disconnect
        $port connect $q_net
    }
    [$register findITerm SCD] connect $chain_net

    $register setLocation {*}[$neighbour getLocation]
    $register setPlacementStatus PLACED
    lappend added $register
    dict set register_nets $name $q_net
}

# CONES
# A start is a register, its output net being the one that the layout gives it, an input port, read behind
# its input buffer where it has one, or a net of the layout that carries the same logic as the patched
# netlist's. Gates are made in the order of the cone file, fan-in first, and
# each stands at the centre of the cells that drive it. Drive strengths start at the smallest, and repair
# sizes them.
proc start_net {kind name} {
    set block [ord::get_db_block]
    switch $kind {
        register {
            return [pin_net [find_inst $name] Q]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: no net $name"
            }
            return $net
        }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "eco: no port $name"
            }
            set net [$port getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[regexp {__buf_\d+$} [[$buffer getMaster] getName]]} {
                    return [pin_net $buffer X]
                }
            }
            return $net
        }
        default {
            error "eco: a cone starts at $kind $name, which the change has no means to make"
        }
    }
}

proc smallest_master {name} {
    set master [[ord::get_db] findMaster [regsub {_\d+$} $name _1]]
    if {$master eq "NULL"} {
        set master [[ord::get_db] findMaster $name]
    }
    return $master
}

set cone_nets {}
proc cone_net {kind name} {
    global cone_nets
    if {$kind ne "cone"} {
        return [start_net $kind $name]
    }
    if {![dict exists $cone_nets $name]} {
        set net_name [escaped $name]
        if {[string match _*_ $name]} {
            set net_name eco_near_range$name
        }
        if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
            error "eco: net $net_name is in the layout already"
        }
        dict set cone_nets $name [odb::dbNet_create [ord::get_db_block] $net_name]
    }
    dict get $cone_nets $name
}

proc place_beside {inst nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst && [$other isPlaced]} {
                lassign [$other getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        error "eco: no placed cell beside [$inst getName]"
    }
    $inst setLocation [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
        [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}

# A gate that reads an input port stands beside that port's buffer instead. The bus toggles the port on
# every transfer, while the register file's data mux changes its output only on a write, so the long wire
# is put on the quiet side.
set gate_count 0
foreach entry $eco_gates {
    lassign $entry name master pins
    set gate [odb::dbInst_create $block [smallest_master $master] eco_near_range[incr gate_count]]
    set inputs {}
    set port_inputs {}
    foreach pin $pins {
        lassign $pin pin_name kind reference
        set net [cone_net $kind $reference]
        [$gate findITerm $pin_name] connect $net
        if {[[$gate findITerm $pin_name] isInputSignal]} {
            lappend inputs $net
            if {$kind eq "port"} {
                lappend port_inputs $net
            }
        }
    }
    set driver [expr {[llength $port_inputs] ? [[lindex $port_inputs 0] getFirstOutput] : "NULL"}]
    if {$driver ne "NULL"} {
        $gate setLocation {*}[[$driver getInst] getLocation]
        $gate setPlacementStatus PLACED
    } else {
        place_beside $gate $inputs
    }
    lappend added $gate
}

# The new registers' data pins take their cones.
foreach target $eco_targets {
    lassign $target kind name cone_kind cone_name
    if {$kind eq "register"} {
        [[find_inst $name] findITerm D] connect [cone_net $cone_kind $cone_name]
    }
}

# TEST FLAG
# lane_test takes its old data AND range_open. MIN_RANGE is never negative, so a position at or past
# test_from + MIN_RANGE is past test_from too, and the old cone stays whole.
set lane_test [find_inst {u_cfar.lane_test$_DFF_P_}]
set old_data [pin_net $lane_test D]
set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_1] eco_near_range_lane_test]
set data_net [odb::dbNet_create $block eco_near_range_lane_test_d]
[$gate findITerm A] connect $old_data
[$gate findITerm B] connect [cone_net cone u_cfar.range_open]
[$gate findITerm X] connect $data_net
[$lane_test findITerm D] disconnect
[$lane_test findITerm D] connect $data_net
place_beside $gate [list $old_data $data_net]
lappend added $gate

# READ DATA
# Bits 22:16 of the read data leave through a port buffer. Each takes the OR of its old net and
# min_range_read while no window access is active. Release 2.2 reads 0 there from CFAR_CFG, so the OR is
# the patched read mux.
set window_active [find_inst {u_seq.u_ahb_slave.window_active$_DFFE_PP_}]
set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_1] eco_near_range_window_idle]
set register_read [odb::dbNet_create $block eco_near_range_register_read]
[$inverter findITerm A] connect [pin_net $window_active Q]
[$inverter findITerm Y] connect $register_read
place_beside $inverter [list [pin_net $window_active Q]]
lappend added $inverter
for {set bit 16} {$bit <= 22} {incr bit} {
    set port_net [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    if {![regexp {__buf_\d+$} [[$buffer getMaster] getName]]} {
        error "eco: ahb_hrdata\[$bit\] has no port buffer"
    }
    set old_read [pin_net $buffer A]
    set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__a21o_1] eco_near_range_read_$bit]
    set read_net [odb::dbNet_create $block eco_near_range_read_${bit}_data]
    [$gate findITerm A1] connect [cone_net cone "u_seq.u_regs.min_range_read\[[expr {$bit - 16}]\]"]
    [$gate findITerm A2] connect $register_read
    [$gate findITerm B1] connect $old_read
    [$gate findITerm X] connect $read_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $read_net
    place_beside $gate [list $old_read $read_net]
    lappend added $gate
}

foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            error "eco: [$iterm getName /] is left open"
        }
    }
}
global_connect
check_supply_pins
puts "eco: [llength $eco_registers] registers and [expr {[llength $added] - [llength $eco_registers]}] gates added"

# PLACEMENT
# Every start cell is locked, so only the new cells find free sites, and the start cells keep their status.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# REPAIR
# As in release 2.2's last stage: slew and load 20% under the limits, then the timing margins, with the
# scan pins free so that shift paths are repaired too. Only the nets whose pins the change touched may be
# buffered, and only new cells sized: every other net and every start cell is held while repair runs, so
# that no start cell moves.
lassign [layout_state] - nets_edited
set held_nets {}
dict for {name pins} $nets_before {
    if {[dict exists $nets_edited $name] && [dict get $nets_edited $name] eq $pins} {
        set net [$block findNet $name]
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
puts "eco: [llength $held_nets] unchanged nets and [llength $held_cells] start cells held during repair"
set setup_margin_eco 0.05
set hold_margin_eco 0.05
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
if {[worst_slack -max] < $setup_margin_eco} {
    repair_timing -setup -setup_margin $setup_margin_eco
}
if {[worst_slack -min] < $hold_margin_eco} {
    repair_timing -hold -hold_margin $hold_margin_eco
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# PLACED CHANGE
# The new cells and their places, and the new paths at ss and their hold at ff, before any wire moves.
set report [open $eco_dir/placed_cells.txt w]
puts $report "# written by flow/eco_near_range.tcl"
puts $report [format "%-48s %-32s %10s %10s" cell master x_um y_um]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $report [format "%-48s %-32s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $report
set new_pins {}
foreach entry $eco_registers {
    lappend new_pins [get_pins [lindex $entry 0]/D]
}
lappend new_pins [get_pins {u_cfar.lane_test$_DFF_P_/D}]
report_checks -path_delay max -scenes ss -to $new_pins -group_path_count 20 -fields {slew capacitance fanout} \
    > $eco_dir/placed_setup_ss.txt
report_checks -path_delay min -scenes ff -to $new_pins -group_path_count 20 -fields {slew capacitance fanout} \
    > $eco_dir/placed_hold_ff.txt
report_checks -path_delay max -scenes ss -to [get_ports {ahb_hrdata[*]}] -group_path_count 7 \
    > $eco_dir/placed_read_ss.txt
report_timing_summary $eco_dir/timing_placed.txt "placed change on release 2.2's extracted wires"
write_db $eco_dir/11_eco_placed.odb
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) eq "placed"} {
    exit
}

# ROUTE
# Each net whose pins changed or moved loses its wires and is routed again; the rest keep theirs.
lassign [layout_state] cells_after nets_after
set rerouted 0
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
set changed [llength [lmap {name cell} $cells_after {
    expr {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell ? [continue] : $name}
}]]
puts "eco: $changed cells new, resized or moved, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Rerouted nets can break the antenna rules again.
set antenna_count [check_antennas]
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $eco_dir/drc.rpt
    set antenna_count [check_antennas -report_file $eco_dir/antenna.rpt]
}

# FILL
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement

set drc_file [open $eco_dir/drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "eco: $drc_count router violations, $antenna_count antenna violations"

# SCAN CHAINS
# Each chain is followed from its scan_in port through SCD pins and lockup latches to its scan_out port.
set report [open $report_dir/scan_chains.txt w]
puts $report "# written by flow/eco_near_range.tcl from the changed layout"
puts $report [format "%-6s %7s %8s  %s" chain length lockups branches]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set lockups 0
    while {1} {
        lassign [chain_links $net] links ports
        if {[llength $links] == 0} {
            break
        }
        if {[llength $links] > 1} {
            error "eco: chain $chain forks after $length flip-flops"
        }
        set next [lindex $links 0]
        if {[[$next getMTerm] getName] eq "SCD"} {
            incr length
        } else {
            incr lockups
        }
        set net [pin_net [$next getInst] Q]
    }
    set ends [lmap port $ports {$port getName}]
    if {$ends ne [list "scan_out\[$chain\]"]} {
        error "eco: chain $chain ends at {$ends} after $length flip-flops"
    }
    puts $report [format "%-6d %7d %8d  %s" $chain $length $lockups "traced"]
    puts "eco: chain $chain, $length flip-flops, $lockups lockup latches"
}
close $report

write_db $eco_dir/11_eco.odb
write_def $eco_dir/11_eco.def
extract_corners $eco_dir/eco
report_timing_summary $eco_dir/timing_after_eco.txt "extracted wires, after the change"
