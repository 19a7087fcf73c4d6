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
write_verilog $::env(CHECK_NETLIST)
