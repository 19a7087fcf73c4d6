set input_db $::env(FLOW_DIR)/db/1_floorplan.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SCAN FLIP-FLOPS
# Each flip-flop is rebuilt under its own name as the kit's mux-D scan cell of the same function (dfxtp
# to sdfxtp, dfrtp to sdfrtp and so on), which keeps every pin of the plain cell and adds SCD and SCE.
# SCE goes to scan_en. Until the chains are stitched, SCD reads the flip-flop's own Q, so that no scan
# input is left open.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} [$master getName] -> library cell]} {
        continue
    }
    set name [$inst getName]
    set keep_plain 0
    foreach pattern $scan_plain_patterns {
        if {[string match $pattern $name]} {
            set keep_plain 1
        }
    }
    if {$keep_plain} {
        lappend plain $name
        continue
    }
    set twin [$db findMaster ${library}s$cell]
    if {$twin eq "NULL"} {
        error "scan: [$master getName] of $name has no scan cell"
    }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            error "scan: [$twin getName] lacks pin [$mterm getName] of [$master getName]"
        }
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }

    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$inst findITerm SCD] connect [$q getNet]
    incr swapped
}
puts "scan: $swapped flip-flops take scan cells, [llength $plain] stay plain"
foreach name [lsort $plain] {
    puts "scan: plain $name"
}

global_connect
write_db $db_dir/2_scan_swap.odb
