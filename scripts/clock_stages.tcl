proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "environment variable $name is not set"
    }
    return $::env($name)
}

# INPUTS
# CLOCK_SPEF is one extracted ss_100C_1v60 SPEF of the layout in CHECK_DEF, normally sign-off's own.
set lefs [need_env CHECK_LEFS]
set def [need_env CHECK_DEF]
set spef [need_env CLOCK_SPEF]
set cell_lib [file join [file dirname [need_env CELL_LIB]] sky130_fd_sc_hd__ss_100C_1v60.lib]
set sram_lib [need_env SRAM_LIB]
set mode_sdcs [list func [need_env SDC] shift [need_env SHIFT_SDC]]
set threads 4
if {[info exists ::env(CHECK_THREADS)]} {
    set threads $::env(CHECK_THREADS)
}
foreach path [concat $lefs [list $def $spef $cell_lib $sram_lib] [dict values $mode_sdcs]] {
    if {![file readable $path] || ![file size $path]} {
        fail "missing input $path"
    }
}

# LAYOUT AND TIMING VIEWS
set_thread_count $threads
set ::clock_tree_built 1
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_def $def
    dict for {mode sdc} $mode_sdcs {
        read_sdc -mode $mode $sdc
    }
    define_scene ss -mode func -liberty [list $cell_lib $sram_lib]
    define_scene ss_shift -mode shift -liberty [list $cell_lib $sram_lib]
    read_spef -corner ss $spef
    read_spef -corner ss_shift $spef
} message]} {
    fail "the layout could not be loaded: $message"
}
puts "layout $def"
puts "parasitics $spef"
puts "library [file tail $cell_lib], [file tail $sram_lib]"

# PATHS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc point_text {x y} {
    format "(%.0f, %.0f)" [microns $x] [microns $y]
}

proc use_mode {mode scene} {
    sta::set_cmd_scene [sta::find_scene $scene]
    if {[sta::cmd_mode_name] ne $mode} {
        fail "could not switch the timer to mode $mode"
    }
}

proc clock_edges {clock} {
    with_output_to_variable text [list report_clock_properties $clock]
    if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)\\s+(\\S+)\\s*$" $text -> rise fall]} {
        fail "no waveform for $clock in:\n$text"
    }
    list $rise $fall
}

# The pin transition that clocks a register master: r or f.
proc active_edge {pin master} {
    global active_edges
    if {![info exists active_edges($master)]} {
        with_output_to_variable text [list report_edges -from $pin]
        if {![regexp {(?:Reg Clk to Q|Latch En to Q)\s*\n\s*([v^]) ->} $text -> edge]} {
            fail "no clock-to-output arc on $master in:\n$text"
        }
        set active_edges($master) [expr {$edge eq "^" ? "r" : "f"}]
    }
    return $active_edges($master)
}

# Arrival of one transition at a pin, midway between early and late, less the time of the clock edge
# that launched it. Empty when the clock does not reach the pin.
proc pin_arrival {name scene clock edge_times transition} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $name]
    set early {}
    set late {}
    foreach {clock_edge offset} [list {\^} [lindex $edge_times 0] v [lindex $edge_times 1]] {
        set pattern "\\($clock $clock_edge\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
        if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
            continue
        }
        lassign [expr {$transition eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] low high
        if {[string is double -strict $low] && [string is double -strict $high]} {
            lappend early [expr {$low - $offset}]
            lappend late [expr {$high - $offset}]
        }
    }
    if {![llength $early]} {
        return ""
    }
    expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}
}

# Late transition time of one transition at a pin.
proc pin_slew {name scene transition} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 4 $name]
    if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)} $text -> - rise_late - fall_late]} {
        fail "no slew at $name in:\n$text"
    }
    expr {$transition eq "r" ? $rise_late : $fall_late}
}

proc is_inverting {master} {
    string match *__*inv* $master
}

# The input through which the clock passes a tree cell. The root muxes pass A0 in func and A1 (clk_scan)
# in shift, as scan_mode is set by case analysis.
proc clock_input {inst mode} {
    set master [[$inst getMaster] getName]
    if {[string match *mux2* $master]} {
        return [$inst findITerm [expr {$mode eq "shift" ? "A1" : "A0"}]]
    }
    if {[string match *dlclkp* $master]} {
        return [$inst findITerm CLK]
    }
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
        fail "[$inst getName] ($master) on a clock path is neither a repeater, a clock gate nor a mux"
    }
    lindex $inputs 0
}

