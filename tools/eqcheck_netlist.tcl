read_db $::env(PLACED_DB)
write_verilog $::env(PLACED_NETLIST)

# SCAN OUTPUTS
# The reference has no scan_out port, so the copy for the check drops the eight chain ends.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "equivalence netlist: no scan_out port in $::env(PLACED_DB)"
}
# GATE COPIES
# The layout copies some root clock gates once for each unit, with the original's clock, enable and
# test-enable nets. The equivalence checker pairs no register behind a copy, so the copy for the check
# merges each copy back into the gate whose inputs it shares. A copy with other input nets stops the script.
set kept {}
set merged 0
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    set inputs {}
    foreach pin {CLK GATE SCE} {
        lappend inputs [[[$inst findITerm $pin] getNet] getName]
    }
    dict lappend kept $inputs $inst
}
dict for {inputs family} $kept {
    set family [lsort -command {apply {{a b} {expr {[string length [$a getName]] - [string length [$b getName]]}}}} $family]
    set gate [lindex $family 0]
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach copy [lrange $family 1 end] {
        if {[string first [$gate getName] [$copy getName]] != 0} {
            error "equivalence netlist: [$copy getName] shares its inputs with [$gate getName] but is not its copy"
        }
        set copy_net [[$copy findITerm GCLK] getNet]
        $copy setDoNotTouch 0
        $copy_net setDoNotTouch 0
        foreach iterm [$copy_net getITerms] {
            if {[$iterm getInst] ne $copy} {
                $iterm disconnect
                $iterm connect $gated_net
            }
        }
        foreach iterm [$copy getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $copy_net
        incr merged
    }
}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && [regexp {_(lane\d+|queue|butterfly\d+)$} [$inst getName]]} {
        error "equivalence netlist: gate copy [$inst getName] has inputs of its own"
    }
}
puts "equivalence netlist: $merged gate copies merged into their gates"

write_verilog $::env(CHECK_NETLIST)
