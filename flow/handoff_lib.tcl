set input_db $::env(FLOW_DIR)/final/$::env(TOP).odb
set flow_scripts [file dirname [info script]]
set corner $::env(HANDOFF_CORNER)
source $flow_scripts/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# PARASITICS
set process [lindex [split $corner _] 0]
read_spef $flow_dir/final/${top}_$process.spef

# CONSTRAINTS
# The corner's functional hand-off constraints, without set_driving_cell.
source $flow_scripts/timing.tcl

# TIMING MODEL
set library $handoff_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $library

# HOLD FALSE PATHS TO OUTPUTS
# The model writer leaves out exceptions that name only an end, so an output under a hold false path on
# every path to it (scan_out in functional mode) would still get early clock-to-output arcs. The early
# arcs are the groups with an sdf_cond, and they are taken out of those pins.
proc hold_free_outputs {sdc} {
    set reader [interp create -safe]
    $reader eval {
        set found {}
        proc unknown {args} {}
        foreach kind {ports pins cells nets clocks lib_cells} {
            proc get_$kind {args} "return $kind:\[lindex \$args end\]"
        }
        proc set_false_path {args} {
            set at [lsearch -exact $args -to]
            if {"-hold" ni $args || $at < 0 || [lsearch -regexp $args {^-(from|through|rise_from|fall_from)$}] >= 0} {
                return
            }
            set ends [concat {*}[lindex $args $at+1]]
            if {[llength [lsearch -all -inline -not -glob $ends ports:*]]} {
                return
            }
            foreach end $ends {
                lappend ::found [string range $end 6 end]
            }
        }
    }
    set file [open $sdc]
    $reader eval [read $file]
    close $file
    set ports [$reader eval {set found}]
    interp delete $reader
    return [lsort -unique $ports]
}

set ports [hold_free_outputs $::env(SDC)]
set file [open $library]
set lines [split [read $file] \n]
close $file
set kept {}
set group {}
set port ""
set removed 0
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
        set port [expr {$name in $ports ? $name : ""}]
    } elseif {$line eq "    \}"} {
        set port ""
    }
    if {$port ne "" && $line eq "      timing() \{"} {
        set group [list $line]
        continue
    }
    if {[llength $group]} {
        lappend group $line
        if {$line eq "      \}"} {
            if {[lsearch -glob $group {*sdf_cond*}] >= 0} {
                incr removed
            } else {
                lappend kept {*}$group
            }
            set group {}
        }
        continue
    }
    lappend kept $line
}
set file [open $library w]
puts -nonewline $file [join $kept \n]
close $file
puts "handoff: [llength $ports] outputs under a hold false path, $removed early arc groups taken out of $corner"
