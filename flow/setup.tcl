source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(THREADS)
file mkdir $db_dir $report_dir

# DESIGN
# A stage either starts from the netlist or from the database of the stage before it.
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
}
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
if {[info exists input_db]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
} else {
    read_verilog $::env(NETLIST)
    link_design $top
}
set_dont_use $dont_use_cells

# Every supply pin of every instance is on its net: cells added by a step join through global_connect.
proc check_supply_pins {} {
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins]} {
        error "supplies: [llength $open_pins] unconnected supply pins, such as [lrange $open_pins 0 4]"
    }
}
