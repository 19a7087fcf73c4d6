set insertion_limit 3.5
set skew_limit 0.6
set core_fabric_limit 0.3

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
# CHECK_SPEF names one file for each corner, with CORNER standing for ss, tt or ff.
set lefs [need_env CHECK_LEFS]
set def [need_env CHECK_DEF]
set spef_pattern [need_env CHECK_SPEF]
set cell_lib [need_env CELL_LIB]
set sram_lib [need_env SRAM_LIB]
set mode_sdcs [list func [need_env SDC] shift [need_env SHIFT_SDC]]
set threads 4
if {[info exists ::env(CHECK_THREADS)]} {
    set threads $::env(CHECK_THREADS)
}

# RELEASE MARGINS
# clk_core at ss keeps the outline's margins below the insertion and skew limits, for a later metal-only
# change, its SRAM write pins stay no later than the outline's bound, and no SRAM clock pin is the latest sink.
set settings [need_env CHECK_OUTLINE]
if {![file readable $settings]} {
    fail "missing input $settings"
}
source $settings
foreach name {clk_core_latest_limit_ns clk_core_skew_limit_ns sram_write_pin_limit_ns} {
    if {![info exists $name] || ![string is double -strict [set $name]]} {
        fail "$settings sets no $name"
    }
}

set corners {ss tt ff}
set library_dir [file dirname $cell_lib]
set corner_libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set inputs [concat $lefs [list $def $sram_lib $settings] [dict values $mode_sdcs]]
foreach {corner library} $corner_libraries {
    lappend inputs [file join $library_dir $library] [string map [list CORNER $corner] $spef_pattern]
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}
set input_dates [lmap path $inputs {file mtime $path}]

# LAYOUT AND TIMING VIEWS
# The SDCs take the port budgets from the built tree, as the flow reads them after clock tree synthesis.
set_thread_count $threads
set ::clock_tree_built 1
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    foreach {corner library} $corner_libraries {
        read_liberty [file join $library_dir $library]
    }
    read_liberty $sram_lib
    read_def $def
    dict for {mode sdc} $mode_sdcs {
        read_sdc -mode $mode $sdc
    }
    foreach {corner library} $corner_libraries {
        set libraries [list [file join $library_dir $library] $sram_lib]
        define_scene $corner -mode func -liberty $libraries
        define_scene ${corner}_shift -mode shift -liberty $libraries
    }
    foreach corner $corners {
        set spef [string map [list CORNER $corner] $spef_pattern]
        read_spef -corner $corner $spef
        read_spef -corner ${corner}_shift $spef
    }
} message]} {
    fail "the layout could not be loaded: $message"
}
set block [ord::get_db_block]
puts "layout $def of [clock format [file mtime $def] -format {%Y-%m-%d %H:%M}]"

# set_mode leaves the command mode as it was in this OpenROAD, so the mode is taken from one of its scenes.
proc use_mode {mode scene} {
    sta::set_cmd_scene [sta::find_scene $scene]
    if {[sta::cmd_mode_name] ne $mode} {
        fail "could not switch the timer to mode $mode"
    }
}

# {rise fall} of the clock's waveform, from the timer's own report.
proc clock_edges {clock} {
    with_output_to_variable text [list report_clock_properties $clock]
    if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)\\s+(\\S+)\\s*$" $text -> rise fall]} {
        fail "no waveform for $clock in:\n$text"
    }
    list $rise $fall
}

# The pin edge that clocks a register master: ^ or v.
proc active_edge {pin master} {
    global active_edges
    if {![info exists active_edges($master)]} {
        with_output_to_variable text [list report_edges -from $pin]
        if {![regexp {(?:Reg Clk to Q|Latch En to Q)\s*\n\s*([v^]) ->} $text -> edge]} {
            fail "no clock-to-output arc on $master in:\n$text"
        }
        set active_edges($master) $edge
    }
    return $active_edges($master)
}

# A port gate clocks SRAM pins and nothing else. Its pins count with the branch of the gate above it, and
# the column copies of the cube gate count as the cube gate.
proc port_gate {inst} {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        return 0
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        }
    }
    if {![llength $loads]} {
        return 0
    }
    foreach iterm $loads {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

# Branch of a clock net: the first clock gate above it that is no port gate, or the root mux. Tree: the
# root mux above it.
proc clock_source {net kind} {
    global source_of_net
    set key "$kind,[$net getName]"
    if {[info exists source_of_net($key)]} {
        return $source_of_net($key)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set source [$net getName]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[string match *mux2* $master] || ($kind eq "branch" && [string match *dlclkp* $master] && ![port_gate $inst])} {
            regsub {_sram_(west|east)$} [$inst getName] {} source
        } elseif {[string match *dlclkp* $master]} {
            set source [clock_source [[$inst findITerm CLK] getNet] $kind]
        } elseif {[llength $inputs] == 1} {
            set source [clock_source [[lindex $inputs 0] getNet] $kind]
        } else {
            fail "clock net [$net getName] is driven by [$inst getName] ($master), which is neither a repeater, a clock gate nor a mux"
        }
    }
    set source_of_net($key) $source
    return $source
}

