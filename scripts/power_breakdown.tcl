set least_annotated 0.95
set sum_tolerance 0.01
set units {u_ingress u_seq u_cfar u_engine u_xbar u_cube u_clkrst}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc tally {dictionary key args} {
    upvar $dictionary counts
    if {[dict exists $counts $key]} {
        set args [lmap sum [dict get $counts $key] value $args {expr {$sum + $value}}]
    }
    dict set counts $key $args
}

proc register_bus {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} bus
    regsub -all {\\?\[[0-9]+\\?\]} $bus {} bus
    return $bus
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "environment variable $name is not set"
    }
    return $::env($name)
}

proc unit_of {name} {
    if {[regexp {^(u_[a-z]+)\.} $name -> unit] && $unit in $::units} {
        return $unit
    }
    return "scan and other"
}

# INPUTS
set lefs [need_env POWER_LEFS]
set cell_lib [need_env POWER_CELL_LIB]
set sram_lib [need_env POWER_SRAM_LIB]
set sdc [need_env POWER_SDC]
set def [need_env POWER_DEF]
set spef [need_env POWER_SPEF]
set scope [need_env POWER_SCOPE]
set report_dir [need_env POWER_REPORT_DIR]
set activity [dict create idle [need_env POWER_IDLE_SAIF] load [need_env POWER_LOAD_SAIF]]
foreach path [concat $lefs [list $cell_lib $sram_lib $sdc $def $spef] [dict values $activity]] {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}
if {![file isdirectory $report_dir]} {
    fail "missing report folder $report_dir"
}
set threads 4
if {[info exists ::env(POWER_THREADS)]} {
    set threads $::env(POWER_THREADS)
}

# Releases 2.0 and 3.0 drive the SRAM write pins from the crossbar's select alone, so they have no held
# write registers and are run with POWER_HELD_WRITE=no.
set held_write yes
if {[info exists ::env(POWER_HELD_WRITE)] && $::env(POWER_HELD_WRITE) ne ""} {
    set held_write $::env(POWER_HELD_WRITE)
}
if {$held_write ni {yes no}} {
    fail "POWER_HELD_WRITE is $held_write, expected yes or no"
}

# POWER_GATE_CANDIDATES holds sets of registers to stop, each as "name=register register ...", with the
# sets separated by semicolons and the registers named as in registers_idle.rpt or by glob patterns.
set candidate_sets [dict create]
if {[info exists ::env(POWER_GATE_CANDIDATES)]} {
    foreach entry [split $::env(POWER_GATE_CANDIDATES) ";"] {
        if {[string trim $entry] eq ""} {
            continue
        }
        if {![regexp {^\s*([^=]+?)\s*=\s*(.+?)\s*$} $entry -> name members]} {
            fail "gate candidate set not understood: $entry"
        }
        dict set candidate_sets $name $members
    }
}

# The activity is simulated by the idle ratio check, never here, so activity older than the layout is refused.
set layout_date [expr {max([file mtime $def], [file mtime $spef])}]
set window_seconds {}
dict for {window saif} $activity {
    if {[file mtime $saif] < $layout_date} {
        fail "$saif is older than the layout in $def"
    }
    set channel [open $saif r]
    set header [read $channel 4096]
    close $channel
    set scale {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
    if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $header -> step unit]
            || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
        fail "$saif has no TIMESCALE and DURATION in its header"
    }
    dict set window_seconds $window [expr {$duration * $step * [dict get $scale $unit]}]
}

# LAYOUT AT TT
set_thread_count $threads
set ::clock_tree_built 1
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_def $def
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
} message]} {
    fail "the layout could not be loaded: $message"
}
package require json
set scene [sta::cmd_scene]

# CELL CLASSES
# Fill, tap, decap and diode cells are summed as one group, so that the groups cover every instance.
set physical {}
foreach pattern {*__fill_* *__tapvpwrvgnd_* *__decap_* *__diode_*} {
    set physical [concat $physical [get_cells -quiet -filter "ref_name =~ $pattern" *]]
}
set is_physical [dict create]
foreach cell $physical {
    dict set is_physical $cell 1
}
set memories [get_cells -filter "is_memory == 1" *]
set registers {}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory] && ![string match *__sdlclkp_* [get_property $cell ref_name]]} {
        lappend registers $cell
    }
}
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" u_clkrst.*]
if {[llength $gates] == 0} {
    fail "no sky130_fd_sc_hd__sdlclkp clock gate in u_clkrst"
}
set port_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" u_cube.*]
set gates [concat $gates $port_gates]
set is_group_gate [dict create]
foreach cell [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
    if {$cell ni $gates} {
        dict set is_group_gate $cell 1
        lappend gates $cell
    }
}
set is_register [dict create]
foreach cell [concat $registers $memories] {
    dict set is_register $cell 1
}
set is_gate [dict create]
foreach cell $gates {
    dict set is_gate $cell 1
}
puts "[llength $registers] registers and latches, [llength $memories] SRAMs,\
    [expr {[llength $gates] - [llength $port_gates] - [dict size $is_group_gate]}] root clock gates,\
    [llength $port_gates] SRAM port gates, [dict size $is_group_gate] register group gates"

