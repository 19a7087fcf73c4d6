set_thread_count $::env(THREADS)

# LIBRARIES
# The SRAM view is a run-time copy without the 0.04 ns transition limit on its address and mask pins, which
# no sky130hd cell meets at ss. Sign-off lists those pins under [[timing.macro_pin]] with the SDC's limit.
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)

# The technology LEF gives the wires of the process, so no wire-load model is used.
read_lef $::env(TECH_LEF)

# CELLS
# Probe, low-power and delay cells stay out of the logic, and and2_0, which breaks npc.2 beside some cells. Scan flip-flops and lockup latches come from the
# scan step, and flip-flops with an enable pin are left out so that every register has a plain scan twin.
set_dont_use {
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
}

# REGISTERS
# Registers keep their names and polarity, so that every register of the RTL has its own flip-flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The configuration's defines choose the range-bin count and the top (DARTER_SHORT_RANGE: darter_rsp_short).
set top $::env(TOP)
foreach name $::env(RTL_DEFINES) {
    read_rtl -define $name=1
}
read_rtl -top $top -parameter NUM_BFLY=$::env(NUM_BFLY) {*}$::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SDC)

# The clock muxes and root clock gates of the RTL stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*" *]

# The stages guide eqcheck and leave the netlist unchanged, byte for byte.
synthesize -stages $::env(SYNTH_DIR)/stages

# RESULTS
set out $::env(SYNTH_DIR)
write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
