# The 100 MHz speed grade of darter_rsp: clk_core 100 MHz, clk_fab 50 MHz (the
# same PLL divided by two), clk_adc 40 MHz from the AFE, clk_scan 25 MHz in
# shift. Every other limit is that of the 80 MHz grade; the SRAM power scales
# with the clock, from 4 mW at 80 MHz to 5 mW at 100 MHz.
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.0]

# PORTS
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [1.5, 11.0]
against = "pin"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "det_ready"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "det_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# THROUGHPUT
[[goal]]
figure = "bench_processing_cycles"
max = 16000

# OUTLINE: the outline of the 80 MHz grade, so that the faster part drops into the same place
[[goal]]
figure = "die_area_um2"
max = 6107000

# POWER: block power on the workload at tt, at least 15% under the 106.91 mW of release 2.0 (run f10)
[[goal]]
figure = "power_mw"
max = 90.8