# CLOCK TREES
# Each tree is followed from its port through buffers and inverters. The root mux takes the port's tree
# name and each root gate starts a branch of its own. A buffer that drives a gate is the clk_core trunk,
# which runs whenever clk_core runs. The scan clock's own buffer stops at the muxes.
set gate_branch {u_eng_clkgate {engine branch} u_cube_clkgate {cube branch} u_cfar_clkgate {CFAR branch}}
set clock_group [dict create]
set register_branch [dict create]
set clock_pin [dict create]
set clock_driver [dict create]
set roots {clk_core {clk_core ungated} clk_fab clk_fab clk_adc clk_adc clk_scan {clk_scan input}}
foreach {port branch} $roots {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
        fail "no net on clock port $port"
    }
    set queue [list [list $net $branch {}]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net branch driver
        set queue [lrange $queue 1 end]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        foreach load $loads {
            set gate [get_cells -of_objects $load]
            if {$driver ne "" && [dict exists $is_gate $gate] && [string match u_clkrst.* [get_full_name $gate]]
                    && [get_property [get_property $driver liberty_cell] is_buffer]} {
                dict set clock_group $driver "clk_core trunk"
            }
        }
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            set library_cell [get_property $cell liberty_cell]
            if {[dict exists $clock_group $cell] || [dict exists $is_physical $cell]} {
                continue
            }
            if {[dict exists $is_register $cell]} {
                if {![get_property $load is_clock]} {
                    fail "clock tree $branch reaches [get_full_name $load], which is no clock pin"
                }
                dict set register_branch $cell $branch
                dict set clock_driver $cell $driver
                dict set clock_pin $cell $load
                continue
            }
            if {[dict exists $is_gate $cell] && [string match u_cube.* $name]} {
                set next_branch "SRAM port gates"
                set group "SRAM port gates"
            } elseif {[dict exists $is_group_gate $cell]} {
                set next_branch "register group gates"
                set group "register group gates"
            } elseif {[dict exists $is_gate $cell]} {
                set next_branch $name
                foreach {key label} $gate_branch {
                    if {[string match *.$key.* $name]} {
                        set next_branch $label
                    }
                }
                set group "root muxes and gates"
                puts "clock gate $name starts the $next_branch"
            } elseif {[string match *__mux2_* [get_property $cell ref_name]] && [string match u_clkrst.* $name]} {
                if {[get_full_name $load] eq "$name/S"} {
                    continue
                }
                set next_branch $branch
                set group "root muxes and gates"
                puts "root mux $name starts the $branch tree"
            } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                set next_branch $branch
                set group $branch
            } else {
                fail "clock tree $branch reaches [get_full_name $load] of a [get_property $cell ref_name]"
            }
            dict set clock_group $cell $group
            dict set clock_driver $cell $driver
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net ne ""} {
                lappend queue [list $output_net $next_branch $cell]
            }
        }
    }
}
set untraced 0
foreach cell $registers {
    if {![dict exists $register_branch $cell]} {
        dict set register_branch $cell untraced
        incr untraced
    }
}
if {$untraced > 0} {
    puts "$untraced registers have no clock from the traced trees and are listed as untraced"
}

# Buffers of the ungated trees are split by the units of the registers below them, which shows what a
# new gate at a unit's subtree would stop.
set split_trees {{clk_core ungated} clk_fab clk_adc}
set tree_units [dict create]
foreach cell $registers {
    set unit [unit_of [get_full_name $cell]]
    set driver [expr {[dict exists $clock_driver $cell] ? [dict get $clock_driver $cell] : ""}]
    while {$driver ne "" && [dict get $clock_group $driver] in $split_trees} {
        dict set tree_units $driver $unit 1
        set driver [dict get $clock_driver $driver]
    }
}

# LOGIC BY UNIT
# A logic cell counts to the unit of the nearest register, SRAM, clock root or output port that it
# drives, found by a walk back from their input pins. Scan inputs count as scan logic, so that the scan
# enable tree and the chain links are not spread over the units.
set sinks {}
foreach cell $registers {
    set unit [unit_of [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {/SC[DE]$} [get_full_name $pin]]} {
            lappend sinks [get_nets -of_objects $pin] "scan and other"
        } else {
            lappend sinks [get_nets -of_objects $pin] $unit
        }
    }
}
dict for {cell group} $clock_group {
    if {$group eq "root muxes and gates"} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            lappend sinks [get_nets -of_objects $pin] u_clkrst
        }
    } elseif {[dict exists $is_group_gate $cell]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            lappend sinks [get_nets -of_objects $pin] [unit_of [get_full_name $cell]]
        }
    }
}
foreach cell $memories {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        lappend sinks [get_nets -of_objects $pin] u_cube
    }
}
set port_units {det_* u_cfar ahb_* u_seq irq u_seq scan_out* {scan and other}}
foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set unit "scan and other"
    foreach {pattern label} $port_units {
        if {[string match $pattern $name]} {
            set unit $label
        }
    }
    lappend sinks [get_nets $name] $unit
}
set logic_unit [dict create]
set seen_net [dict create]
for {set index 0} {$index < [llength $sinks]} {incr index 2} {
    set net [lindex $sinks $index]
    set unit [lindex $sinks [expr {$index + 1}]]
    if {$net eq "" || [dict exists $seen_net $net]} {
        continue
    }
    dict set seen_net $net 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[dict exists $logic_unit $cell] || [dict exists $clock_group $cell] || [dict exists $is_register $cell]} {
            continue
        }
        dict set logic_unit $cell $unit
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            lappend sinks [get_nets -of_objects $pin] $unit
        }
    }
}

