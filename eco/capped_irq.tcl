set input_db $::env(FLOW_DIR)/final/darter_rsp.odb
set flow_scripts [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_scripts/setup.tcl
set ::clock_tree_built 1
source $flow_scripts/timing.tcl
source $flow_scripts/corners.tcl
source $flow_scripts/reports.tcl
set eco_flow_dir $::env(ECO_FLOW_DIR)
set eco_dir $eco_flow_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE NETS
# Registers are found by their RTL names, which synthesis keeps, and the rest by the cells next to them.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the base layout"
    }
    dict get $::registers $name
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is open"
    }
    return $net
}
proc only {list what} {
    if {[llength $list] != 1} {
        error "eco: [llength $list] candidates for $what"
    }
    lindex $list 0
}
proc loads_of {net pattern} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}
proc output_net_or_null {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] has no output"
}
proc output_net {inst} {
    set net [output_net_or_null $inst]
    if {$net eq "NULL"} {
        error "eco: [$inst getName] drives nothing"
    }
    return $net
}

set base {}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set base index$bit [pin_net [register "u_seq.u_ahb_slave.reg_index\[$bit\]"] Q]
}
dict set base reg_active [pin_net [register u_seq.u_ahb_slave.reg_active] Q]
dict set base reg_write_phase [pin_net [register u_seq.u_ahb_slave.reg_write_phase] Q]
dict set base window_active [pin_net [register u_seq.u_ahb_slave.window_active] Q]
dict set base done_event [pin_net [register "u_seq.irq_event\[0\]"] Q]
for {set bit 14} {$bit <= 26} {incr bit} {
    dict set base dropped[expr {$bit - 14}] [pin_net [register "u_seq.last_result\[$bit\]"] Q]
}

# The fabric reset is the test-mode mux behind the synchronizer: rst_fab_n in test mode, else its output.
set sync_net [pin_net [register u_clkrst.u_fab_rst_sync.second_stage] Q]
set bypass [only [loads_of $sync_net *nor2b*] "the reset mux's first gate"]
set reset_mux [only [loads_of [output_net $bypass] *a21o*] "the reset mux"]
dict set base fab_reset_n [output_net $reset_mux]

# The write data and read data bits are the nets behind the port buffers.
set hwdata_buffer [only [loads_of [[$block findBTerm "ahb_hwdata\[4\]"] getNet] *buf*] "the ahb_hwdata\[4\] buffer"]
dict set base write_data4 [output_net $hwdata_buffer]
set hrdata_net [[$block findBTerm "ahb_hrdata\[4\]"] getNet]
set hrdata_buffer {}
foreach iterm [$hrdata_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set hrdata_buffer [$iterm getInst]
    }
}
if {$hrdata_buffer eq {} || ![string match *buf* [[$hrdata_buffer getMaster] getName]]} {
    error "eco: ahb_hrdata\[4\] has no port buffer"
}
dict set base read_data4 [pin_net $hrdata_buffer A]
set irq_register [register u_seq.u_regs.irq]
dict set base irq_next [pin_net $irq_register D]
dict set base fabric_leaf [pin_net [register "u_seq.u_regs.irq_status\[0\]"] CLK]
dict for {name net} $base {
    puts "eco: base $name = [$net getName]"
}

# ECO LOGIC
# IRQ_STATUS[4] (CAPPED) and IRQ_ENABLE[4] with their reset, clear, set, enable, irq and read-back terms,
# as the RTL of release 1.2.1 has them. Each gate is a spare cell; an input names a base net or the output
# of an earlier gate. The irq term and the window select reach far spares from small base drivers, so
# each goes through a spare buffer near its driver, which keeps the drivers within their slew and
# capacitance limits (sign-off read 2.04 ns and 45.7 fF without them).
set gates {
    write           and2_2  {A reg_active B reg_write_phase}
    status_high_n   or2_2   {A index3 B index1}
    status_low_n    nand2_2 {A index2 B index0}
    select_status   nor2_2  {A status_low_n B status_high_n}
    enable_high_n   or2_2   {A index3 B index0}
    enable_low_n    nand2_2 {A index2 B index1}
    select_enable   nor2_2  {A enable_low_n B enable_high_n}
    write_status    and2_2  {A write B select_status}
    clear_n         nand2_2 {A write_status B write_data4}
    dropped_low     or4_2   {A dropped0 B dropped1 C dropped2 D dropped3}
    dropped_mid     or4_2   {A dropped4 B dropped5 C dropped6 D dropped7}
    dropped_high    or4_2   {A dropped8 B dropped9 C dropped10 D dropped11}
    dropped_any     or4_2   {A dropped_low B dropped_mid C dropped_high D dropped12}
    capped_set      and2_2  {A done_event B dropped_any}
    capped_hold     and2_2  {A capped B clear_n}
    capped_or       or2_2   {A capped_hold B capped_set}
    capped_next     and2_2  {A capped_or B fab_reset_n}
    capped          dfxtp_2 {D capped_next CLK fabric_leaf}
    write_enable    and2_2  {A write B select_enable}
    enable_mux      mux2_2  {A0 capped_enable A1 write_data4 S write_enable}
    enable_next     and2_2  {A enable_mux B fab_reset_n}
    capped_enable   dfxtp_2 {D enable_next CLK fabric_leaf}
    fab_reset_low   inv_2   {A fab_reset_n}
    capped_irq_n    nand2_2 {A capped B capped_enable}
    capped_irq      nor2_2  {A capped_irq_n B fab_reset_low}
    irq_repeat      buf_2   {A irq_next}
    irq_or          or2_2   {A irq_repeat B capped_irq}
    status_read     and2_2  {A select_status B capped}
    enable_read     and2_2  {A select_enable B capped_enable}
    capped_read     or2_2   {A status_read B enable_read}
    read_or         or2_2   {A read_data4 B capped_read}
    window_repeat   buf_4   {A window_active}
    read_mux        mux2_2  {A0 read_or A1 read_data4 S window_repeat}
}

