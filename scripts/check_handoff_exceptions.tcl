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

# Names of objects with indices folded, so that a list of bits reads as one name.
proc summary {objects} {
    set names {}
    foreach object $objects {
        dict incr names [regsub -all {\[\d+\]} [get_full_name $object] {[*]}]
    }
    set parts {}
    dict for {name count} $names {
        lappend parts [expr {$count > 1 ? "$name ($count)" : $name}]
    }
    if {[llength $parts] > 6} {
        set parts [list {*}[lrange $parts 0 5] "and [expr {[llength $parts] - 6}] more"]
    }
    return [join $parts {, }]
}

proc port_names {objects} {
    lsort -dictionary [lmap object $objects {
        if {[sta::object_type $object] ne "Port"} continue
        get_full_name $object
    }]
}

# Pins that a path from these objects starts at: an input port, or the output pins of a cell or a pin.
proc start_pins {objects} {
    set pins {}
    foreach object $objects {
        switch [sta::object_type $object] {
            Port {
                lappend pins $object
            }
            Pin {
                lappend pins $object
            }
            Instance {
                lappend pins {*}[get_pins -quiet -of_objects $object -filter "direction == output"]
            }
        }
    }
    return $pins
}

proc end_pins {objects} {
    set pins {}
    foreach object $objects {
        switch [sta::object_type $object] {
            Port {
                lappend pins $object
            }
            Pin {
                lappend pins $object
            }
            Instance {
                lappend pins {*}[get_pins -quiet -of_objects $object -filter "direction == input"]
            }
        }
    }
    return $pins
}

# Pins of each pin group of a view, with the related pin, timing type and whether it holds early times.
proc view_arcs {path} {
    set arcs {}
    set pin ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
            dict set arcs $pin {}
        } elseif {$line eq "    \}"} {
            set pin ""
        } elseif {$pin ne "" && $line eq "      timing() \{"} {
            set related ""
            set type ""
            set early 0
        } elseif {$pin ne "" && [regexp {^        related_pin : "([^"]+)";} $line -> related]} {
        } elseif {$pin ne "" && [regexp {^        timing_type : (\S+);} $line -> type]} {
        } elseif {$pin ne "" && [string match {        sdf_cond*} $line]} {
            set early 1
        } elseif {$pin ne "" && $line eq "      \}"} {
            dict lappend arcs $pin [list $related $type $early]
        }
    }
    return $arcs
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
set corners [need_env CHECK_CORNERS]
set reference_corner [lindex $corners 0]
foreach library [need_env CHECK_LIBS] {
    read_liberty [need_file $library]
}
read_verilog [need_file $views/$top.v]
link_design $top

# EXCEPTIONS IN THE COMMITTED CONSTRAINTS
foreach source [need_env CHECK_SOURCES] {
    set lines [regexp -all -inline -line \
        {^\s*set_(?:false_path|max_delay|min_delay|multicycle_path)\M.*$} [read_text $source]]
    puts "[file tail $source]: [llength $lines] exception commands"
}

# EXCEPTIONS IN THE HAND-OFF CONSTRAINTS
# Each exception command is recorded with its objects and not applied, and case analysis is left out, so
# that the paths below are those of the netlist itself.
set recorded {}
proc record {command args} {
    lappend ::recorded [list $::mode $command $args]
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command {}
    interp alias {} $command {} record $command
}
proc set_case_analysis {args} {}
foreach mode {func shift} {
    read_sdc [need_file $views/${top}_${mode}_$reference_corner.sdc]
}
if {![llength $recorded]} {
    stop "the hand-off constraints hold no exception"
}

set view_arcs {}
foreach corner $corners {
    dict set view_arcs $corner [view_arcs $views/${top}_$corner.lib]
}