# GATE CANDIDATES
# A candidate set stops its registers and every clock buffer whose registers all belong to the set.
set candidate_cells [dict create]
dict for {name members} $candidate_sets {
    set chosen [dict create]
    set matched [dict create]
    foreach cell $registers {
        set bus [register_bus [get_full_name $cell]]
        foreach member $members {
            if {[string match $member $bus]} {
                dict set chosen $cell 1
                dict set matched $member 1
            }
        }
    }
    foreach member $members {
        if {![dict exists $matched $member]} {
            fail "gate candidate $member of set $name matches no register"
        }
    }
    set below [dict create]
    foreach cell $registers {
        set inside [dict exists $chosen $cell]
        set driver [expr {[dict exists $clock_driver $cell] ? [dict get $clock_driver $cell] : ""}]
        while {$driver ne "" && [dict get $clock_group $driver] ne "root muxes and gates"} {
            dict set below $driver $inside 1
            set driver [dict get $clock_driver $driver]
        }
    }
    set buffers {}
    dict for {cell flags} $below {
        if {[dict keys $flags] eq "1"} {
            lappend buffers $cell
        }
    }
    dict set candidate_cells $name [list [dict keys $chosen] $buffers]
}

# GROUPS
set group_of [dict create]
set is_physical [dict create]
foreach cell $physical {
    dict set is_physical $cell 1
}
foreach cell [get_cells *] {
    if {[dict exists $is_physical $cell]} {
        continue
    } elseif {[dict exists $clock_group $cell]} {
        set branch [dict get $clock_group $cell]
        if {$branch in $split_trees} {
            set below [expr {[dict exists $tree_units $cell] ? [dict keys [dict get $tree_units $cell]] : {}}]
            if {[llength $below] == 1} {
                dict set group_of $cell [list clock $branch [lindex $below 0]]
            } else {
                dict set group_of $cell [list clock $branch shared]
            }
        } else {
            dict set group_of $cell [list clock $branch]
        }
    } elseif {[get_property $cell is_memory]} {
        dict set group_of $cell [list sram u_cube]
    } elseif {[dict exists $is_register $cell]} {
        dict set group_of $cell [list registers [unit_of [get_full_name $cell]] [dict get $register_branch $cell]]
    } elseif {[dict exists $logic_unit $cell]} {
        dict set group_of $cell [list logic [dict get $logic_unit $cell]]
    } else {
        dict set group_of $cell [list logic "scan and other"]
    }
}
set group_cells [dict create]
dict for {cell group} $group_of {
    dict incr group_cells $group
}
dict set group_cells {physical cells} [llength $physical]

set clock_order {{root muxes and gates} {clk_core trunk} {clk_core ungated} {engine branch} {cube branch} {SRAM port gates}
    {register group gates} {CFAR branch} clk_fab clk_adc {clk_scan input}}
set unit_order [concat $units [list "scan and other"]]
set branch_order [concat [lrange $clock_order 2 end] untraced]
proc group_rank {group} {
    set kind [lindex $group 0]
    switch $kind {
        clock {
            set unit [lindex $group 2]
            return [format "1%02d%02d" [lsearch $::clock_order [lindex $group 1]] \
                [expr {$unit eq "shared" ? 0 : [lsearch $::unit_order $unit] + 1}]]
        }
        registers {
            return [format "2%02d%02d" [lsearch $::unit_order [lindex $group 1]] [lsearch $::branch_order [lindex $group 2]]]
        }
        logic {
            return [format "3%02d" [lsearch $::unit_order [lindex $group 1]]]
        }
        sram {
            return 5
        }
    }
    return 4
}
proc group_label {group} {
    switch [lindex $group 0] {
        clock {
            if {[llength $group] == 3} {
                return "clock [lindex $group 1], [lindex $group 2]"
            }
            return "clock [lindex $group 1]"
        }
        registers {
            return "registers [lindex $group 1], [lindex $group 2]"
        }
        logic {
            return "logic [lindex $group 1]"
        }
        sram {
            return "SRAMs (not standard cells)"
        }
    }
    return [join $group]
}
set groups [lsort -command {apply {{a b} {string compare [group_rank $a] [group_rank $b]}}} [dict keys $group_cells]]

# HELD WRITE REGISTERS
# The crossbar's registers that drive the SRAM write port, with the bank selects that load them.
set held_buses {u_xbar.write_address u_xbar.write_data u_xbar.write_csb u_xbar.window_owns u_xbar.engine_choice}
set is_held [dict create]
set held_count [dict create]
foreach cell $registers {
    set bus [register_bus [get_full_name $cell]]
    if {$bus in $held_buses} {
        dict set is_held $cell 1
        dict incr held_count $bus
    }
}
if {$held_write eq "yes"} {
    foreach bus $held_buses {
        if {![dict exists $held_count $bus]} {
            fail "no $bus register, though POWER_HELD_WRITE is yes"
        }
    }
    puts "held write registers: [join [lmap {bus count} $held_count {list $bus $count}] {, }]"
} elseif {[dict size $is_held] > 0} {
    fail "POWER_HELD_WRITE is no, but the layout has [dict size $is_held] held write registers"
}
set held_registers [dict keys $is_held]

proc is_delay_cell {cell} {
    return [string match *clock_delay* [get_full_name $cell]]
}

