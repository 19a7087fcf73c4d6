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

proc stop {what} {
    puts "FAIL  $what"
    puts "$::checks checks, [expr {$::failures + 1}] failed"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "environment variable $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        stop "missing file $path"
    }
    return $path
}

# One line for each cell with a signal connection: name, master and every signal pin with its net, so that
# two loads of one design give the same text whatever the order of the file they came from.
proc connections {block} {
    set lines {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        }
        if {[llength $pins]} {
            lappend lines "[$inst getName] [[$inst getMaster] getName] [lsort $pins]"
        }
    }
    return [lsort $lines]
}

# INPUTS
set top [need_env CHECK_TOP]
foreach lef [need_env CHECK_LEFS] {
    read_lef [need_file $lef]
}
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_def [need_file $::env(CHECK_DEF)]
    set file [open [need_env CHECK_CONNECTIONS] w]
    puts $file [join [connections [ord::get_db_block]] \n]
    close $file
    puts "connections of [file tail $::env(CHECK_DEF)] written"
    exit 0
}
set netlist [need_file [need_env CHECK_NETLIST]]
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# SAME CONNECTIONS AS THE ROUTED LAYOUT
set reference_file [need_file [need_env CHECK_CONNECTIONS]]
set file [open $reference_file]
set reference [split [string trimright [read $file] \n] \n]
close $file
set found [connections $block]
set differing {}
if {[llength $found] != [llength $reference]} {
    lappend differing "[llength $found] cells against [llength $reference]"
}
foreach line $found other $reference {
    if {$line ne $other} {
        lappend differing [lindex [split $line] 0]
        if {[llength $differing] > 4} {
            break
        }
    }
}
verdict [expr {![llength $differing]}] \
    "[file tail $netlist] has the cells and connections of the routed layout ([llength $found] cells) [join $differing {, }]"

# SCAN CHAINS
# A chain runs from scan_in[i] through SCD and Q of each scan flip-flop, and D and Q of each lockup latch, to
# scan_out[i]. Buffers, delay cells and inverters on the way are passed through, and the inverters on the
# way to each stage must come in pairs.
set passing {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}

# The chain's next stage after a net: an SCD or lockup D pin, or a scan output. A functional output on the
# same net (irq shares its buffer with a chain) is not a stage.
proc next_stages {net passing} {
    set stages {}
    set nets [list $net]
    set inverted [dict create [$net getName] 0]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        set net [lindex $nets $at]
        set parity [dict get $inverted [$net getName]]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend stages [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend stages [list flop [$inst getName] $parity]
            } elseif {[string match *dlxtn* $master] && $pin eq "D"} {
                lappend stages [list latch [$inst getName] $parity]
            } elseif {[regexp $passing $master]} {
                set flip [string match *inv* $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                        lappend nets [$output getNet]
                        dict set inverted [[$output getNet] getName] [expr {$parity ^ $flip}]
                    }
                }
            }
        }
    }
    return $stages
}

set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    if {$port_in eq "NULL" || [$port_in getNet] eq "NULL"} {
        verdict 0 "scan_in\[$chain\] is connected"
        continue
    }
    set net [$port_in getNet]
    set length 0
    set latches 0
    set ending ""
    while {1} {
        set stages [next_stages $net $passing]
        if {[llength $stages] != 1} {
            set ending "[llength $stages] next stages after net [$net getName] [lrange $stages 0 3]"
            break
        }
        lassign [lindex $stages 0] kind name parity
        if {$parity} {
            set ending "an odd number of inverters before $name"
            break
        }
        if {$kind eq "port"} {
            set ending $name
            break
        }
        if {$kind eq "flop"} {
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                set ending "$name met twice"
                break
            }
            dict set scan_flops $name 1
            incr length
        } else {
            incr latches
        }
        set output [[$block findInst $name] findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set ending "$name has no Q net"
            break
        }
        set net [$output getNet]
    }
    dict set chain_lengths $chain $length
    verdict [expr {$ending eq "scan_out\[$chain\]" && $length > 0}] \
        "chain $chain runs from scan_in\[$chain\] to $ending through $length scan flip-flops and $latches lockup latches"
}

set unchained [dict keys [dict filter $scan_flops value 0]]
verdict [expr {![llength $unchained]}] \
    "every one of the [dict size $scan_flops] scan flip-flops is on a chain [lrange $unchained 0 4]"

# Chains are balanced to within 5% of the longest.
set lengths [dict values $chain_lengths]
if {[llength $lengths] == 8} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict [expr {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest}] \
        "chain lengths $shortest to $longest are within 5% of each other"
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
