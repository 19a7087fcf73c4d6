# Rows are cut around the banks with their halos, and a tap goes into every row within the kit's 15 um rule.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# OUTER GAPS
# Row pieces beside the banks in the outer gaps go, with their taps. Rows that cross a gap in a channel stay,
# so that the rows still span the core, which a DEF gives only as their extent. The taps under the gaps'
# hard blockages go, because check_placement refuses a cell there.
set gap_west $west_x
set gap_east [expr {$east_x + $macro_width}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $gap_west || [$box xMin] >= $gap_east} {
        odb::dbInst_destroy $inst
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $gap_west || [$box xMin] >= $gap_east} {
        odb::dbRow_destroy $row
    }
}
set taps [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_cell]]
puts "taps: $taps taps in [llength [$block getRows]] rows"
