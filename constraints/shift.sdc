# CLOCK
create_clock -name clk_scan -period 40.0 -waveform {0.0 20.0} [get_ports clk_scan]

# The 40 MHz setup margin is kept for the test clock, which has no target of its own.
set_clock_uncertainty -setup 0.75 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# MODE
# Test mode: the root muxes put clk_scan on all three trees, both SRAM ports
# are deselected and the reset synchronizers are bypassed by the pins.
set_case_analysis 1 [get_ports scan_mode]

# Shift: every scan flip-flop takes its scan input and the root clock gates
# are held open by their test enables.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, which is used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]

# DRIVERS AND LOADS
# A mid-size buffer stands for the tester channel or the driving block at
# every input, and 10 fF for the wire and input stage at every output.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins are held to this limit in place of the
# 0.04 ns of their Liberty view, which no cell meets at the slow corner.
set_max_transition 1.5 [current_design]

# SCAN PORTS (clk_scan)
# The tester drives scan_in up to 40% of a period after the clk_scan edge and
# strobes scan_out 40% of a period before the next one.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 16.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {adc_valid adc_first adc_data* ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* det_ready}]
set functional_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq det_valid det_last det_data*}]

# While scan_en is high every flip-flop that these inputs reach takes its scan
# input instead, so they are never captured, and the outputs only follow the
# chains. One clk_scan period bounds them, and hold is not checked.
set_max_delay 40.0 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 40.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# RESET PINS
# The tester holds the resets released while it shifts. They are asynchronous
# to clk_scan and reach the synchronizers and the bypassed resets, so one
# clk_scan period bounds them, without a hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n rst_adc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_adc_n}]
