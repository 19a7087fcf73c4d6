set ratio_limit 0.15
set least_annotated 0.95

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
# The standard-cell bounds of the outline (Darter-RSP specification, section Power recovery).
set settings [need_env POWER_SETTINGS]
if {![file readable $settings]} {
    fail "missing input $settings"
}
source $settings
foreach name {full_load_limit_mw armed_limit_mw} {
    if {![info exists $name] || ![string is double -strict [set $name]]} {
        fail "$settings sets no $name"
    }
}

set threads 4
if {[info exists ::env(POWER_THREADS)]} {
    set threads $::env(POWER_THREADS)
}

# LAYOUT AT TT
# The SDC takes the port budgets from the built tree, as the flow reads it after clock tree synthesis.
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

# POWER BY WINDOW
# Both activity files come from one simulation build, so the second read replaces every pin's activity.
# Standard cells are the sequential, combinational and clock groups; macros and pads are left out.
set cells_mw {}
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
    if {[catch {::json::json2dict $text} groups] || ![dict exists $groups Total total]} {
        fail "power report not understood:\n$text"
    }
    set watts 0.0
    foreach group {Sequential Combinational Clock} {
        if {![dict exists $groups $group total]} {
            fail "power report has no $group group"
        }
        set watts [expr {$watts + [dict get $groups $group total]}]
    }
    dict set cells_mw $window [expr {1000 * $watts}]
    dict set macro_mw $window [expr {1000 * [dict get $groups Macro total]}]
    report_power -digits 6 > [file join $report_dir power_$window.rpt]
}

# RATIO
set idle [dict get $cells_mw idle]
set load [dict get $cells_mw load]
if {$load <= 0} {
    fail "no standard-cell power at full load"
}
set ratio [expr {$idle / $load}]
puts [format "%-10s %14s %12s" window cells_mw macros_mw]
foreach window {idle load} {
    puts [format "%-10s %14.4f %12.4f" $window [dict get $cells_mw $window] [dict get $macro_mw $window]]
}
set failures 0
if {$ratio > $ratio_limit} {
    puts [format "FAIL  idle ratio %.2f%% over the limit of %.0f%%" [expr {100 * $ratio}] [expr {100 * $ratio_limit}]]
    incr failures
} else {
    puts [format "PASS  idle ratio %.2f%% (limit %.0f%%)" [expr {100 * $ratio}] [expr {100 * $ratio_limit}]]
}
if {$load > $full_load_limit_mw} {
    puts [format "FAIL  standard cells at full load %.3f mW over the limit of %.2f mW" $load $full_load_limit_mw]
    incr failures
} else {
    puts [format "PASS  standard cells at full load %.3f mW (limit %.2f mW)" $load $full_load_limit_mw]
}
if {$idle > $armed_limit_mw} {
    puts [format "FAIL  standard cells in ARMED %.3f mW over the limit of %.2f mW" $idle $armed_limit_mw]
    incr failures
} else {
    puts [format "PASS  standard cells in ARMED %.3f mW (limit %.2f mW)" $idle $armed_limit_mw]
}
exit [expr {$failures > 0}]