proc data_inputs {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock] && ![regexp {/SC[DE]$} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# An unconnected pin gives the net NULL.
proc driver_cells {net} {
    if {$net in {"" NULL}} {
        return {}
    }
    return [lmap pin [get_pins -quiet -of_objects $net -filter "direction == output"] {get_cells -of_objects $pin}]
}

proc load_cells {net} {
    if {$net in {"" NULL}} {
        return {}
    }
    return [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {get_cells -of_objects $pin}]
}

proc output_nets {cell} {
    set nets {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} {
            lappend nets $net
        }
    }
    return $nets
}

proc is_logic {cell} {
    return [expr {![dict exists $::is_register $cell] && ![dict exists $::clock_group $cell]
        && ![dict exists $::is_physical $cell] && ![get_property $cell is_memory]}]
}

# HELD CLOCK
# A clock cell belongs to the held registers when every register below it is one of them. Scan lockup
# latches are left out of that test, since the chain crosses onto the held branches. The delay cells of
# the balance are counted per root further down.
set below [dict create]
foreach cell $registers {
    if {[string match *__dlxtn_* [get_property $cell ref_name]]} {
        continue
    }
    set kind [expr {[dict exists $is_held $cell] ? "held" : "other"}]
    set driver [expr {[dict exists $clock_driver $cell] ? [dict get $clock_driver $cell] : ""}]
    while {$driver ne ""} {
        dict set below $driver $kind 1
        set driver [dict get $clock_driver $driver]
    }
}
set held_gates {}
set held_tree {}
dict for {cell kinds} $below {
    if {[dict keys $kinds] ne "held" || [is_delay_cell $cell]} {
        continue
    }
    if {[dict exists $is_gate $cell]} {
        lappend held_gates $cell
    } else {
        lappend held_tree $cell
    }
}
if {$held_write eq "yes" && [llength $held_gates] == 0} {
    fail "no clock gate drives held write registers alone"
}
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $held_gates] {
    puts "held clock gate [get_full_name $cell]"
}
puts "[llength $held_gates] held clock gates and [llength $held_tree] buffers below them"

# SELECT AND KEEP LOGIC
# The logic before the held registers' data pins, and before the enables of the held registers' own
# gates. A cell is select logic when its inputs reach back to a crossbar register or to more than one
# unit; the rest computes the engine results and the ingress and window values of the next cycle.
# Without held registers the same split is made in front of the SRAM write pins.
set write_pins {}
foreach cell $memories {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {/(addr0|din0|csb0)(\[[0-9]+\])?$} [get_full_name $pin]]} {
            lappend write_pins $pin
        }
    }
}

# The macro's LEF gives the count, 42 pins on the 512-word SRAM and 41 on the 256-word one.
set expected_pins 0
set master_pins [dict create]
foreach cell $memories {
    set master [get_property $cell ref_name]
    if {![dict exists $master_pins $master]} {
        set count 0
        foreach term [[[ord::get_db] findMaster $master] getMTerms] {
            if {[regexp {^(addr0|din0|csb0)(\[[0-9]+\])?$} [$term getName]]} {
                incr count
            }
        }
        dict set master_pins $master $count
        puts "$master: $count addr0, din0 and csb0 pins"
    }
    incr expected_pins [dict get $master_pins $master]
}
if {$expected_pins == 0 || [llength $write_pins] != $expected_pins} {
    fail "[llength $write_pins] SRAM addr0, din0 and csb0 pins found, expected $expected_pins from the macros"
}
set select_sinks {}
if {$held_write eq "yes"} {
    foreach cell $held_registers {
        set select_sinks [concat $select_sinks [data_inputs $cell]]
    }
    foreach cell $held_gates {
        if {![string match u_clkrst.* [get_full_name $cell]]} {
            set select_sinks [concat $select_sinks [data_inputs $cell]]
        }
    }
} else {
    set select_sinks $write_pins
}

proc input_cone {pins} {
    set cone [dict create]
    set sources [dict create]
    set queue [lmap pin $pins {get_nets -quiet -of_objects $pin}]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net in {"" NULL} || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set drivers [driver_cells $net]
        if {[llength $drivers] == 0} {
            dict set sources $net ports
        }
        foreach cell $drivers {
            if {[is_logic $cell]} {
                if {![string match *__conb_* [get_property $cell ref_name]]} {
                    dict set cone $cell 1
                    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                        lappend queue [get_nets -quiet -of_objects $pin]
                    }
                }
            } elseif {[dict exists $::is_register $cell]} {
                dict set sources $net [unit_of [get_full_name $cell]]
            }
        }
    }
    return [list $cone $sources]
}

lassign [input_cone $select_sinks] select_cone select_sources
set cell_units [dict create]
dict for {net unit} $select_sources {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach cell [load_cells $net] {
            if {[dict exists $select_cone $cell] && ![dict exists $cell_units $cell $unit]} {
                dict set cell_units $cell $unit 1
                set queue [concat $queue [output_nets $cell]]
            }
        }
    }
}
set select_logic {}
set source_unit [dict create]
foreach cell [dict keys $select_cone] {
    set reach [expr {[dict exists $cell_units $cell] ? [dict keys [dict get $cell_units $cell]] : {}}]
    if {"u_xbar" in $reach || [llength $reach] > 1} {
        lappend select_logic $cell
    } else {
        dict set source_unit $cell [expr {[llength $reach] ? [lindex $reach 0] : "constant"}]
    }
}
if {[llength $select_logic] == 0} {
    fail "no select logic found before the [expr {$held_write eq "yes" ? "held registers" : "SRAM write pins"}]"
}

