package require json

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

proc read_text {path} {
    set file [open [need_file $path]]
    set text [read $file]
    close $file
    return $text
}

# Runs a read and fails on any error or warning that it prints.
proc read_clean {what args} {
    sta::redirect_string_begin
    set failed [catch {{*}$args} message]
    set log [sta::redirect_string_end]
    set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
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
set mode [need_env CHECK_MODE]
set corner [need_env CHECK_CORNER]
set netlist [need_file $views/$top.v]
set spef [need_file $views/${top}_$corner.spef]
set sdc [need_file $views/${top}_${mode}_$corner.sdc]
set manifest [read_text $views/manifest.txt]
set report_file [need_env CHECK_SIGNOFF]
puts "mode $mode, corner $corner: [file tail $netlist], [file tail $spef], [file tail $sdc]"

# SIGN-OFF FIGURES
if {[catch {json::json2dict [read_text $report_file]} report]} {
    stop "cannot read $report_file: $report"
}
set figures {}
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${corner}_ns
    if {![dict exists $report figures $key]} {
        stop "$report_file has no figure $key"
    }
    dict set figures $side [dict get $report figures $key]
}

# The sign-off run must have judged the layout that the views came from.
if {![regexp -line {^# layout (\S+) ([0-9a-f]{64})$} $manifest -> layout layout_sum]} {
    stop "the manifest names no layout"
}
if {![dict exists $report inputs $layout]} {
    stop "$report_file lists no input $layout"
}
set signed_sum [dict get $report inputs $layout]
verdict [expr {$signed_sum eq $layout_sum}] \
    "sign-off report [file tail [file dirname $report_file]] judged the layout of the views ([string range $layout_sum 0 11])"

# Constraints changed since sign-off are noted, since the slack below then shows whether they still agree.
foreach {line source source_sum} [regexp -all -inline -line {^# constraints (\S+) ([0-9a-f]{64})$} $manifest] {
    if {![dict exists $report inputs $source]} {
        stop "$report_file lists no input $source"
    }
    if {[dict get $report inputs $source] ne $source_sum} {
        puts "note  sign-off read $source [string range [dict get $report inputs $source] 0 11],\
            the views were written from [string range $source_sum 0 11]"
    }
}

# The constraints must stand alone.
set constraints [read_text $sdc]
set outside [regexp -all -inline -line {^\s*(?:source|read_sdc|include)\s.*$} $constraints]
verdict [expr {![llength $outside]}] "[file tail $sdc] reads no other file [lrange $outside 0 1]"

# DESIGN
foreach library [need_env CHECK_LIBS] {
    read_clean "read_liberty [file tail $library]" read_liberty [need_file $library]
}
read_clean "read_verilog [file tail $netlist]" read_verilog $netlist
read_clean "link_design $top" link_design $top
read_clean "read_spef [file tail $spef]" read_spef $spef
read_clean "read_sdc [file tail $sdc]" read_sdc $sdc

# As sign-off times it: on-chip variation, with recovery, removal and clock gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# Only a driver without a load may lack parasitics (unused outputs of adders, tie cells and SRAMs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "cannot read report_parasitic_annotation"
}
set missing {}
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [set port [get_ports -quiet $name]]]} {
        set pin [sta::get_port_pin_error pin $port]
    }
    if {![llength $pin]} {
        stop "report_parasitic_annotation names $name, which is not in the netlist"
    }
    set net [$pin net]
    if {$net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
verdict [expr {![llength $missing]}] \
    "every driver with a load has parasitics ($unannotated unannotated and $partial partly annotated drivers, $unloaded without a load) [lrange $missing 0 4]"

# SLACK
set periods [lmap clock [all_clocks] {get_property $clock period}]
if {![llength $periods]} {
    stop "[file tail $sdc] defines no clock"
}
set period [tcl::mathfunc::min {*}$periods]
set tolerance [expr {0.02 * $period}]
foreach {side path_delay} {setup max hold min} {
    set slack [expr {[sta::worst_slack_cmd $path_delay] * 1e9}]
    set path [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack] 0]
    set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    set expected [dict get $figures $side]
    set difference [expr {$slack - $expected}]
    verdict [expr {abs($difference) <= $tolerance}] [format \
        "%s slack %.3f ns against sign-off's %.3f ns, off by %.3f within %.3f ns (2%% of %.1f ns), worst %s" \
        $side $slack $expected $difference $tolerance $period $ends]
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
