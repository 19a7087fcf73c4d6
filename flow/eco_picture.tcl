set flow_scripts [file dirname [info script]]
source $flow_scripts/config.tcl
set picture_dir $flow_dir/pictures
file mkdir $picture_dir

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $flow_dir/final/$top.def
set block [ord::get_db_block]

# NEW CELLS
# The cells that the ECO added, as its placement report lists them.
set report [open $flow_dir/eco/placed_cells.txt]
set names {}
foreach line [split [read $report] "\n"] {
    if {[string match "#*" $line] || [string match "cell *" $line]
            || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+$} [string trim $line] -> name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: $name is not in the final layout"
    }
    lappend names [$inst getName]
}
close $report
if {![llength $names]} {
    error "picture: no new cells in $flow_dir/eco/placed_cells.txt"
}
puts "picture: [llength $names] new cells"

# WHOLE BLOCK
set plain [list -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false}]
save_image -resolution 2.0 {*}$plain $picture_dir/eco_routed.png

# THE CHANGE
# The new cells are highlighted over the block with the signal wires hidden. Highlights are drawn only in
# the viewer's own context.
set highlight [join [lmap name $names {list gui::highlight_inst $name 0}] "\n"]
gui::show "
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    $highlight
    gui::fit
    save_image -resolution 2.0 $picture_dir/eco_change.png
" false
