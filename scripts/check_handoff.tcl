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

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  environment variable $name is not set"
        exit 1
    }
    return $::env($name)
}

# A view must read without an error or a warning. Returns the messages of the read, or stops the check.
proc read_view {command path} {
    if {![file readable $path]} {
        puts "FAIL  missing view $path"
        exit 1
    }
    utl::teeStringBegin
    set failed [catch {$command $path} message]
    set log [utl::teeStringEnd]
    set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $log]
    if {$failed} {
        lappend problems $message
    }
    verdict [expr {[llength $problems] == 0}] "$command [file tail $path] reads cleanly [join [lrange $problems 0 2] {, }]"
    if {$failed} {
        puts "$::checks checks, $::failures failed"
        exit 1
    }
}

proc compare_lists {what expected found} {
    set missing {}
    set extra {}
    foreach item $expected {
        if {$item ni $found} { lappend missing $item }
    }
    foreach item $found {
        if {$item ni $expected} { lappend extra $item }
    }
    set detail "[llength $found] of [llength $expected]"
    if {[llength $missing]} {
        append detail ", missing [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        append detail ", extra [lrange $extra 0 4]"
    }
    verdict [expr {![llength $missing] && ![llength $extra]}] "$what ($detail)"
}

# INPUTS
set top [need_env CHECK_TOP]
set handoff_dir [need_env CHECK_DIR]
set def [need_env CHECK_DEF]
set corners [need_env CHECK_CORNERS]
foreach lef [need_env CHECK_LEFS] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]

# PORTS OF THE LAYOUT
set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    set entry [list [$bterm getName] [string tolower [$bterm getIoType]]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_ports [list [$bterm getName] [$bterm getSigType]]
    } else {
        lappend signal_ports $entry
    }
}
set signal_ports [lsort $signal_ports]
set supply_ports [lsort $supply_ports]

# ABSTRACT
read_view read_lef [file join $handoff_dir $top.lef]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    verdict 0 "abstract holds a macro $top"
    puts "$checks checks, $failures failed"
    exit 1
}
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$die xMin] == 0 \
    && [$die yMin] == 0}] "abstract size [$master getWidth] x [$master getHeight] equals the die [$die dx] x [$die dy]"

set lef_signals {}
set lef_supplies {}
set off_edge {}
set off_layer {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies [list $name [$mterm getSigType]]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met5"} {
                    lappend off_layer $name
                }
            }
        }
        continue
    }
    lappend lef_signals [list $name [string tolower [$mterm getIoType]]]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [$die dx] && [$box yMax] < [$die dy]} {
                lappend off_edge $name
            }
        }
    }
}
compare_lists "abstract signal pins and directions equal the layout's ports" $signal_ports [lsort $lef_signals]
compare_lists "abstract supply pins equal the layout's" $supply_ports [lsort $lef_supplies]
verdict [expr {[llength $lef_supplies] == 2 && ![llength $off_layer]}] \
    "abstract supply pins lie on met5 only [lsort -unique $off_layer]"
verdict [expr {![llength $off_edge]}] "every signal pin shape of the abstract touches the die edge [lrange $off_edge 0 4]"

# TIMING VIEWS
foreach corner $corners {
    set library_name ${top}_$corner
    set path [file join $handoff_dir $library_name.lib]
    read_view read_liberty $path
    set cell [get_lib_cells -quiet $library_name/$top]
    if {![llength $cell]} {
        verdict 0 "$library_name holds a cell $top"
        continue
    }
    set bits {}
    foreach port [get_lib_pins $library_name/$top/*] {
        if {![$port is_bus]} {
            lappend bits [list [get_name $port] [get_property $port direction]]
        }
    }
    compare_lists "$library_name pins and directions equal the layout's ports" $signal_ports [lsort $bits]

    # The corner's supply voltage, 1v80 for 1.80 V, tells which cell library timed the view.
    regexp {_(\d+)v(\d+)$} $corner -> volts hundredths
    set expected "$volts.$hundredths"
    set file [open $path]
    set found [lindex [regexp -inline {nom_voltage\s*:\s*[0-9.]+} [read $file]] 0]
    close $file
    verdict [expr {[regexp {([0-9.]+)$} $found -> voltage] && abs($voltage - $expected) < 1e-6}] \
        "$library_name was timed at $expected V ($found)"
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
