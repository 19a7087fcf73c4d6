# CORNERS AND MODES
# Setup is closed at ss, and hold at ss, tt and ff in both modes. The SRAM has a typical view only, which
# serves every corner under the SDC's 10% derate.
set timing_corners {ss tt ff}
set library_dir [file dirname $::env(CELL_LIB)]
set corner_libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
foreach {corner library} $corner_libraries {
    if {[file join $library_dir $library] ne $::env(CELL_LIB)} {
        read_liberty [file join $library_dir $library]
    }
}

read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach {corner library} $corner_libraries {
    set libraries [list [file join $library_dir $library] $::env(SRAM_LIB)]
    define_scene $corner -mode func -liberty $libraries
    define_scene ${corner}_shift -mode shift -liberty $libraries
}
set_scene ss

# EXTRACTION
# Sign-off extracts the slow corner with the kit's maximum RC rules, the fast one with the minimum and
# the typical one with the nominal. Each corner's SPEF serves both modes.
set corner_rules {
    ss rules.openrcx.sky130A.max.calibre
    tt rules.openrcx.sky130A.nom.calibre
    ff rules.openrcx.sky130A.min.calibre
}

proc extract_corners {spef_stem} {
    foreach {corner rules} $::corner_rules {
        set rules [file join $::env(RCX_DIR) $rules]
        define_process_corner -ext_model_index 0 $rules
        extract_parasitics -ext_model_file $rules
        write_spef ${spef_stem}_$corner.spef
        read_spef -corner $corner ${spef_stem}_$corner.spef
        read_spef -corner ${corner}_shift ${spef_stem}_$corner.spef
    }
}