# Arrival of the active edge at a clock pin, midway between early and late, less the clock edge time. Both
# clock edges count where they give the active pin edge, as through an inverting stage.
proc sink_arrival {pin scene clock edge_times active} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set early {}
    set late {}
    foreach {clock_edge offset} [list {\^} [lindex $edge_times 0] v [lindex $edge_times 1]] {
        set pattern "\\($clock $clock_edge\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
        if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
            continue
        }
        lassign [expr {$active eq "^" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] low high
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

# SINKS
# Every register and SRAM clock pin of the clock, in the mode, with its branch and tree. Clock gates are
# no sinks. SRAMs capture on the rising edge. In shift the port gates are held closed, so the SRAM pins
# behind them have no clock there.
set mode_clocks {
    func {clk_core clk_fab clk_adc}
    shift {clk_scan}
}
set sinks {}
foreach {mode clocks} $mode_clocks {
    set scene [expr {$mode eq "func" ? "ss" : "ss_shift"}]
    use_mode $mode $scene
    foreach clock $clocks {
        if {![llength [get_clocks -quiet $clock]]} {
            fail "mode $mode has no clock $clock"
        }
        set_propagated_clock [get_clocks $clock]
        set edge_times [clock_edges $clock]
        set count 0
        set closed_pins 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            set master [[$iterm getInst] getMaster]
            if {[string match *dlclkp* [$master getName]]} {
                continue
            }
            set is_macro [$master isBlock]
            set driver [[$iterm getNet] getFirstOutput]
            if {$mode eq "shift" && $is_macro && $driver ne "NULL" && [port_gate [$driver getInst]]} {
                incr closed_pins
                continue
            }
            set active [expr {$is_macro ? "^" : [active_edge $pin [$master getName]]}]
            dict set sinks $mode $clock $pin [dict create name [get_full_name $pin] macro $is_macro active $active \
                branch [clock_source [$iterm getNet] branch] tree [clock_source [$iterm getNet] tree] edges $edge_times]
            incr count
        }
        if {$count == 0} {
            fail "clock $clock reaches no register in mode $mode"
        }
        if {$closed_pins} {
            puts "$mode $clock: $closed_pins SRAM clock pins behind port gates, which are closed in this mode"
        }
    }
}

# ARRIVALS
# Row groups: each clock as a whole, each gated branch, and in shift each tree.
proc stats {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end]
}

set rows {}
set means {}
set core_ss {}
foreach {mode clocks} $mode_clocks {
    foreach corner $corners {
        set scene [expr {$mode eq "func" ? $corner : "${corner}_shift"}]
        use_mode $mode $scene
        foreach clock $clocks {
            set groups {}
            dict for {pin info} [dict get $sinks $mode $clock] {
                set arrival [sink_arrival $pin $scene $clock [dict get $info edges] [dict get $info active]]
                if {$arrival eq ""} {
                    fail "no $clock arrival at [dict get $info name] in scene $scene"
                }
                set kind [expr {[dict get $info macro] ? "sram" : "register"}]
                if {$mode eq "func" && $corner eq "ss" && $clock eq "clk_core"} {
                    if {![dict get $info macro]} {
                        dict lappend core_ss register $arrival
                    } else {
                        dict lappend core_ss sram $arrival [dict get $info name]
                        if {[string match */clk0 [dict get $info name]]} {
                            dict lappend core_ss write $arrival [dict get $info name]
                        }
                    }
                }
                set keys [list all "branch [dict get $info branch]"]
                if {$mode eq "shift"} {
                    lappend keys "tree [dict get $info tree]"
                }
                foreach key $keys {
                    dict lappend groups $key $kind $arrival
                }
            }
            foreach key [lsort [dict keys $groups]] {
                set registers {}
                set all {}
                foreach {kind arrival} [dict get $groups $key] {
                    lappend all $arrival
                    if {$kind eq "register"} {
                        lappend registers $arrival
                    }
                }
                if {![llength $registers]} {
                    fail "$clock $key has SRAM clock pins but no register"
                }
                lassign [stats $all] low high
                set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
                set judged [expr {($mode eq "func" && $key eq "all") || [string match "tree *" $key]}]
                lappend rows [list $mode $corner $clock $key [llength $registers] [expr {[llength $all] - [llength $registers]}] \
                    $low $mean $high [expr {$high - $low}] $judged]
                if {$key eq "all"} {
                    dict set means $mode $corner $clock $mean
                }
            }
        }
    }
}

