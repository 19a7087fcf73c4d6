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

# Runs a read and fails on any error or warning that it prints.
proc read_clean {what args} {
    utl::teeStringBegin
    set failed [catch {{*}$args} message]
    set log [utl::teeStringEnd]
    set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $log]
    if {$failed} {
        lappend problems $message
    }
    if {[llength $problems]} {
        stop "$what: [join [lrange $problems 0 2] {; }]"
    }
}

# INPUTS
set top darter_rsp
foreach name {CHECK_TOP TOP} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set top $::env($name)
        break
    }
}
set views [need_env CHECK_VIEWS]
set corner [need_env CHECK_CORNER]
set library_file [need_file $views/${top}_$corner.lib]
set arrival_file [need_file $views/${top}_clock_arrivals.csv]
read_clean "read_lef technology" read_lef [need_file [need_env CHECK_TECH_LEF]]
read_clean "read_lef cells" read_lef [need_file [need_env CHECK_CELL_LEF]]
read_clean "read_lef $top.lef" read_lef [need_file $views/$top.lef]
read_clean "read_liberty cells" read_liberty [need_file [need_env CHECK_CELL_LIB]]
read_clean "read_liberty [file tail $library_file]" read_liberty $library_file
set wrapper tests/cases/${top}_wrapper.v
if {[info exists ::env(CHECK_WRAPPER)] && $::env(CHECK_WRAPPER) ne ""} {
    set wrapper $::env(CHECK_WRAPPER)
}
read_clean "read_verilog wrapper" read_verilog [need_file $wrapper]
read_clean "link_design" link_design ${top}_wrapper
set block_cell [get_lib_cells -quiet ${top}_$corner/$top]
verdict [expr {[llength $block_cell] == 1 && [get_property [get_cells u_block] ref_name] eq $top}] \
    "the wrapper holds $top from ${top}_$corner"

# MEAN CLOCK ARRIVALS
set file [open $arrival_file]
set arrivals {}
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign [split $line ,] mode row_corner clock mean
    if {$mode eq "func" && $row_corner eq $corner} {
        dict set arrivals $clock $mean
    }
}
close $file
foreach clock {clk_core clk_fab} {
    if {![dict exists $arrivals $clock] || ![string is double -strict [dict get $arrivals $clock]]} {
        stop "[file tail $arrival_file] gives no mean arrival of $clock at $corner"
    }
}
puts [format "mean clock arrival at %s: clk_core %.3f ns, clk_fab %.3f ns" $corner \
    [dict get $arrivals clk_core] [dict get $arrivals clk_fab]]

# CLOCKS
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
create_clock -name clk_adc -period 25.0 [get_ports clk_adc]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks {clk_fab clk_adc}]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Interface, clock, whether the budget counts from the clock at the pin or from the mean arrival at the
# registers, ports, and the input and output delays (max, min) in ns.
set budgets {
    adc clk_adc pin  {adc_valid adc_first adc_data*} {11.0 1.5} {}
    ahb clk_fab mean {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*} {12.0 0.0} {}
    ahb clk_fab mean {ahb_hreadyout ahb_hresp ahb_hrdata* irq} {} {11.0 0.0}
    det clk_core mean {det_ready} {5.5 0.0} {}
    det clk_core mean {det_valid det_last det_data*} {} {5.0 0.0}
}

# A budget against the mean arrival becomes a delay from the clock edge at the pin: the arrival is added to
# an input delay and taken from an output delay.
set budgeted {}
foreach {interface clock against patterns input output} $budgets {
    set shift [expr {$against eq "mean" ? [dict get $arrivals $clock] : 0.0}]
    set ports [get_ports $patterns]
    if {[llength $input]} {
        lassign $input max min
        set_input_delay -clock $clock -max [expr {$max + $shift}] $ports
        set_input_delay -clock $clock -min [expr {$min + $shift}] $ports
    } else {
        lassign $output max min
        set_output_delay -clock $clock -max [expr {$max - $shift}] $ports
        set_output_delay -clock $clock -min [expr {$min - $shift}] $ports
    }
    foreach port $ports {
        dict set budgeted [get_full_name $port] $interface
    }
}

# The slave reads neither the burst type, the protection bits nor the low transfer bit, so the view has no
# arc on them.
set unread [lmap port [get_ports {ahb_hburst* ahb_hprot* ahb_htrans[0]}] {get_full_name $port}]

# PORT ARCS
set worst {}
set missing {}
dict for {name interface} $budgeted {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach {side path_delay} {setup max hold min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $path_delay]
        } else {
            set paths [find_timing_paths -to $port -path_delay $path_delay]
        }
        if {![llength $paths]} {
            if {$name ni $unread} {
                lappend missing "$name $side"
            }
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set key [list $interface $direction $side]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $name]
        }
    }
}
verdict [expr {![llength $missing]}] \
    "every budgeted port has setup and hold arcs, [llength $unread] unread AHB inputs aside [lrange $missing 0 5]"

puts [format "%-9s %-6s %-5s %9s  %s" interface port check slack_ns "worst port"]
foreach key [lsort [dict keys $worst]] {
    lassign $key interface direction side
    lassign [dict get $worst $key] slack name
    puts [format "%-9s %-6s %-5s %9.3f  %s" $interface $direction $side $slack $name]
    verdict [expr {$slack >= 0.0}] [format "%s %s %s slack %.3f ns at %s" $interface $direction $side $slack $name]
}
verdict [expr {[dict size $worst] == 10}] "[dict size $worst] of 10 interface checks were timed"

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