# {port stages}: the clock port above a sink pin and the cells between them from the port down, each as
# {inst input output}.
proc clock_path {iterm mode} {
    set stages {}
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] != 1} {
                fail "clock net [$net getName] has neither a driving cell nor one port"
            }
            return [list [lindex $ports 0] $stages]
        }
        set inst [$driver getInst]
        set input [clock_input $inst $mode]
        set stages [linsert $stages 0 [list $inst $input $driver]]
        set net [$input getNet]
        if {[llength $stages] > 64} {
            fail "no clock port above [$iterm getName /] after 64 cells"
        }
    }
}

# Branch and tree of a path: the last clock gate on it, or the root mux for the ungated branch.
proc path_roots {stages} {
    set branch ""
    set tree ""
    foreach stage $stages {
        set inst [lindex $stage 0]
        set master [[$inst getMaster] getName]
        if {[string match *mux2* $master]} {
            set tree [$inst getName]
            set branch [$inst getName]
        } elseif {[string match *dlclkp* $master]} {
            set branch [$inst getName]
        }
    }
    if {$tree eq ""} {
        fail "no root mux on the clock path to [[lindex $stages end 2] getName /]"
    }
    list $branch $tree
}

proc branch_label {name} {
    foreach {pattern label} {*u_eng_clkgate* engine *u_cube_clkgate* cube *u_cfar_clkgate* CFAR
        *u_core_clkmux* ungated *u_fab_clkmux* clk_fab *u_adc_clkmux* clk_adc} {
        if {[string match $pattern $name]} {
            return $label
        }
    }
    return $name
}

proc tree_label {name} {
    foreach {pattern label} {*u_core_clkmux* "clk_core tree" *u_fab_clkmux* "clk_fab tree" *u_adc_clkmux* "clk_adc tree"} {
        if {[string match $pattern $name]} {
            return $label
        }
    }
    return $name
}

# SINKS
# Every register and SRAM clock pin of each clock, with its path, branch and arrival. Clock gates are no
# sinks. SRAMs capture on the rising edge.
set mode_clocks {
    func {clk_core clk_fab clk_adc}
    shift {clk_scan}
}
set scene_of_mode {func ss shift ss_shift}
set sinks {}
foreach {mode clocks} $mode_clocks {
    set scene [dict get $scene_of_mode $mode]
    use_mode $mode $scene
    foreach clock $clocks {
        if {![llength [get_clocks -quiet $clock]]} {
            fail "mode $mode has no clock $clock"
        }
        set_propagated_clock [get_clocks $clock]
        set edge_times [clock_edges $clock]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match *dlclkp* [$master getName]]} {
                continue
            }
            set name [get_full_name $pin]
            set is_macro [$master isBlock]
            set active [expr {$is_macro ? "r" : [active_edge $pin [$master getName]]}]
            set arrival [pin_arrival $name $scene $clock $edge_times $active]
            if {$arrival eq ""} {
                fail "no $clock arrival at $name in scene $scene"
            }
            lassign [clock_path $iterm $mode] port stages
            lassign [path_roots $stages] branch tree
            dict set sinks $mode $clock $name [dict create iterm $iterm macro $is_macro active $active arrival $arrival \
                port $port stages $stages branch $branch tree $tree]
        }
        if {![dict size [dict get $sinks $mode $clock]]} {
            fail "clock $clock reaches no register in mode $mode"
        }
    }
}

# PARASITICS
# Every driver on a reported path must have extracted parasitics, or its wire delays would be estimates.
use_mode func ss
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
        dict set unannotated [string map {\\ {}} $driver] 1
    }
}

# LOCATIONS
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc net_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
puts ""
puts "LOCATIONS (um, Manhattan distances)"
puts [format "die %.0f x %.0f, centre %s" [microns [$die dx]] [microns [$die dy]] [point_text {*}$centre]]
foreach port {clk_core clk_fab clk_adc clk_scan} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    puts [format "port %-9s %s on %s" $port [point_text {*}[box_centre $box]] \
        [[[lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *mux2* $master] || [string match *dlclkp* $master]} {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            puts [format "%-9s %-34s %-26s at %s" [expr {[string match *mux2* $master] ? "root mux" : "gate"}] \
                [$inst getName] [string map {sky130_fd_sc_hd__ {}} $master] [point_text {*}[$inst getLocation]]]
        }
    }
}