# RESULT WIRES
# A wire leaves a source unit where a net of its logic or registers loads select logic or a sink pin.
# Buffers and inverters of the source logic behind such a net are counted with the wire.
set is_select [dict create]
foreach cell $select_logic {
    dict set is_select $cell 1
}
set is_sink [dict create]
foreach pin $select_sinks {
    dict set is_sink $pin 1
}
set wire_drivers [dict create]
set wire_repeaters [dict create]
set wire_nets [dict create]
dict for {cell unit} $source_unit {
    foreach net [output_nets $cell] {
        dict set wire_nets $net [list $cell $unit]
    }
}
dict for {net unit} $select_sources {
    if {$unit ne "u_xbar" && $unit ne "ports"} {
        dict set wire_nets $net [list [lindex [driver_cells $net] 0] $unit]
    }
}
dict for {net entry} $wire_nets {
    lassign $entry cell unit
    set crosses 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[dict exists $is_sink $pin] || [dict exists $is_select [get_cells -of_objects $pin]]} {
            set crosses 1
        }
    }
    if {!$crosses} {
        continue
    }
    while {1} {
        dict set wire_drivers $unit $cell 1
        set library_cell [get_property $cell liberty_cell]
        if {![dict exists $source_unit $cell]
                || !([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
            break
        }
        dict set wire_repeaters $unit $cell 1
        set cell [lindex [driver_cells [get_nets -of_objects [data_inputs $cell]]] 0]
        if {$cell eq "" || ![dict exists $source_unit $cell] && ![dict exists $is_register $cell]} {
            break
        }
    }
}
if {![dict exists $wire_drivers u_engine]} {
    fail "no wire from the engine results reaches the select logic"
}
puts "select logic: [llength $select_logic] cells, source logic: [dict size $source_unit] cells,\
    result wires: [join [lmap unit [dict keys $wire_drivers] {format "%s %d" $unit [dict size [dict get $wire_drivers $unit]]}] {, }]"

# HELD REGISTERS TO THE SRAM PINS
# The nets from the held registers' outputs to the SRAM write pins, through the window's data select
# and the pin buffers.
set pin_path {}
if {$held_write eq "yes"} {
    lassign [input_cone $write_pins] pin_cone pin_sources
    set reached [dict create]
    set queue {}
    foreach cell $held_registers {
        set queue [concat $queue [output_nets $cell]]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach cell [load_cells $net] {
            if {[dict exists $pin_cone $cell] && ![dict exists $reached $cell]} {
                dict set reached $cell 1
                set queue [concat $queue [output_nets $cell]]
            }
        }
    }
    set pin_path [dict keys $reached]
    if {[llength $pin_path] == 0} {
        fail "no cell between the held registers and the SRAM write pins"
    }
    set is_write_pin [dict create]
    foreach pin $write_pins {
        dict set is_write_pin $pin 1
    }
    set pin_drivers {}
    foreach cell $held_registers {
        foreach net [output_nets $cell] {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[dict exists $is_write_pin $pin] || [dict exists $reached [get_cells -of_objects $pin]]} {
                    lappend pin_drivers $cell
                    break
                }
            }
        }
    }
    set pin_drivers [lsort -unique $pin_drivers]
    puts "held registers to the SRAM write pins: [llength $pin_path] cells"
}

# BALANCE DELAY CELLS
# Each chain of delay cells ends at the input of the branch root that the balance delayed.
set delay_root [dict create]
foreach cell [get_cells -quiet *clock_delay*] {
    set next $cell
    while {[is_delay_cell $next]} {
        set loads [load_cells [lindex [output_nets $next] 0]]
        if {[llength $loads] != 1} {
            fail "delay cell [get_full_name $next] drives [llength $loads] pins, not one root"
        }
        set next [lindex $loads 0]
    }
    dict lappend delay_root [get_full_name $next] $cell
}
puts "[llength [get_cells -quiet *clock_delay*]] delay cells ahead of [dict size $delay_root] clock roots"

# READ DATA LOGIC
# The logic that the SRAMs' dout1 pins drive, up to the read registers.
set read_pins {}
foreach cell $memories {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[regexp {/dout1\[[0-9]+\]$} [get_full_name $pin]]} {
            lappend read_pins $pin
        }
    }
}
if {[llength $read_pins] != 8 * 32} {
    fail "[llength $read_pins] SRAM dout1 pins found, expected 256"
}

# The power analysis gives the dout1 nets no activity, whatever the activity file holds for them or
# their loads, so the first cells behind dout1 are counted without it, as in the idle check. Their pins
# are counted below, and the rate on dout1 is read from the file itself.
set read_names [dict create]
foreach pin $read_pins {
    dict set read_names [get_full_name $pin] $pin
}
set read_counts [dict create]
dict for {window saif} $activity {
    set channel [open $saif r]
    set instance ""
    set counts [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> instance]} {
            continue
        }
        if {[regexp {^\s*\(dout1\\\[([0-9]+)\\\]\s} $line -> bit]
                && [dict exists $read_names "$instance/dout1\[$bit\]"]} {
            if {![regexp {\(T0 ([0-9]+)\) \(T1 ([0-9]+)\).*\(TC ([0-9]+)\)} $line -> low high transitions]} {
                close $channel
                fail "$saif: line not understood: $line"
            }
            dict set counts "$instance/dout1\[$bit\]" [list $transitions [expr {double($high) / ($low + $high)}]]
        }
    }
    close $channel
    if {[dict size $counts] != [llength $read_pins]} {
        fail "$saif holds counts for [dict size $counts] of the [llength $read_pins] dout1 pins"
    }
    dict set read_counts $window $counts
}
set read_logic [dict create]
set read_registers [dict create]
set queue [lmap pin $read_pins {get_nets -quiet -of_objects $pin}]
while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach cell [load_cells $net] {
        if {[dict exists $is_register $cell]} {
            dict set read_registers $cell 1
        } elseif {[is_logic $cell] && ![dict exists $read_logic $cell]} {
            dict set read_logic $cell 1
            set queue [concat $queue [output_nets $cell]]
        }
    }
}
if {[dict size $read_logic] == 0 || [dict size $read_registers] == 0} {
    fail "dout1 reaches [dict size $read_logic] logic cells and [dict size $read_registers] registers"
}
puts "dout1 drives [dict size $read_logic] logic cells up to [dict size $read_registers] registers"