# TABLE
set failures 0
puts "Clock tree arrivals in ns at register and SRAM clock pins, midway between early and late; mean over registers alone"
puts [format "%-5s %-6s %-8s %-37s %6s %5s %7s %7s %7s %7s  %s" mode corner clock group regs srams min mean max skew verdict]
foreach row $rows {
    lassign $row mode corner clock key registers srams low mean high skew judged
    set verdict "-"
    if {$judged} {
        set misses {}
        if {$high > $insertion_limit} {
            lappend misses "insertion over $insertion_limit"
        }
        if {$skew > $skew_limit} {
            lappend misses "skew over $skew_limit"
        }
        set verdict [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "pass"}]
        incr failures [expr {[llength $misses] > 0}]
    }
    puts [format "%-5s %-6s %-8s %-37s %6d %5d %7.3f %7.3f %7.3f %7.3f  %s" $mode $corner $clock $key $registers $srams \
        $low $mean $high $skew $verdict]
}

# CORE AND FABRIC
puts ""
foreach corner $corners {
    set core [dict get $means func $corner clk_core]
    set fabric [dict get $means func $corner clk_fab]
    set difference [expr {$core - $fabric}]
    set verdict [expr {abs($difference) <= $core_fabric_limit ? "pass" : "FAIL"}]
    incr failures [expr {$verdict eq "FAIL"}]
    puts [format "%-4s  %s: clk_core mean %.3f ns, clk_fab mean %.3f ns, difference %.3f ns (limit %.1f)" $verdict $corner \
        $core $fabric $difference $core_fabric_limit]
}

# RELEASE MARGINS OF CLK_CORE AT SS
if {![dict exists $core_ss register] || ![dict exists $core_ss write]} {
    fail "no register or SRAM write pin arrivals of clk_core at ss"
}
set registers_high [tcl::mathfunc::max {*}[dict get $core_ss register]]
set core_row [lsearch -inline -index 3 [lsearch -inline -all -index 1 [lsearch -inline -all -index 2 $rows clk_core] ss] all]
lassign [lrange $core_row 6 9] core_low - core_high core_skew
set write_high 0.0
foreach {arrival name} [dict get $core_ss write] {
    if {$arrival > $write_high} {
        set write_high $arrival
        set write_name $name
    }
}
puts ""
set verdict [expr {$core_high <= $clk_core_latest_limit_ns ? "pass" : "FAIL"}]
incr failures [expr {$verdict eq "FAIL"}]
puts [format "%-4s  ss: clk_core latest sink %.3f ns (release limit %.2f)" $verdict $core_high $clk_core_latest_limit_ns]
set verdict [expr {$core_skew <= $clk_core_skew_limit_ns ? "pass" : "FAIL"}]
incr failures [expr {$verdict eq "FAIL"}]
puts [format "%-4s  ss: clk_core skew %.3f ns (release limit %.2f)" $verdict $core_skew $clk_core_skew_limit_ns]
# A late change reports clk_core against the margin that its release kept as well, without judging it.
if {[info exists clk_core_latest_margin_ns] && [info exists clk_core_skew_margin_ns]} {
    puts [format "note  ss: clk_core latest sink %.3f ns against the kept margin of %.2f (%+.3f ns)" \
        $core_high $clk_core_latest_margin_ns [expr {$clk_core_latest_margin_ns - $core_high}]]
    puts [format "note  ss: clk_core skew %.3f ns against the kept margin of %.2f (%+.3f ns)" \
        $core_skew $clk_core_skew_margin_ns [expr {$clk_core_skew_margin_ns - $core_skew}]]
}
set verdict [expr {[format %.3f $write_high] <= $sram_write_pin_limit_ns ? "pass" : "FAIL"}]
incr failures [expr {$verdict eq "FAIL"}]
puts [format "%-4s  ss: latest SRAM write pin %.3f ns at %s (bound %.3f)" $verdict $write_high $write_name $sram_write_pin_limit_ns]
set sram_high 0.0
foreach {arrival name} [dict get $core_ss sram] {
    if {$arrival > $sram_high} {
        set sram_high $arrival
        set sram_name $name
    }
}
set verdict [expr {$sram_high < $registers_high ? "pass" : "FAIL"}]
incr failures [expr {$verdict eq "FAIL"}]
puts [format "%-4s  ss: latest SRAM clock pin %.3f ns at %s against latest register %.3f ns" $verdict $sram_high $sram_name \
    $registers_high]

# Sign-off's clock_latency_ns is the largest register mean over clocks, modes and corners.
set largest {0 {}}
dict for {mode by_corner} $means {
    dict for {corner by_clock} $by_corner {
        dict for {clock mean} $by_clock {
            if {$mean > [lindex $largest 0]} {
                set largest [list $mean "$clock $mode $corner"]
            }
        }
    }
}
puts [format "largest register mean %.3f ns (%s)" {*}$largest]

if {[lmap path $inputs {file mtime $path}] ne $input_dates} {
    fail "an input was rewritten during the check"
}
if {$failures} {
    puts "FAIL  $failures clock tree figures over their limits"
    exit 1
}
puts "PASS  clock trees within ${insertion_limit} ns insertion, ${skew_limit} ns skew and ${core_fabric_limit} ns core to fabric,\
    clk_core at ss within ${clk_core_latest_limit_ns} ns and ${clk_core_skew_limit_ns} ns"
