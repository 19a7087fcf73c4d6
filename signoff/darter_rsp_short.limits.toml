# The short-range derivative of darter_rsp: 64 range bins in eight 256x32
# SRAMs, the 100 MHz grade's clocks (clk_core 100 MHz, clk_fab 50 MHz from the
# same PLL, clk_adc 40 MHz from the AFE, clk_scan 25 MHz in shift), ports and
# port budgets, in at most 3,100,000 um2 of die.
kind = "block"
kit = "sky130hd"
# Twice the estimate of 37,500 cells, on the basis of the mission's 38,000.
cells = 75000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# 5 mW of the 512x32 macro at 100 MHz, scaled by the two views' clock-edge energies (9.59 and 13.81 pJ).
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.5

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

# THROUGHPUT: snapshots every 12,000 core cycles
[[goal]]
figure = "bench_processing_cycles"
max = 8000

# OUTLINE: for chips with less room than release 3.2's 3,943,812 um2
[[goal]]
figure = "die_area_um2"
max = 3100000