# DETAIL GROUPS
# Each entry is a label, its cells and the part of their power that counts: all of it, the switching
# power of their output nets (wires), or the internal and leakage power of the cells alone.
set details {}
if {$held_write eq "yes"} {
    lappend details {held registers, all pins} $held_registers total
    lappend details {held clock gates} $held_gates total
    lappend details {held clock tree below the gates} $held_tree total
    lappend details {held select and keep logic, cells} $select_logic cell
    lappend details {held select and keep logic, wires} $select_logic switching
} else {
    lappend details {select logic into the SRAM write pins, cells} $select_logic cell
    lappend details {select logic into the SRAM write pins, wires} $select_logic switching
}
set target [expr {$held_write eq "yes" ? "held registers" : "select logic"}]
set wire_units [lsort -command {apply {{a b} {
    set order {u_engine u_ingress u_seq}
    expr {([lsearch $order $a] + 10) % 10 - ([lsearch $order $b] + 10) % 10}}}} [dict keys $wire_drivers]]
set source_cells [dict create]
dict for {cell unit} $source_unit {
    dict lappend source_cells $unit $cell
}
foreach unit $wire_units {
    if {[dict exists $source_cells $unit]} {
        lappend details "logic of $unit before the $target, with its nets" [dict get $source_cells $unit] total
    }
    set drivers [dict keys [dict get $wire_drivers $unit]]
    set repeaters [expr {[dict exists $wire_repeaters $unit] ? [dict keys [dict get $wire_repeaters $unit]] : {}}]
    lappend details "wires, $unit to the $target" $drivers switching
    if {[llength $repeaters] > 0} {
        lappend details "repeaters on the wires from $unit, cells" $repeaters cell
    }
}
if {$held_write eq "yes"} {
    lappend details {wires, held registers to the SRAM write pins} [concat $pin_drivers $pin_path] switching
    lappend details {cells between held registers and SRAM pins} $pin_path cell
}
dict for {root cells} [lsort -stride 2 $delay_root] {
    lappend details "delay cells ahead of $root" $cells total
}
lappend details {logic driven by dout1, up to the read registers} [dict keys $read_logic] total

proc power_part {cells part} {
    set sum 0.0
    foreach cell $cells {
        lassign [sta::instance_power $cell $::scene] internal switching leakage total
        switch $part {
            total {set sum [expr {$sum + $total}]}
            switching {set sum [expr {$sum + $switching}]}
            cell {set sum [expr {$sum + $internal + $leakage}]}
        }
    }
    return $sum
}

