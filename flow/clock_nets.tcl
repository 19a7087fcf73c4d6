proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc net_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# A port gate is a clock gate that clocks SRAM pins and nothing else.
proc port_gate {inst} {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        return 0
    }
    set loads [net_loads [output_net $inst]]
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

# Marks every net from the clock ports to the sinks as a clock net, the planned trunk and taps too, so that
# the router gives them the clock layers. The walk passes buffers, inverters, the scan muxes and the
# clock gates, and ends at every other cell and at the antenna loads, whose outputs are open.
proc mark_clock_nets {ports} {
    set block [ord::get_db_block]
    set nets [lmap port $ports {[$block findBTerm $port] getNet}]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        $net setSigType CLOCK
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set output [output_net $inst]
            if {[regexp {__(clk)?(buf|inv|mux2|sdlclkp|dlygate)} [[$inst getMaster] getName]] && $output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    dict size $seen
}

# Mean arrival at ss over sinks, midway between early and late.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    expr {$sum / [llength $pins]}
}

# BRANCH ROOTS
# A branch root is the first buffer below a trunk: the root of the ungated branch and the first tree buffer
# behind each gate. Below a column copy of the cube gate each spine is a root, since a spine drives one
# port gate and the near read pins and far write pins of a column differ by 0.3 ns. Below a root that
# drives group gates alone each group gate is a root, since an address group of 9 registers has one leaf
# and comes 0.2 ns before a data group of 32. Delay ahead of a root touches no other branch.
proc branch_roots {port} {
    set block [ord::get_db_block]
    set mux [[lindex [net_loads [[$block findBTerm $port] getNet]] 0] getInst]
    set trunk [output_net [[lindex [net_loads [output_net $mux]] 0] getInst]]
    set roots {}
    foreach iterm [net_loads $trunk] {
        set inst [$iterm getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            foreach load [net_loads [output_net $inst]] {
                set root [$load getInst]
                set below [lmap iterm [net_loads [output_net $root]] {$iterm getInst}]
                if {[string match clk_cube_sram_root* [$root getName]]} {
                    foreach spine $below {
                        lappend roots [$spine getName]
                    }
                } elseif {[llength $below] && ![llength [lmap cell $below {
                        expr {[string match *dlclkp* [[$cell getMaster] getName]] ? [continue] : $cell}}]]} {
                    foreach group_gate $below {
                        lappend roots [$group_gate getName]
                    }
                } else {
                    lappend roots [$root getName]
                }
            }
        } else {
            lappend roots [$inst getName]
        }
    }
    return $roots
}

# The root above a sink's clock net, or nothing.
proc root_of {net roots} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[lsearch -exact $roots [$inst getName]] >= 0} {
            return [$inst getName]
        }
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
}

proc root_sinks {clock roots} {
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        set root [root_of [$iterm getNet] $roots]
        if {$root eq ""} {
            error "balance: [get_full_name $pin] is on no branch root"
        }
        dict lappend sinks $root $pin
    }
    return $sinks
}

# A branch whose sinks are SRAM clock pins alone, below a spine. The balance takes its aim from the
# register branches and leaves these as they are: delay ahead of a spine only makes the SRAM pins later.
proc sram_branch {pins} {
    set block [ord::get_db_block]
    foreach pin $pins {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {![[$inst getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}
