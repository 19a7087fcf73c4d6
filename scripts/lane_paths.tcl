# Worst setup slack at ss of the paths from the CFAR window controls into each lane's adders, on a routed
# layout with its ss extraction. Reads CHECK_LEFS, CHECK_DEF, CHECK_SPEF, CELL_LIB, SRAM_LIB and SDC.
foreach name {CHECK_LEFS CHECK_DEF CHECK_SPEF CELL_LIB SRAM_LIB SDC} {
    if {![info exists ::env($name)] || ![llength $::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
source $::env(SDC)
set_propagated_clock [all_clocks]

# REGISTERS
# The controls are the registers named for them in u_cfar, one set or one for each lane. The ends are the
# lanes' upper_sum registers.
set controls {}
set ends {0 {} 1 {} 2 {} 3 {}}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![string match u_cfar.* $name] || ![regexp {__s?df} [get_property $cell ref_name]]} {
        continue
    }
    if {[regexp {^u_cfar\.(gen_lane\[\d\]\.)?(lane_first|first|mask_upper|mask_enter|mask_leave)\$} $name]} {
        lappend controls $cell
    } elseif {[regexp {^u_cfar\.gen_lane\[(\d)\]\.u_lane\.upper_sum} $name -> lane]} {
        dict lappend ends $lane $cell
    }
}
if {![llength $controls]} {
    puts "FAIL  no control registers found"
    exit 1
}
puts "lane_paths: [llength $controls] control registers"

# PATHS
set worst Inf
set least -Inf
dict for {lane cells} $ends {
    if {![llength $cells]} {
        puts "FAIL  lane $lane has no upper_sum registers"
        exit 1
    }
    set path [lindex [find_timing_paths -from $controls -to $cells -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts "FAIL  no timed path into lane $lane"
        exit 1
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "lane_paths: lane %s worst %.3f ns from %s to %s" $lane $slack $start $end]
    set worst [expr {min($worst, $slack)}]
    set least [expr {max($least, $slack)}]
}
puts [format "lane_paths: worst %.3f ns, best lane %.3f ns" $worst $least]