# POWER BY WINDOW
# Both activity files come from one simulation build, so the second read replaces every pin's activity,
# including the quiet data pins set for the clock pin share below.
set watts [dict create]
set clock_pin_watts [dict create]
set standard_watts [dict create]
set candidate_watts [dict create]
set window_toggles [dict create]
set window_inputs [dict create]
set detail_watts [dict create]
set read_rates [dict create]
foreach window {idle load} {
    if {[catch {read_saif -scope $scope [dict get $activity $window]} message]} {
        fail "$window activity could not be read: $message"
    }
    with_output_to_variable text [list report_activity_annotation]
    if {![regexp -line {^unannotated\s+(\d+)\s*$} $text -> missing]} {
        fail "no activity annotation counts in:\n$text"
    }
    if {![regexp -line {^saif\s+(\d+)\s*$} $text -> annotated]} {
        set annotated 0
    }
    if {$annotated == 0 || $annotated < $least_annotated * ($annotated + $missing)} {
        fail "$window: activity for $annotated pins and none for $missing, under [expr {100 * $least_annotated}]%"
    }
    puts "$window: activity from simulation on $annotated pins, $missing pins without"

    with_output_to_variable text [list report_power -format json -digits 6]
    if {[catch {::json::json2dict $text} report] || ![dict exists $report Total total]} {
        fail "power report not understood:\n$text"
    }
    set total 0.0
    foreach kind {Sequential Combinational Clock} {
        if {![dict exists $report $kind total]} {
            fail "power report has no $kind group"
        }
        set total [expr {$total + [dict get $report $kind total]}]
    }
    dict set standard_watts $window $total
    report_power -digits 6 > [file join $report_dir power_$window.rpt]

    foreach group $groups {
        dict set watts $window $group 0.0
    }
    dict for {cell group} $group_of {
        dict set watts $window $group [expr {[dict get $watts $window $group] + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    set physical_watts 0.0
    foreach cell $physical {
        set physical_watts [expr {$physical_watts + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    dict set watts $window {physical cells} $physical_watts

    set sum 0.0
    foreach group $groups {
        if {[lindex $group 0] ne "sram"} {
            set sum [expr {$sum + [dict get $watts $window $group]}]
        }
    }
    if {$total <= 0 || abs($sum - $total) > $sum_tolerance * $total} {
        fail [format "%s: groups sum to %.4f mW against %.4f mW of standard cells in report_power" \
            $window [expr {1000 * $sum}] [expr {1000 * $total}]]
    }
    set macro [dict get $report Macro total]
    set sram [dict get $watts $window {sram u_cube}]
    if {abs($sram - $macro) > $sum_tolerance * $total} {
        fail [format "%s: SRAMs sum to %.4f mW against %.4f mW of macros in report_power" \
            $window [expr {1000 * $sram}] [expr {1000 * $macro}]]
    }
    puts [format "%s: groups sum to %.4f mW, report_power gives %.4f mW of standard cells" \
        $window [expr {1000 * $sum}] [expr {1000 * $total}]]

    # DETAIL GROUPS
    foreach {label cells part} $details {
        dict set detail_watts $window $label [power_part $cells $part]
    }

    # DOUT1 RATE
    # Transitions a pin a clk_core cycle on dout1 (from the file) and at the read registers' data pins.
    set cycles [expr {[lindex [get_property [get_ports clk_core] activity] 0] / 2.0}]
    set transitions 0
    dict for {name entry} [dict get $read_counts $window] {
        incr transitions [lindex $entry 0]
    }
    set read_density 0.0
    foreach cell [dict keys $read_registers] {
        foreach pin [data_inputs $cell] {
            set read_density [expr {$read_density + [lindex [get_property $pin activity] 0]}]
        }
    }
    set unknown 0
    foreach cell [dict keys $read_logic] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[lindex [get_property $pin activity] 2] eq "unknown"} {
                incr unknown
            }
        }
    }
    dict set read_rates $window [list [expr {$transitions / [llength $read_pins] / ($cycles * [dict get $window_seconds $window])}] \
        [expr {$read_density / [dict size $read_registers] / $cycles}] $unknown]

    # REGISTERS BY NAME
    set bus_watts [dict create]
    foreach cell $registers {
        set key [list [register_bus [get_full_name $cell]] [dict get $register_branch $cell]]
        tally bus_watts $key 1 [lindex [sta::instance_power $cell $scene] 3]
    }
    set channel [open [file join $report_dir registers_$window.rpt] w]
    puts $channel [format "%-52s %-18s %6s %9s" register clock bits mW]
    foreach {key entry} [lsort -stride 2 -index {1 1} -real -decreasing $bus_watts] {
        puts $channel [format "%-52s %-18s %6d %9.4f" {*}$key [lindex $entry 0] [expr {1000 * [lindex $entry 1]}]]
    }
    close $channel

    dict for {name cells} $candidate_cells {
        lassign $cells chosen buffers
        foreach part {registers buffers} list [list $chosen $buffers] {
            set sum 0.0
            foreach cell $list {
                set sum [expr {$sum + [lindex [sta::instance_power $cell $scene] 3]}]
            }
            dict set candidate_watts $window $name $part $sum
        }
    }

    # DATA TOGGLES
    # A register toggles when its outputs change at least twice in the window. The simulator counts a
    # signal that is high when the dump starts as one transition, so a single count is left out.
    set seconds [dict get $window_seconds $window]
    set toggles [dict create]
    set buses [dict create]
    foreach cell $registers {
        set name [get_full_name $cell]
        set key [list [unit_of $name] [dict get $register_branch $cell]]
        set density 0.0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set density [expr {$density + [lindex [get_property $pin activity] 0]}]
        }
        set transitions [expr {$density * $seconds}]
        set moving [expr {$transitions >= 1.5}]
        tally toggles $key 1 $moving [expr {$moving * $transitions}]
        if {$moving} {
            tally buses [register_bus $name] 1 $transitions
        }
    }
    set inputs [dict create]
    foreach port [get_ports -filter "direction == input" *] {
        set transitions [expr {[lindex [get_property $port activity] 0] * $seconds}]
        if {$transitions >= 1.5 && ![dict exists $roots [get_full_name $port]]} {
            regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
            tally inputs $bus 1 $transitions
        }
    }
    dict set window_inputs $window $inputs
    set channel [open [file join $report_dir toggles_$window.rpt] w]
    puts $channel [format "%-52s %6s %12s" "register or input port" bits transitions]
    foreach {bus entry} [concat [lsort -stride 2 -index {1 1} -real -decreasing $buses] \
            [lsort -stride 2 -index {1 1} -real -decreasing $inputs]] {
        puts $channel [format "%-52s %6d %12.0f" $bus {*}$entry]
    }
    close $channel
    dict set window_toggles $window $toggles

    # CLOCK PIN SHARE
    # Every register pin but the clock is made quiet, at its own duty, and the internal power left is the
    # clock pin's own. All duties are read before the first change, because each read after a change
    # propagates the activity through the whole design again.
    set quiet {}
    foreach cell $registers {
        if {![dict exists $clock_pin $cell]} {
            continue
        }
        set clock [dict get $clock_pin $cell]
        foreach pin [get_pins -of_objects $cell] {
            if {$pin ne $clock} {
                lappend quiet $pin [lindex [get_property $pin activity] 1]
            }
        }
    }
    foreach {pin duty} $quiet {
        sta::set_power_pin_activity $pin 0.0 $duty
    }
    foreach group $groups {
        dict set clock_pin_watts $window $group 0.0
    }
    set held_pins 0.0
    foreach cell $registers {
        if {[dict exists $clock_pin $cell]} {
            set group [dict get $group_of $cell]
            set internal [lindex [sta::instance_power $cell $scene] 0]
            dict set clock_pin_watts $window $group [expr {[dict get $clock_pin_watts $window $group] + $internal}]
            if {[dict exists $is_held $cell]} {
                set held_pins [expr {$held_pins + $internal}]
            }
        }
    }
    dict set detail_watts $window {held registers, clock pins} $held_pins
}

# REPORT
set idle_total [dict get $standard_watts idle]
set load_total [dict get $standard_watts load]
set channel [open [file join $report_dir power_breakdown.rpt] w]
foreach output [list stdout $channel] {
    puts $output [format "%-44s %6s %9s %9s %7s %9s %9s %7s" group cells idle_mW clock_pin idle_% load_mW clock_pin load_%]
    foreach group $groups {
        set row [format "%-44s %6d" [group_label $group] [dict get $group_cells $group]]
        foreach window {idle load} total [list $idle_total $load_total] {
            set power [dict get $watts $window $group]
            if {abs($power) < 1e-9} {
                set power 0.0
            }
            if {[lindex $group 0] eq "registers"} {
                set pin [format %9.4f [expr {1000 * [dict get $clock_pin_watts $window $group]}]]
            } else {
                set pin [format %9s -]
            }
            append row [format " %9.4f %s %7.2f" [expr {1000 * $power}] $pin [expr {100 * $power / $total}]]
        }
        puts $output $row
    }
    puts $output [format "%-44s %6s %9.4f %9s %7.2f %9.4f %9s %7.2f" "standard cells, report_power" "" \
        [expr {1000 * $idle_total}] "" 100 [expr {1000 * $load_total}] "" 100]
    puts $output ""
    puts $output [format "%-44s %9s %9s %12s %9s %9s %12s" "registers, outputs toggling" idle_regs toggling transitions load_regs toggling transitions]
    foreach group $groups {
        if {[lindex $group 0] ne "registers"} {
            continue
        }
        set key [lrange $group 1 2]
        set row [format "%-44s" [group_label $group]]
        foreach window {idle load} {
            append row [format " %9d %9d %12.0f" {*}[dict get $window_toggles $window $key]]
        }
        puts $output $row
    }
    foreach window {idle load} {
        dict for {bus entry} [dict get $window_inputs $window] {
            puts $output [format "%s: input %s toggles, %d bits, %.0f transitions" $window $bus {*}$entry]
        }
    }
    puts $output ""
}
close $channel

# DETAIL REPORT
# The detail groups overlap the groups above and each other, and do not add up to the total.
set rows {}
if {$held_write eq "yes"} {
    lappend rows {held registers, clock pins} [llength $held_registers] clock
}
foreach {label cells part} $details {
    lappend rows $label [llength $cells] $part
}
set channel [open [file join $report_dir power_detail.rpt] w]
foreach output [list stdout $channel] {
    puts $output [format "%-64s %6s %-9s %9s %9s" "detail group" cells counts idle_mW load_mW]
    foreach {label count part} $rows {
        puts $output [format "%-64s %6d %-9s %9.4f %9.4f" $label $count $part \
            [expr {1000 * [dict get $detail_watts idle $label]}] [expr {1000 * [dict get $detail_watts load $label]}]]
    }
    foreach window {idle load} {
        lassign [dict get $read_rates $window] pin_rate register_rate unknown
        puts $output [format "%s: dout1 %.3f transitions a pin a clk_core cycle in the file, read register data pins %.3f,\
            %d input pins behind dout1 without activity" $window $pin_rate $register_rate $unknown]
    }
    puts $output ""
}
close $channel

puts [format "ARMED over full load: %.4f mW over %.4f mW, %.2f%%" [expr {1000 * $idle_total}] \
    [expr {1000 * $load_total}] [expr {100 * $idle_total / $load_total}]]

# The ratio is given twice for each set, because a gate that follows the unit's own activity also stops
# it in the full-load window when the unit is idle there.
dict for {name cells} $candidate_cells {
    lassign $cells chosen buffers
    set stopped {}
    foreach window {idle load} {
        dict set stopped $window [expr {[dict get $candidate_watts $window $name registers]
            + [dict get $candidate_watts $window $name buffers]}]
    }
    set idle_left [expr {$idle_total - [dict get $stopped idle]}]
    puts [format "candidates %s: %d registers %.4f mW and %d clock buffers %.4f mW in ARMED (%.4f mW at full load)" \
        $name [llength $chosen] [expr {1000 * [dict get $candidate_watts idle $name registers]}] [llength $buffers] \
        [expr {1000 * [dict get $candidate_watts idle $name buffers]}] [expr {1000 * [dict get $stopped load]}]]
    puts [format "candidates %s: ratio %.2f%% with them stopped in ARMED only, %.2f%% with them stopped in both windows" \
        $name [expr {100 * $idle_left / $load_total}] [expr {100 * $idle_left / ($load_total - [dict get $stopped load])}]]
}
puts "PASS  the groups hold every instance and sum to report_power's standard-cell total in both windows"