# Registers are the func sinks. Cells are every standard cell but taps, fill, decaps and diodes.
set register_points {}
dict for {clock by_pin} [dict get $sinks func] {
    dict for {name info} $by_pin {
        if {![dict get $info macro]} {
            lappend register_points [iterm_point [dict get $info iterm]]
        }
    }
}
set cell_points {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_boxes [$inst getBBox]
        continue
    }
    if {[regexp {fill|decap|tapvpwr|diode} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend cell_points [box_centre $box]
}
foreach {label points} [list "registers" $register_points "standard cells" $cell_points] {
    set middle [centroid $points]
    set north [expr {[lindex $middle 1] - [lindex $centre 1]}]
    puts [format "centroid of %d %s %s, %.0f um %s of die centre" [llength $points] $label [point_text {*}$middle] \
        [microns [expr {abs($north)}]] [expr {$north >= 0 ? "north" : "south"}]]
}
proc percentile_span {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    list [lindex $sorted [expr {int(0.05 * $count)}]] [lindex $sorted [expr {int(0.95 * $count)}]]
}

lassign [percentile_span [lmap point $register_points {lindex $point 0}]] west east
lassign [percentile_span [lmap point $register_points {lindex $point 1}]] south north
puts [format "registers span x %.0f to %.0f um and y %.0f to %.0f um (5th to 95th percentile)" [microns $west] \
    [microns $east] [microns $south] [microns $north]]
set band_west [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[$box xMax] < [lindex $centre 0] ? [$box xMax] : [continue]}}]]
set band_east [tcl::mathfunc::min {*}[lmap box $macro_boxes {expr {[$box xMin] > [lindex $centre 0] ? [$box xMin] : [continue]}}]]
puts [format "central band between the bank columns: x %.0f to %.0f um" [microns $band_west] [microns $band_east]]

# WIRES
# Routed length of a net per layer, from the DEF wires. A wire segment is its rectangle's long side less
# its width, which the path extension adds.
proc routed_length {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set rect [$shape cget -shape]
            if {[$rect isVia]} {
                continue
            }
            set width [$rect getDX]
            set height [$rect getDY]
            set length [expr {max($width, $height) - min($width, $height)}]
            dict incr lengths [[$shape cget -layer] getName] $length
        }
    }
    return $lengths
}

proc net_summary {net} {
    set lengths [routed_length $net]
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set points [lmap iterm [$net getITerms] {iterm_point $iterm}]
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [box_centre $box]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys]}]
    set layers [join [lmap {layer length} $lengths {expr {$length >= 0.5 * $::dbu ? \
        [format "%s %.0f" [string map {met m} $layer] [microns $length]] : [continue]}}] ", "]
    set fanout [llength [net_loads $net]]
    dict create routed $total box $box layers $layers fanout $fanout
}

# Load capacitance of a net in fF, the larger of the timer's two figures.
proc net_load {net} {
    with_output_to_variable text [list report_net -digits 5 [$net getName]]
    if {![regexp {Total capacitance: (\S+?)(?:-(\S+))?\n} $text -> low high]} {
        fail "no capacitance for net [$net getName] in:\n$text"
    }
    expr {1000.0 * ($high eq "" ? $low : $high)}
}

# STAGE TABLES
# Each row is one cell of the path: the cell delay from its clock input to its output, then the wire from
# its output to the next pin on the path. Arrivals are midway between early and late, so the rows add up
# to the sink arrival as the own clock check measures it.
# Cells that the tree builder added are numbered by level below their branch root.
proc stage_role {inst master level_name} {
    upvar $level_name level
    set name [$inst getName]
    if {[string match *dlclkp* $master] && [string match u_cube.* $name]} {
        return "SRAM port gate"
    }
    foreach {pattern role} {*mux2* "root scan mux" *dlclkp* "root clock gate"} {
        if {[string match $pattern $master]} {
            return $role
        }
    }
    foreach {pattern role} {clk_core_trunk* "trunk" clock_delay* "balance delay" clk_core_ungated* "ungated root"
        clk_cube_registers* "cube register root" clk_cube_sram_spine* "SRAM spine"
        clk_cube_sram* "SRAM root" input* "port buffer"} {
        if {[string match $pattern $name]} {
            return $role
        }
    }
    return "tree level [incr level]"
}