# SPARE CELLS
# A free spare has no net on its output. Each gate takes the free spare of its type nearest to the cells
# that it connects, counting gates placed before it.
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} {
        continue
    }
    if {[output_net_or_null $inst] eq "NULL"} {
        dict lappend free [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] $inst
    }
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

set taken {}
set base_loads [list irq_or [list $irq_register] read_mux [list $hrdata_buffer]]
foreach {gate cell pins} $gates {
    set points {}
    foreach {pin signal} $pins {
        if {[dict exists $base $signal]} {
            set driver [driver_of [dict get $base $signal]]
            if {$driver ne {}} {
                lappend points [centre $driver]
            }
        } elseif {[dict exists $taken $signal]} {
            lappend points [centre [dict get $taken $signal]]
        }
    }
    if {[dict exists $base_loads $gate]} {
        foreach load [dict get $base_loads $gate] {
            lappend points [centre $load]
        }
    }
    if {![llength $points]} {
        error "eco: gate $gate has no placed neighbour"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best {}
    set best_distance Inf
    foreach inst [expr {[dict exists $free $cell] ? [dict get $free $cell] : {}}] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "eco: no free spare $cell for $gate"
    }
    dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $best]
    dict set taken $gate $best
    puts [format "eco: %-16s %-8s %s, %.0f um from its neighbours' centre" $gate $cell [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# CONNECTIONS
# Every net that gains or loses a pin is noted, and only those lose their wires below.
global_route -start_incremental
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
        $net setDoNotTouch 0
    }
}
proc signal_net {signal} {
    if {[dict exists $::base $signal]} {
        return [dict get $::base $signal]
    }
    set name eco_capped_$signal
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}
foreach {gate cell pins} $gates {
    set inst [dict get $taken $gate]
    $inst setDoNotTouch 0
    foreach {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        set net [signal_net $signal]
        touch $net
        $iterm connect $net
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [signal_net $gate]
    touch $net
    $output connect $net
}

# The irq register and the read-data port buffer move to the new terms.
foreach {inst pin signal} [list $irq_register D irq_or $hrdata_buffer A read_mux] {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [signal_net $signal]
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst [dict values $taken] {
    $inst setDoNotTouch 1
}
puts "eco: [dict size $taken] spare cells taken, [llength $touched] nets touched"

# ROUTE
# The router may move sound wires of other nets to make way, in its first pass unless they are dont_touch
# and in its later passes even then. So every net that the change does not touch is held dont_touch for
# the route, which stops after the first pass, and any violation left stops the step.
set held {}
foreach net [$block getNets] {
    if {[lsearch -exact $touched $net] < 0 && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 0 -output_drc $eco_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
foreach net $held {
    $net setDoNotTouch 0
}
set antenna_count [check_antennas -report_file $eco_dir/antenna.rpt]
set drc_file [open $eco_dir/drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
global_connect
check_placement
puts "eco: $drc_count router violations, $antenna_count antenna violations"
if {$drc_count || $antenna_count} {
    error "eco: the routed change is not clean"
}

write_db $eco_dir/11_eco.odb
write_def $eco_dir/11_eco.def

# REPORTS
set report [open $eco_dir/touched_nets.txt w]
foreach net [lsort [lmap net $touched {$net getName}]] {
    puts $report $net
}
close $report
set report [open $eco_dir/spares_used.txt w]
foreach name [lsort [lmap inst [dict values $taken] {$inst getName}]] {
    puts $report $name
}
close $report
extract_corners $eco_dir/eco
report_timing_summary $eco_dir/timing_after_eco.txt "extracted wires, after the metal ECO"

# ELECTRICAL CHECK
# A base register that drives a far spare gains wire, so slew and capacitance limits are checked at every
# scene and any violation stops the step.
utl::teeStringBegin
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    report_check_types -max_slew -max_capacitance -violators -scene $scene
}
set electrical [utl::teeStringEnd]
set file [open $eco_dir/electrical.txt w]
puts $file $electrical
close $file
set violated [regexp -all -line {VIOLATED} $electrical]
puts "eco: $violated slew and capacitance violations"
if {$violated} {
    error "eco: the change breaks slew or capacitance limits, see $eco_dir/electrical.txt"
}
set eco_nets [get_nets eco_capped_*]
set out $eco_dir/eco_paths.txt
file delete $out
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    foreach delay {max min} {
        report_checks -path_delay $delay -scenes $scene -through $eco_nets -group_path_count 3 \
            -fields {slew capacitance} >> $out
    }
}
