# The compact derivative of darter_rsp: the 100 MHz grade of release 2.0 (clk_core
# 100 MHz, clk_fab 50 MHz from the same PLL, clk_adc 40 MHz from the AFE,
# clk_scan 25 MHz in shift) on another outline, at most 4,000,000 um2 of die,
# for a chip with less room. Every other limit is that of the 100 MHz grade.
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

# OUTLINE: about two thirds of the 100 MHz grade's 6,107,000 um2
[[goal]]
figure = "die_area_um2"
max = 4000000

# POWER: block power on the workload at tt, at least 15% under the 104.953 mW of release 3.0 (run f11)
[[goal]]
figure = "power_mw"
max = 89.2
