set share_limit 0.08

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
# CHECK_BEFORE_DEF is the layout as it stood before the first hold repair, after clock tree balancing.
set lefs [need_env CHECK_LEFS]
set def [need_env CHECK_DEF]
set before_def [need_env CHECK_BEFORE_DEF]
foreach path [concat $lefs [list $def $before_def]] {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}

# CELLS BEFORE HOLD REPAIR
# Only the component names are needed, so the DEF is read as text. Escapes are dropped on both sides.
set before {}
set file [open $before_def]
set in_components 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
        set in_components 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
        dict set before [string map {\\ {}} $name] 1
    }
}
close $file
if {![dict size $before]} {
    fail "no components read from $before_def"
}

# FINAL LAYOUT
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def
} message]} {
    fail "the layout could not be loaded: $message"
}
set block [ord::get_db_block]
puts "layout $def of [clock format [file mtime $def] -format {%Y-%m-%d %H:%M}]"
set dbu [$block getDbUnitsPerMicron]

# STANDARD CELLS AND HOLD CELLS
# Standard cells are every instance but macros, taps, fill and decaps, as sign-off counts cell area. The
# repairs name the buffers they insert for hold hold<N>. A delay cell added after clock tree balancing
# under another name can only be a hold fix too, and counts with them.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_masters {}
set renamed 0
set unnamed_delays 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match *decap* $master_name] || [string match *fill* $master_name] || [string match *tapvpwrvgnd* $master_name]} {
        continue
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set name [string map {\\ {}} [$inst getName]]
    set is_new [expr {![dict exists $before $name]}]
    set named_hold [regexp {^hold\d+$} $name]
    set is_delay [regexp {__(dlygate|dlymetal|clkdlybuf)} $master_name]
    if {$named_hold && !$is_new} {
        incr renamed
    }
    if {$is_new && ($named_hold || $is_delay)} {
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters $master_name
        if {!$named_hold} {
            incr unnamed_delays
        }
    }
}
if {$cell_count == 0} {
    fail "no standard cells in $def"
}
if {$renamed} {
    fail "$renamed cells named hold<N> stood in the layout before hold repair, so the name no longer marks repair cells"
}

# REPORT
puts "hold repair cells by master"
set ranked [lsort -stride 2 -index 1 -integer -decreasing $hold_masters]
foreach {master count} [lrange $ranked 0 23] {
    puts [format "  %-34s %6d" $master $count]
}
if {[llength $ranked] > 24} {
    puts "  and [expr {[llength $ranked] / 2 - 12}] more masters"
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
puts [format "hold cells %d (%d delay cells among them without the hold name), %.1f um2" $hold_count $unnamed_delays $hold_area]
puts [format "standard cells %d, %.1f um2 (macros, taps, fill and decaps left out)" $cell_count $cell_area]
set share [expr {$hold_area / $cell_area}]
if {$share > $share_limit} {
    puts [format "FAIL  hold cell share %.2f%% over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $share_limit}]]
    exit 1
}
puts [format "PASS  hold cell share %.2f%% (limit %.0f%%)" [expr {100 * $share}] [expr {100 * $share_limit}]]