proc stage_table {title mode clock name info} {
    global unannotated
    set scene [dict get $::scene_of_mode $mode]
    use_mode $mode $scene
    set edge_times [clock_edges $clock]
    set stages [dict get $info stages]
    set port [dict get $info port]

    # Transition at each cell input, counted back from the sink's active edge through inverting cells.
    set transition [dict get $info active]
    set transitions {}
    foreach stage [lreverse $stages] {
        if {[is_inverting [[[lindex $stage 0] getMaster] getName]]} {
            set transition [expr {$transition eq "r" ? "f" : "r"}]
        }
        set transitions [linsert $transitions 0 $transition]
    }

    puts ""
    puts [format "%s: %.3f ns at %s (%s branch, active edge %s)" $title [dict get $info arrival] $name \
        [branch_label [dict get $info branch]] [expr {[dict get $info active] eq "r" ? "rising" : "falling"}]]
    puts [format "%-19s %-30s %-13s %-12s %6s %6s %4s %6s %6s %6s %6s %6s %7s  %s" stage cell type at \
        "slew" cell fo load routed box "to next" wire arrival layers]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set first_input [lindex $stages 0 1]
    set first_arrival [pin_arrival [$first_input getName /] $scene $clock $edge_times [lindex $transitions 0]]
    set net [$port getNet]
    if {[dict exists $unannotated [$port getName]]} {
        fail "port net [$net getName] has no extracted parasitics"
    }
    set summary [net_summary $net]
    set reach [distance [box_centre $port_box] [iterm_point $first_input]]
    puts [format "%-19s %-30s %-13s %-12s %6s %6s %4d %6.1f %6.0f %6.0f %6.0f %6.3f %7.3f  %s" "pad wire" [$port getName] port \
        [point_text {*}[box_centre $port_box]] - - [dict get $summary fanout] [net_load $net] \
        [microns [dict get $summary routed]] [microns [dict get $summary box]] [microns $reach] $first_arrival $first_arrival \
        [dict get $summary layers]]

    set totals {cell 0.0 wire 0.0}
    set level 0
    set previous_arrival $first_arrival
    set sink [dict get $info iterm]
    set index -1
    foreach stage $stages transition $transitions {
        lassign $stage inst input output
        incr index
        set master [[$inst getMaster] getName]
        set role [stage_role $inst $master level]
        set output_transition [expr {[is_inverting $master] ? ($transition eq "r" ? "f" : "r") : $transition}]
        set output_arrival [pin_arrival [$output getName /] $scene $clock $edge_times $output_transition]
        if {$index + 1 < [llength $stages]} {
            set next [lindex $stages $index+1 1]
        } else {
            set next $sink
        }
        set next_arrival [pin_arrival [$next getName /] $scene $clock $edge_times $output_transition]
        if {$output_arrival eq "" || $next_arrival eq ""} {
            fail "no $clock arrival along [$inst getName] in scene $scene"
        }
        if {[dict exists $unannotated [string map {\\ {}} [$output getName /]]]} {
            fail "net [[$output getNet] getName] on the $clock path has no extracted parasitics"
        }
        set net [$output getNet]
        set summary [net_summary $net]
        set cell_delay [expr {$output_arrival - $previous_arrival}]
        set wire_delay [expr {$next_arrival - $output_arrival}]
        dict set totals cell [expr {[dict get $totals cell] + $cell_delay}]
        dict set totals wire [expr {[dict get $totals wire] + $wire_delay}]
        puts [format "%-19s %-30s %-13s %-12s %6.3f %6.3f %4d %6.1f %6.0f %6.0f %6.0f %6.3f %7.3f  %s" $role \
            [string range [$inst getName] 0 29] [string map {sky130_fd_sc_hd__ {}} $master] \
            [point_text {*}[$inst getLocation]] [pin_slew [$input getName /] $scene $transition] $cell_delay \
            [dict get $summary fanout] [net_load $net] [microns [dict get $summary routed]] [microns [dict get $summary box]] \
            [microns [distance [iterm_point $output] [iterm_point $next]]] $wire_delay $next_arrival [dict get $summary layers]]
        set previous_arrival $next_arrival
    }
    set sink_slew [pin_slew $name $scene [dict get $info active]]
    set total [expr {$first_arrival + [dict get $totals cell] + [dict get $totals wire]}]
    puts [format "sink slew %.3f ns; %d cells %.3f ns, wires %.3f ns, pad wire %.3f ns, total %.3f ns" $sink_slew \
        [llength $stages] [dict get $totals cell] [dict get $totals wire] $first_arrival $total]
    if {abs($total - [dict get $info arrival]) > 0.002} {
        fail "stages of $name add up to $total ns, not [dict get $info arrival] ns"
    }
}

