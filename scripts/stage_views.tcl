# Netlist, DEF and tt parasitics of an unrouted stage, in the names of the final views, so that the idle
# ratio check and the power breakdown can measure a placed or clock-tree database. Wires are the placement
# estimate of the platform's layer values, since the stage has no routing to extract.
foreach name {STAGE_DB STAGE_OUT SDC PLATFORM_DIR SRAM_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  environment variable $name is not set"
        exit 1
    }
}
set cell_lib [file join [file dirname $::env(CELL_LIB)] sky130_fd_sc_hd__tt_025C_1v80.lib]
foreach path [list $::env(STAGE_DB) $::env(SDC) $cell_lib $::env(SRAM_LIB)] {
    if {![file readable $path]} {
        puts "FAIL  missing input $path"
        exit 1
    }
}
file mkdir $::env(STAGE_OUT)
set top darter_rsp
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
    set top $::env(TOP)
}

read_db $::env(STAGE_DB)
set block_name [[[[ord::get_db] getChip] getBlock] getName]
if {$block_name ne $top} {
    puts "FAIL  $::env(STAGE_DB) holds $block_name, not $top"
    exit 1
}
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets keep the tree script's met5 estimate, as the stage saw them.
set_wire_rc -clock -layer met5
estimate_parasitics -placement -spef_file $::env(STAGE_OUT)/${top}_tt.spef

write_def $::env(STAGE_OUT)/$top.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $::env(STAGE_OUT)/$top.v
puts "stage views of $::env(STAGE_DB) in $::env(STAGE_OUT)"
