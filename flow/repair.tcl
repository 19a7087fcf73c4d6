set input_db $::env(FLOW_DIR)/db/4_scan_stitch.odb
set flow_scripts [file dirname [info script]]
source $flow_scripts/setup.tcl
source $flow_scripts/timing.tcl
source $flow_scripts/clock_nets.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no port meets logic directly and the port's load
# and drive do not depend on the logic behind it.
buffer_ports -inputs -outputs

# clk_scan is no clock in this mode, so it took a minimum-size port buffer like a data input, which added
# 0.24 ns to every scan tree at ss (runs/012_clock_insertion.rst). Sign-off wants a buffer at every port, so
# that buffer becomes a clock buffer with a sharp edge.
set scan_clock_net [[[ord::get_db_block] findBTerm clk_scan] getNet]
set scan_clock_buffers {}
foreach iterm [net_loads $scan_clock_net] {
    if {[string match *__buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend scan_clock_buffers [[$iterm getInst] getName]
    }
}
if {[llength $scan_clock_buffers] != 1 || [llength [get_cells $scan_clock_buffers]] != 1} {
    error "repair: expected one port buffer on clk_scan, found [llength $scan_clock_buffers]"
}
replace_cell [get_cells $scan_clock_buffers] sky130_fd_sc_hd__clkbuf_8

estimate_parasitics -placement

# Placement wires read shorter than the extracted ones, so design repair aims 20% under the limits. The
# scan enable and test mode switch in test, where their trees are held to the same limits, so their case
# analysis is lifted for the repair: held at 0, their trees were left to minimum-size inverters (4.7 ns
# and 2.6 ns of slew at ss).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
report_design_area

global_connect
write_db $db_dir/5_repair.odb