proc latest_of {by_pin} {
    set latest ""
    dict for {name info} $by_pin {
        if {$latest eq "" || [dict get $info arrival] > [dict get $by_pin $latest arrival]} {
            set latest $name
        }
    }
    return $latest
}

# Latest sink of every tree, then of every other branch of clk_core.
foreach {mode clocks} $mode_clocks {
    foreach clock $clocks {
        set by_pin [dict get $sinks $mode $clock]
        set latest [latest_of $by_pin]
        stage_table "$clock $mode ss, latest sink" $mode $clock $latest [dict get $by_pin $latest]
    }
}
set branches {}
dict for {name info} [dict get $sinks func clk_core] {
    set key [branch_label [dict get $info branch]]
    if {$key eq "cube"} {
        append key [expr {[dict get $info macro] ? " SRAM" : " registers"}]
    }
    dict set branches $key $name $info
}
set core_latest [latest_of [dict get $sinks func clk_core]]
foreach key [lsort [dict keys $branches]] {
    set latest [latest_of [dict get $branches $key]]
    if {$latest ne $core_latest} {
        stage_table "clk_core func ss, latest sink of the $key branch" func clk_core $latest [dict get $branches $key $latest]
    }
}

# INSERTION
# The mean is over registers, as the port budgets and the own clock check take it, the latest over all sinks.
puts ""
puts "INSERTION at ss in ns, midway between early and late"
puts [format "%-5s %-9s %-20s %6s %5s %7s %7s %7s %7s %6s  %s" mode clock group regs srams earliest mean latest skew cells \
    "latest sink"]
