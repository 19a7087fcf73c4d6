# The required clocks, clk_core at 12.5 ns and clk_fab at 25 ns, for the bench, coverage and mutants. The
# layout is signed off at the 100 MHz grade by signoff/darter_rsp_eco.toml, and make runs this configuration with
# --only beside it.
include = "signoff/darter_rsp.limits.toml"
design = "designs/darter_rsp_eco_80.json"
patience = 4

# clk_core and clk_fab come from one PLL with aligned rising edges.
related_clocks = [["clk_core", "clk_fab"]]

# Release 2.3: the patched copy of the sources, synthesized with release 2.2's script, built by the ECO
# into release 2.2's routed layout.
[files]
synth = "build/eco/synth/darter_rsp.v"
def = "build/eco/flow/final/darter_rsp.def"
gds = "build/eco/flow/final/darter_rsp.gds"

# FROZEN LAYOUT
# Release 2.2's routed layout as make rebuilds it from the same commit.
[frozen]
start = "build/flow/final/darter_rsp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_seq.u_regs.min_range*", "u_seq.cfar_min_range*"]
reason = "The 14 flip-flops of MIN_RANGE and its core copy are new sinks of existing clock leaves, which the clock tree counts as a change."

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# A run-time copy of the kit's view with an antenna gate area on each input pin, which the kit's LEF lacks,
# so that the router protects the nets into the banks.
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# PORT DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SCAN TESTER TIMING
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# SRAM PINS
[[timing.macro_pin]]
name = [
    "u_cube.u_bank0.u_sram/addr0", "u_cube.u_bank0.u_sram/wmask0", "u_cube.u_bank0.u_sram/addr1",
    "u_cube.u_bank1.u_sram/addr0", "u_cube.u_bank1.u_sram/wmask0", "u_cube.u_bank1.u_sram/addr1",
    "u_cube.u_bank2.u_sram/addr0", "u_cube.u_bank2.u_sram/wmask0", "u_cube.u_bank2.u_sram/addr1",
    "u_cube.u_bank3.u_sram/addr0", "u_cube.u_bank3.u_sram/wmask0", "u_cube.u_bank3.u_sram/addr1",
    "u_cube.u_bank4.u_sram/addr0", "u_cube.u_bank4.u_sram/wmask0", "u_cube.u_bank4.u_sram/addr1",
    "u_cube.u_bank5.u_sram/addr0", "u_cube.u_bank5.u_sram/wmask0", "u_cube.u_bank5.u_sram/addr1",
    "u_cube.u_bank6.u_sram/addr0", "u_cube.u_bank6.u_sram/wmask0", "u_cube.u_bank6.u_sram/addr1",
    "u_cube.u_bank7.u_sram/addr0", "u_cube.u_bank7.u_sram/wmask0", "u_cube.u_bank7.u_sram/addr1",
]
reason = "The SRAM view limits its address and mask pins to 0.04 ns of transition, the edge of its own tables, which no sky130hd cell meets at the slow corner. Each pin is driven by a strong buffer placed beside it and held to the SDC's limit instead."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
to = ["u_clkrst.u_core_rst_sync.first_stage", "u_clkrst.u_fab_rst_sync.first_stage", "u_clkrst.u_core_rst_notice.first_stage", "u_clkrst.u_fab_rst_notice.first_stage"]
modes = ["func"]
reason = "Each domain reset enters its own domain, and each side learns of the other's reset, through a two-stage synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n"]
to = ["u_clkrst.u_fifo_core_rst_sync.first_stage", "u_clkrst.u_fifo_adc_rst_sync.first_stage"]
modes = ["func"]
reason = "The ingress FIFO reset is asserted when either pin is low and released through a synchronizer in each of its two clocks."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n", "rst_adc_n"]
modes = ["shift"]
reason = "In test mode the reset pins replace the synchronized resets, so that the tester controls them. The tester holds them released while it shifts, and the SDC bounds them."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.write_gray", "u_ingress.u_fifo.read_gray", "u_ingress.u_fifo.overflow"]
reason = "Gray-coded FIFO pointers and the sticky overflow flag, each bit into its own two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.storage"]
reason = "FIFO words are read through the read pointer, which moves only on the synchronized write pointer."

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "Mux-D scan flip-flops, lockup latches and the chain wiring are added by the layout flow after synthesis, and the scan outputs are tied low in the RTL."

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "The slave takes single word transfers and treats SEQ as NONSEQ and BUSY as IDLE, so the burst type, the protection bits and the low transfer bit carry nothing it uses."

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "Lockup latches hold the scan data for half a cycle where a chain moves to another clock tree or gated branch."

# POWER
[power]
workload = "test=workload"

# EXTRA BENCH
[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=core_reset_beats"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=held_inputs"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=first_access_armed"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=core_reset_pass"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=window_gate_closed"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=window_meets_ingress"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=engine_write_gap"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=window_write_armed"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=ingress_window_adjacent"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=core_reset_write_pending"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=shift_gates_closed"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=near_range_cap"]

[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=near_range_fab_reset"]

# The spare register behind the ingress request fills only at this grade's clk_core period.
[[extra_bench]]
top = "darter_extra_tb"
files = ["build/eco/src/tests/extra/darter_extra_tb.sv"]
plusargs = ["+test=ingress_spare_fill +seed=1", "+test=ingress_spare_fill +seed=2"]
