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

# TABLES
proc numbers {text} {
    set found {}
    foreach value [split [string map {\" "" \\ "" " " ""} $text] ,] {
        if {![string is double -strict $value]} {
            stop "unparsed number '$value'"
        }
        lappend found $value
    }
    return $found
}

# Linear interpolation, and extrapolation past either end, of a value at x over the points xs.
proc interpolate {xs ys x} {
    if {[llength $xs] == 1} {
        return [lindex $ys 0]
    }
    set at 0
    while {$at < [llength $xs] - 2 && $x > [lindex $xs $at+1]} {
        incr at
    }
    lassign [lrange $xs $at $at+1] x0 x1
    lassign [lrange $ys $at $at+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# A delay table read at zero input slew and at the reference load.
proc table_value {variables index_1 index_2 rows} {
    global reference_load
    set at [dict create input_net_transition 0.0 total_output_net_capacitance $reference_load]
    lassign $variables variable_1 variable_2
    if {![dict exists $at $variable_1] || ($variable_2 ne "" && ![dict exists $at $variable_2])} {
        stop "table variables '$variable_1' and '$variable_2' are not read by this check"
    }
    if {$variable_2 eq ""} {
        return [interpolate $index_1 [lindex $rows 0] [dict get $at $variable_1]]
    }
    set along_1 {}
    set column 0
    foreach point $index_2 {
        lappend along_1 [interpolate $index_1 [lmap row $rows {lindex $row $column}] [dict get $at $variable_1]]
        incr column
    }
    return [interpolate $index_2 $along_1 [dict get $at $variable_2]]
}

# OUTPUT ARCS
# Each delay table of an output pin, keyed by pin, related pin, timing type, condition and the arc's place
# among those of the pin.
proc output_arcs {path} {
    if {![file readable $path]} {
        stop "missing file $path"
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set templates {}
    set template ""
    set arcs {}
    set pin ""
    set direction ""
    set group ""
    set table ""
    foreach line $lines {
        set text [string trim $line]
        if {[regexp {^lu_table_template\((\w+)\) \{$} $text -> name]} {
            set template $name
            dict set templates $template [dict create variable_1 "" variable_2 "" index_1 {} index_2 {}]
            continue
        }
        if {$template ne ""} {
            if {[regexp {^(variable_[12]) : (\w+) ?;$} $text -> key value]} {
                dict set templates $template $key $value
            } elseif {[regexp {^(index_[12])\((.*)\) ?;$} $text -> key value]} {
                dict set templates $template $key [numbers $value]
            } elseif {$text eq "\}"} {
                set template ""
            }
            continue
        }
        if {[regexp {^pin\("([^"]+)"\) \{$} $text -> name]} {
            set pin $name
            set direction ""
            set count 0
            continue
        }
        if {$pin eq ""} {
            continue
        }
        if {$table ne ""} {
            append body $text
            if {$text ne "\}"} {
                continue
            }
            if {![dict exists $templates $table_template]} {
                stop "table of pin $pin names the unknown template $table_template"
            }
            set shape [dict get $templates $table_template]
            set index_1 [dict get $shape index_1]
            set index_2 [dict get $shape index_2]
            if {[regexp {index_1\(([^)]*)\)} $body -> value]} {
                set index_1 [numbers $value]
            }
            if {[regexp {index_2\(([^)]*)\)} $body -> value]} {
                set index_2 [numbers $value]
            }
            if {![regexp {values\((.*)\) ?;} $body -> value]} {
                stop "table $table of pin $pin has no values"
            }
            set rows [lmap row [regexp -all -inline {"[^"]*"} $value] {numbers $row}]
            dict set group $table [table_value [list [dict get $shape variable_1] [dict get $shape variable_2]] $index_1 $index_2 $rows]
            set table ""
            continue
        }
        if {[regexp {^direction : (\w+) ?;$} $text -> value]} {
            set direction $value
        } elseif {$text eq "timing() \{"} {
            set group [dict create related "" type "" condition ""]
        } elseif {$group ne "" && [regexp {^(related_pin|timing_type|sdf_cond) : "?([^";]*)"? ?;$} $text -> key value]} {
            dict set group [dict get {related_pin related timing_type type sdf_cond condition} $key] $value
        } elseif {$group ne "" && [regexp {^(cell_rise|cell_fall)\((\w+)\) \{$} $text -> kind name]} {
            set table $kind
            set table_template $name
            set body ""
        } elseif {$group ne "" && $line eq "      \}"} {
            if {$direction eq "output"} {
                foreach kind {cell_rise cell_fall} {
                    if {![dict exists $group $kind]} {
                        continue
                    }
                    set key [list $pin [dict get $group related] [dict get $group type] [dict get $group condition] $count $kind]
                    dict set arcs $key [dict get $group $kind]
                }
                incr count
            }
            set group ""
        } elseif {$line eq "    \}"} {
            set pin ""
        }
    }
    return $arcs
}

# VIEWS
# Every table is read at zero input slew and at 10 fF, a load that lies inside the load range of every corner.
set reference_load 0.01
set views [need_env CHECK_VIEWS]
set corners [need_env CHECK_CORNERS]
set top [need_env CHECK_TOP]
if {[llength $corners] < 2} {
    stop "CHECK_CORNERS needs the corners from slow to fast, got '$corners'"
}
foreach corner $corners {
    set arcs($corner) [output_arcs $views/${top}_$corner.lib]
    puts "$corner: [dict size $arcs($corner)] output delay tables"
    verdict [expr {[dict size $arcs($corner)] > 0}] "${top}_$corner.lib has output delay tables"
}

# ORDER OF THE CORNERS
# Each corner's view must be written with that corner alone loaded. A view that took a slower corner's
# clock-to-output would show here as an arc no faster than the slower view's, and would hide hold misses
# at the top.
set slower [lindex $corners 0]
foreach corner [lrange $corners 1 end] {
    set keys [dict keys $arcs($slower)]
    set missing 0
    foreach key $keys {
        if {![dict exists $arcs($corner) $key]} {
            incr missing
        }
    }
    set extra 0
    foreach key [dict keys $arcs($corner)] {
        if {![dict exists $arcs($slower) $key]} {
            incr extra
        }
    }
    verdict [expr {$missing == 0 && $extra == 0}] "$corner and $slower have the same output arcs ($missing missing, $extra extra)"

    set worst 0.0
    set worst_key ""
    set slow_arcs 0
    set compared 0
    foreach key $keys {
        if {![dict exists $arcs($corner) $key]} {
            continue
        }
        incr compared
        set ratio [expr {[dict get $arcs($corner) $key] / [dict get $arcs($slower) $key]}]
        if {$ratio >= 1.0} {
            incr slow_arcs
        }
        if {$worst_key eq "" || $ratio > $worst} {
            set worst $ratio
            set worst_key $key
        }
    }
    lassign $worst_key pin related type condition place kind
    verdict [expr {$compared > 0 && $slow_arcs == 0}] [format "every output arc of %s is faster than at %s (%d of %d not); largest ratio %.3f at %s %s from %s" \
        $corner $slower $slow_arcs $compared $worst $pin $kind $related]
    set slower $corner
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