foreach {mode clocks} $mode_clocks {
    foreach clock $clocks {
        set groups {}
        dict for {name info} [dict get $sinks $mode $clock] {
            set keys [list all]
            if {$clock eq "clk_scan"} {
                lappend keys [tree_label [dict get $info tree]]
            }
            if {[string match *u_core_clkmux* [dict get $info tree]]} {
                set key [branch_label [dict get $info branch]]
                if {$key eq "cube"} {
                    lappend keys "cube" [expr {[dict get $info macro] ? "cube SRAM" : "cube registers"}]
                } else {
                    lappend keys $key
                }
            }
            foreach key [lsort -unique $keys] {
                dict lappend groups $key [list $name [dict get $info macro] [dict get $info arrival] \
                    [llength [dict get $info stages]]]
            }
        }
        foreach key [lsort [dict keys $groups]] {
            set entries [dict get $groups $key]
            set registers [lmap entry $entries {expr {[lindex $entry 1] ? [continue] : [lindex $entry 2]}}]
            set arrivals [lmap entry $entries {lindex $entry 2}]
            set latest [lindex [lsort -real -index 2 $entries] end]
            set mean -
            if {[llength $registers]} {
                set mean [format %.3f [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
            }
            set depths [lsort -integer [lmap entry $entries {lindex $entry 3}]]
            puts [format "%-5s %-9s %-20s %6d %5d %7.3f %7s %7.3f %7.3f %6s  %s" $mode $clock $key [llength $registers] \
                [expr {[llength $entries] - [llength $registers]}] [tcl::mathfunc::min {*}$arrivals] \
                $mean [lindex $latest 2] [expr {[lindex $latest 2] - [tcl::mathfunc::min {*}$arrivals]}] \
                "[lindex $depths 0]-[lindex $depths end]" [lindex $latest 0]]
        }
    }
}

# SINK GROUPS
# The sinks of each clk_core branch by unit instance, two levels deep, with lockup latches apart.
puts ""
puts "SINK GROUPS of clk_core in func by unit (um, 5th to 95th percentile)"
puts [format "%-8s %-26s %5s %-12s %-11s %-11s %7s %7s" branch unit sinks centroid "x span" "y span" mean latest]
set units {}
dict for {name info} [dict get $sinks func clk_core] {
    set parts [split $name .]
    set unit [lindex $parts 0]
    if {[llength $parts] > 2} {
        set unit [join [lrange $parts 0 1] .]
    } elseif {[string match scan_lockup* $unit]} {
        set unit "lockup latches"
    }
    dict lappend units [list [branch_label [dict get $info branch]] $unit] [list [iterm_point [dict get $info iterm]] \
        [dict get $info arrival]]
}
foreach key [lsort [dict keys $units]] {
    set entries [dict get $units $key]
    set points [lmap entry $entries {lindex $entry 0}]
    set arrivals [lmap entry $entries {lindex $entry 1}]
    lassign [percentile_span [lmap point $points {lindex $point 0}]] west east
    lassign [percentile_span [lmap point $points {lindex $point 1}]] south north
    puts [format "%-8s %-26s %5d %-12s %4.0f-%-6.0f %4.0f-%-6.0f %7.3f %7.3f" {*}$key [llength $entries] \
        [point_text {*}[centroid $points]] [microns $west] [microns $east] [microns $south] [microns $north] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

# CLOCK WIRES
# Every net and cell on the paths of a tree, with the routed length of its nets per layer. Leaf nets are
# those that reach a sink.
puts ""
puts "CLOCK WIRES AND CELLS per tree (um)"
proc layer_text {nets} {
    set lengths {}
    foreach net $nets {
        dict for {layer length} [routed_length $net] {
            dict incr lengths $layer $length
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    if {!$total} {
        return "[llength $nets] nets, no routed wire"
    }
    format "%4d nets, %6.0f um: %s" [llength $nets] [microns $total] [join [lmap layer [lsort [dict keys $lengths]] \
        {format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]}] ", "]
}

foreach {mode clocks} $mode_clocks {
    foreach clock $clocks {
        set nets {}
        set leaf_nets {}
        set cells {}
        dict for {name info} [dict get $sinks $mode $clock] {
            dict set nets [[dict get $info port] getNet] 1
            foreach stage [dict get $info stages] {
                dict set nets [[lindex $stage 2] getNet] 1
                dict set cells [lindex $stage 0] 1
            }
            dict set leaf_nets [[dict get $info iterm] getNet] 1
        }
        set upper_nets [lmap net [dict keys $nets] {expr {[dict exists $leaf_nets $net] ? [continue] : $net}}]
        set masters {}
        foreach cell [dict keys $cells] {
            dict incr masters [string map {sky130_fd_sc_hd__ {}} [[$cell getMaster] getName]]
        }
        puts [format "%-5s %-9s all   %s" $mode $clock [layer_text [dict keys $nets]]]
        puts [format "%-15s leaf  %s" "" [layer_text [dict keys $leaf_nets]]]
        puts [format "%-15s upper %s" "" [layer_text $upper_nets]]
        puts [format "%-15s cells %4d: %s" "" [dict size $cells] [join [lmap {master count} $masters {list $master $count}] ", "]]
    }
}

# BRANCH DRIVERS
# Each branch of clk_core against its loads: the gate, or for the ungated branch its root below the
# trunk, beside the centroid of its sinks and of the cells that it drives directly.
puts ""
puts "BRANCH DRIVERS of clk_core in func (um, Manhattan distances)"
puts [format "%-15s %-34s %-12s %-12s %7s %-12s %7s %7s  %s" branch driver at "sinks at" "to sinks" "loads at" \
    "to loads" "trunk" "sink spread x by y"]
set core_mux [[lindex [net_loads [[$block findBTerm clk_core] getNet]] 0] getInst]
foreach key [lsort [dict keys $branches]] {
    set by_pin [dict get $branches $key]
    set stages [dict get $by_pin [lindex [dict keys $by_pin] 0] stages]
    set driver ""
    foreach stage $stages {
        set inst [lindex $stage 0]
        if {[string match *dlclkp* [[$inst getMaster] getName]] || [string match clk_core_ungated* [$inst getName]]} {
            set driver $inst
        }
    }
    if {$driver eq ""} {
        fail "no driver found for the $key branch"
    }
    set points [dict values [dict map {name info} $by_pin {iterm_point [dict get $info iterm]}]]
    set sinks_at [centroid $points]
    set output [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set loads_at [centroid [lmap iterm [net_loads $output] {iterm_point $iterm}]]
    set driver_at [iterm_point [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    puts [format "%-15s %-34s %-12s %-12s %7.0f %-12s %7.0f %7.0f  %.0f x %.0f" $key [$driver getName] \
        [point_text {*}$driver_at] [point_text {*}$sinks_at] [microns [distance $driver_at $sinks_at]] \
        [point_text {*}$loads_at] [microns [distance $driver_at $loads_at]] \
        [microns [distance [$core_mux getLocation] $driver_at]] \
        [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
        [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}
