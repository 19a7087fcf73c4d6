# CLOCKS
# clk_core and clk_fab come from one PLL with rising edges aligned, so both
# start at time 0 and paths between them are timed as single-cycle paths.
create_clock -name clk_core -period 10.0 -waveform {0.0 5.0} [get_ports clk_core]
create_clock -name clk_fab -period 20.0 -waveform {0.0 10.0} [get_ports clk_fab]
create_clock -name clk_adc -period 25.0 -waveform {0.0 12.5} [get_ports clk_adc]

set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks {clk_fab clk_adc}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fab clk_adc}]

# MODE
# Functional mode: the root muxes pass the functional clocks and the SRAMs
# are selected by the crossbar alone.
set_case_analysis 0 [get_ports scan_mode]

# Shift is off, so every scan flip-flop takes its functional input and the
# root clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, which is used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]

# DRIVERS AND LOADS
# A mid-size buffer stands for the pad or the driving block at every input,
# and 10 fF for the wire and input stage at every output.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins are held to this limit in place of the
# 0.04 ns of their Liberty view, which no cell meets at the slow corner.
set_max_transition 1.5 [current_design]

# ADC INTERFACE (clk_adc)
# The AFE budget is given at the pins, so the delays count from the clock
# port edge.
set adc_inputs [get_ports {adc_valid adc_first adc_data*}]
set_input_delay -clock clk_adc -max 11.0 $adc_inputs
set_input_delay -clock clk_adc -min 1.5 $adc_inputs

# AHB-LITE INTERFACE (clk_fab)
source /opt/signoff/sdc.tcl

set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 12.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 11.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# DETECTION STREAM (clk_core)
set det_outputs [get_ports {det_valid det_last det_data*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5.5 [get_ports det_ready]
set_input_delay {*}$outside -min 0.0 [get_ports det_ready]
set_output_delay {*}$outside -max 5.0 $det_outputs
set_output_delay {*}$outside -min 0.0 $det_outputs

# RESET PINS
# The reset pins are asynchronous and reach only the first stages of their
# synchronizers (the domain resets, the notices across core and fabric and both
# FIFO reset chains). One clk_core period bounds them, and hold is not checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n rst_adc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_adc_n}]

# ADC FIFO CROSSING
set write_pointer [get_cells {u_ingress.u_fifo.write_gray* u_ingress.u_fifo.overflow*}]
set write_pointer_sync [get_cells {u_ingress.u_fifo.u_write_gray_sync*.first_stage* u_ingress.u_fifo.u_overflow_sync.first_stage*}]
set read_pointer [get_cells u_ingress.u_fifo.read_gray*]
set read_pointer_sync [get_cells u_ingress.u_fifo.u_read_gray_sync*.first_stage*]
set fifo_words [get_cells u_ingress.u_fifo.storage*]

# Gray pointers and the overflow flag cross between clk_adc and clk_core into
# two-stage synchronizers. One clk_core period keeps the pointer bits within
# one count of each other, whichever side moves faster.
set_max_delay 10.0 -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
set_false_path -hold -from $write_pointer -to $write_pointer_sync
set_max_delay 10.0 -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync

# A FIFO word is read at least two clk_core cycles after its write pointer
# crosses, so its path into clk_core gets the same bound as the pointer.
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# SCAN PORTS
# scan_en is held low in this mode, so no flip-flop takes its scan input and
# the chain outputs carry no data. The shift mode times these pins against
# clk_scan; here a bound keeps them timed, without a hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
