[tasks]
m93 miter proof
m91 miter proof
v93 miter search
v91 miter search
m25 miter search
i93 watch proof inv93 plain_ingress plain_seq
i91 watch proof inv91 plain_ingress plain_seq
j93 watch search inv93 plain_seq
j91 watch search inv91 plain_ingress
c93 watch reach inv93 plain_ingress plain_seq
c91 watch reach inv91 plain_ingress plain_seq
i10 watch proof inv10 plain_ingress plain_seq
j10 watch search inv10 plain_seq

[options]
multiclock on
proof: mode prove
search: mode bmc
search: depth 160
reach: mode cover
reach: depth 120

[engines]
proof: abc pdr
search: abc bmc3
reach: smtbmc yices

[script]
script defines.ys
read_verilog -DSYNTHESIS cells.v
read_verilog -DSYNTHESIS darter_sync2.v darter_clkmux.v darter_clkgate.v darter_clkrst.v
read_verilog -DSYNTHESIS darter_async_fifo.v darter_window_rom.v darter_window_rom_short.v darter_ingress.v
read_verilog -DSYNTHESIS darter_addrgen.v darter_xbar.v
read_verilog -DSYNTHESIS darter_ahb_slave.v darter_regs.v darter_window_bridge.v darter_seq.v
m93: read_verilog -DSYNTHESIS darter_ingress_m93.v
v93: read_verilog -DSYNTHESIS darter_ingress_v93.v
m91: read_verilog -DSYNTHESIS darter_xbar_m91.v
v91: read_verilog -DSYNTHESIS darter_xbar_v91.v
m25: read_verilog -DSYNTHESIS darter_xbar_m25.v
plain_ingress: read_verilog -DSYNTHESIS darter_ingress_probe.v
plain_seq: read_verilog -DSYNTHESIS darter_seq_probe.v
j93: read_verilog -DSYNTHESIS darter_ingress_probe_wrong.v
j91: read_verilog -DSYNTHESIS darter_seq_probe_wrong.v
j10: read_verilog -DSYNTHESIS darter_ingress_probe_wrong10.v
read_verilog -formal darter_slice.v darter_miter.sv darter_watch.sv
m93: chparam -set MUTANT 93 -set KEEP_XBAR 0 darter_miter
v93: chparam -set MUTANT 1093 -set KEEP_XBAR 0 darter_miter
m91: chparam -set MUTANT 91 -set KEEP_INGRESS 0 darter_miter
v91: chparam -set MUTANT 1091 -set KEEP_INGRESS 0 darter_miter
m25: chparam -set MUTANT 25 -set KEEP_INGRESS 0 darter_miter
inv93: chparam -set KEEP_XBAR 0 darter_watch
inv91: chparam -set KEEP_INGRESS 0 darter_watch
inv10: chparam -set KEEP_XBAR 0 -set ACQUIRE_COUNT 1 darter_watch
miter: prep -top darter_miter
watch: prep -top darter_watch
memory_map
opt -fast
setundef -zero -init

[files]
$FORMAL_SOURCES/defines.ys
cells.v
darter_slice.v
darter_miter.sv
darter_watch.sv
../rtl/darter_sync2.v
../rtl/darter_clkmux.v
../rtl/darter_clkgate.v
../rtl/darter_clkrst.v
../rtl/darter_async_fifo.v
../rtl/darter_window_rom.v
../rtl/darter_window_rom_short.v
../rtl/darter_ingress.v
../rtl/darter_addrgen.v
../rtl/darter_xbar.v
../rtl/darter_ahb_slave.v
../rtl/darter_regs.v
../rtl/darter_window_bridge.v
../rtl/darter_seq.v
$FORMAL_SOURCES/darter_ingress_m93.v
$FORMAL_SOURCES/darter_ingress_v93.v
$FORMAL_SOURCES/darter_xbar_m91.v
$FORMAL_SOURCES/darter_xbar_v91.v
$FORMAL_SOURCES/darter_ingress_probe_wrong10.v
$FORMAL_SOURCES/darter_xbar_m25.v
$FORMAL_SOURCES/darter_ingress_probe.v
$FORMAL_SOURCES/darter_seq_probe.v
$FORMAL_SOURCES/darter_ingress_probe_wrong.v
$FORMAL_SOURCES/darter_seq_probe_wrong.v
