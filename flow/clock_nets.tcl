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

# Marks every net from the clock ports to the sinks as a clock net, the planned trunk and taps too, so that
# the router gives them the clock layers. The walk passes buffers, inverters, the scan muxes and the
# clock gates, and ends at every other cell.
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
            if {[regexp {__(clk)?(buf|inv|mux2|sdlclkp|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [output_net $inst]
            }
        }
    }
    dict size $seen
}