# PORTS REACHED
set number 0
foreach entry $recorded {
    lassign $entry mode command arguments
    incr number
    set from {}
    set through {}
    set to {}
    set flags {}
    set value ""
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
            -from - -rise_from - -fall_from {
                lappend from {*}[join [lindex $arguments [incr at]]]
            }
            -through - -rise_through - -fall_through {
                lappend through {*}[join [lindex $arguments [incr at]]]
            }
            -to - -rise_to - -fall_to {
                lappend to {*}[join [lindex $arguments [incr at]]]
            }
            default {
                if {[string match -* $word]} {
                    lappend flags $word
                } else {
                    set value $word
                }
            }
        }
    }

    # Ports where the paths start or end, and outputs that a start reaches or inputs that reach an end
    # through logic alone.
    set starts [port_names $from]
    set ends [port_names $to]
    set outputs {}
    if {[llength $from]} {
        set reached [port_names [get_fanout -from [start_pins $from] -flat -endpoints_only -trace_arcs all]]
        set to_types [lsort -unique [lmap object $to {sta::object_type $object}]]
        foreach port $reached {
            if {![llength $to] || "Clock" in $to_types || $port in $ends} {
                lappend outputs $port
            }
        }
    }
    if {[llength $to] && ![llength $from]} {
        set inputs [port_names [get_fanin -to [end_pins $to] -flat -startpoints_only -trace_arcs all]]
    } else {
        set inputs {}
    }
    set ports [lsort -unique -dictionary [concat $starts $ends $outputs $inputs]]

    set kind [string map {set_ ""} $command]
    set label [join [concat $kind $flags $value] { }]
    set points {}
    foreach {name objects} [list from $from through $through to $to] {
        if {[llength $objects]} {
            lappend points "-$name [summary $objects]"
        }
    }

    # How the timing views, which are functional, carry the exception. The model writer applies one that
    # starts at an input, and leaves out one that names only its end.
    set view ""
    set ok 1
    if {![llength $ports]} {
        set view "reaches no port"
    } elseif {$mode ne "func"} {
        set view "carried by the shift constraints, no shift timing view"
    } elseif {[llength $through] || [llength $to] && ![llength $starts]} {
        if {$kind eq "false_path" && "-hold" in $flags && ![llength $through] && $inputs eq ""} {
            set early {}
            foreach corner $corners {
                foreach port $ends {
                    if {![dict exists $view_arcs $corner $port]} {
                        lappend early "$corner:$port missing"
                    }
                    foreach arc [dict get $view_arcs $corner $port] {
                        if {[lindex $arc 2]} {
                            lappend early "$corner:$port"
                        }
                    }
                }
            }
            set ok [expr {![llength $early]}]
            set view [expr {$ok ? "carried, no early arcs on these outputs" : "early arcs left on [lrange $early 0 2]"}]
        } elseif {$kind eq "max_delay" && ![llength $through] && $inputs eq ""} {
            set late {}
            foreach corner $corners {
                foreach port $ends {
                    set arcs [expr {[dict exists $view_arcs $corner $port] ? [dict get $view_arcs $corner $port] : {}}]
                    if {![llength [lsearch -all -index 1 $arcs rising_edge]]} {
                        lappend late "$corner:$port"
                    }
                }
            }
            set ok [expr {![llength $late]}]
            set view [expr {$ok ? "bounded by the clock-to-output arcs, which include the clock insertion" \
                : "no clock-to-output arc on [lrange $late 0 2]"}]
        } else {
            set ok 0
            set view "not carried"
        }
    } elseif {$kind eq "false_path" && "-hold" in $flags} {
        set held {}
        foreach corner $corners {
            foreach port $starts {
                foreach arc [dict get $view_arcs $corner $port] {
                    if {[string match hold_* [lindex $arc 1]] || [string match removal_* [lindex $arc 1]]} {
                        lappend held "$corner:$port"
                    }
                }
            }
        }
        set ok [expr {![llength $held]}]
        set view [expr {$ok ? "carried, no hold arcs on these inputs" : "hold arcs left on [lrange $held 0 2]"}]
    } elseif {$kind eq "max_delay" && ![llength $to] && ![llength $through]} {
        set untimed {}
        foreach corner $corners {
            foreach port $starts {
                set types [lmap arc [dict get $view_arcs $corner $port] {lindex $arc 1}]
                if {![llength [lsearch -all -regexp $types {^(setup|recovery)_}]]} {
                    lappend untimed "$corner:$port"
                }
            }
        }
        set ok [expr {![llength $untimed]}]
        set view [expr {$ok ? "setup arcs against the clocks, the bound without clock insertion stays in the constraints" \
            : "no setup arc on [lrange $untimed 0 2]"}]
    } else {
        set ok 0
        set view "not carried"
    }

    verdict $ok "$mode $number: $label [join $points { }]; ports: [expr {[llength $ports] ? [summary [get_ports $ports]] : {none}}]; view: $view"
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
