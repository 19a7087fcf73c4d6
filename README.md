# Darter-RSP

Darter-RSP is the 3D-FFT imaging processor of a 60 GHz people-counting radar
baseband. It takes one TDM-MIMO snapshot (four chirps of eight receivers and
128 samples, 12-bit I/Q) from the AFE, windows it into a radar cube held in
eight 512x32 SRAMs, runs the 128-point range, 8-point azimuth and 4-point
elevation FFTs in place with block scaling, and sends cell-averaging CFAR
detections on a valid/ready stream. An AHB-Lite slave holds the registers and
a window onto the cube. The block is one flat level, `darter_rsp`, on sky130hd
at 80 MHz.

![routed layout](doc/pictures/routed.png)

**Status: release 1.0, not signed off.** A `make signoff` from a clean
checkout of commit 2fc4242 with `--record` (run f6) gives SIGNOFF PASS, and
every own check passes but one: clock insertion at ss on `clk_core` and
`clk_fab` (3.79 ns latest against 3.5 ns), which three clock tree plans did
not close (runs/012_clock_insertion.rst). It stands in `signoff/pending`, so
the block is not signed off. The idle power ratio now meets its target
(7.72%). **Release 1.0 is commit b191b92**, on the same layout, where
`signoff run --release` (run r1) also gives SIGNOFF PASS
(runs/013_release.rst).

## Targets and results

Every figure is from run f6 (commit 2fc4242, layout built by `make gds` from
that commit; later commits change documents only) unless marked. Figures
that involve the SRAMs at ss and ff, and the power figures, rest on the
macro's typical-only views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV, 0.4/0.75 ns uncertainty | >= 0 | +1.054 ns worst slack (func ss) | sign-off slack |
| hold at ss, tt and ff, func and shift | >= 0 | +0.126 ns worst slack (func ff) | sign-off slack |
| hold buffers | < 8% of standard-cell area | 0.41% (477 cells, 2,160 um2) | `scripts/check_hold_share.tcl` |
| insertion per tree, every corner | <= 3.5 ns | at ss: clk_core 3.656 mean, 3.788 latest; clk_fab 3.777 latest; clk_adc 2.812 latest; tt and ff under 2.1 ns | `scripts/check_clocks.tcl` (**missed at ss**) |
| skew within a domain | <= 0.6 ns | clk_core 0.544 ns, clk_adc 0.349 ns at ss | `scripts/check_clocks.tcl` |
| clk_core to clk_fab insertion | <= 0.3 ns | 0.068 ns at ss | `scripts/check_clocks.tcl` |
| idle ratio, ARMED over full load at tt | <= 15% | 7.72% (ARMED 2.87 mW against 37.24 mW) | `scripts/idle_ratio.sh` |
| processing after the last sample | <= 16,000 cycles | 13,565 | bench workload |
| static IR drop per rail, 4 mW per SRAM | <= 3% | 0.036% (0.655 mV) | sign-off ir |
| DRC, LVS, antenna, router | clean | 0 DRC markers, LVS clean, antenna clean, 0 router violations | sign-off decks and layout |
| instances at synthesis | about 38,000 | 41,165 (41,157 cells and 8 SRAMs, NUM_BFLY = 2) | `make synth` |
| outline frozen with the RTL | die <= 6,107,000 um2 | 2,849.24 x 2,143.36 um, 6,106,947 um2, 45.0% | sign-off goal, `scripts/check_floorplan.tcl` |
| scan | 8 chains within 5% | 8 chains of 1,043 and 1,044, 7 lockup latches | `scripts/scan_shift.sh`, hand-off netlist check |
| coverage, mutants | 90%; 85% and 70% | 99.3% lines, 98.5% branches; 29/30 and 17/20 | sign-off |

The specification plans about 38,000 instances. The locked limits hold a
ceiling of 76,000 cells on purpose, twice the plan, because synthesis settings
alone move the count by about half.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and everything seen at them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [runs/](runs/): the run table (`runs.csv`) and a record of each run that decided something
- [tools/README.rst](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, their versions and which runs each step

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | bit-exact Python reference model, bank schedule check, vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tests/scan/`, `tests/xcheck/` | benches of the scan shift and four-state reset checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout scripts, floorplan to hand-off views, by stage |
| `scripts/` | own checks and utilities of the flow |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names the team's tools |

## Tools needed

The tools in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, Magic
and Netgen, Python 3 with NumPy, the sky130A PDK with its SRAM macros under
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only
a `signoff run` that ends in SIGNOFF PASS signs the design off.

## Test command

```
make ci THREADS=4
```

This is what `.ci/run` calls. Two parts run side by side: the sign-off checks
that need only the sources (lock, design, bench, coverage, mutants), on the
cores that the other part leaves; and the testbench with its clock-gate
probes, the flow from synthesis through detailed placement, the floorplan and
scan check (`scripts/check_floorplan.tcl`), the early sign-off on the placed
layout and the equivalence proof of the placed netlist against the RTL. The
mutants take most of the time. From a clean clone on this 15-core machine, with a whole
sign-off run beside it and `CI_SIGNOFF_JOBS=3`, `.ci/run` passed in 761 s
(12.7 minutes), the mutants 758 s of it; the serial CI before took about 24
minutes on 8 cores.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator with the clock-gate probes, ending with `N passed, N failed` |
| `make model` | the bank schedule check and the vectors |
| `make place` | synthesis to detailed placement |
| `make gds` | the clock tree, routing, ECO, final views and the GDS |
| `make handoff` | the hand-off views in `build/handoff/` with their manifest |
| `make check-handoff` | the integrator's checks of the hand-off views |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` to record its figures) |

Each stage saves a database and is redone only when the content of its inputs
changes. `build/` may be a link to a cache folder.

## Release 1.0

`make handoff` writes these views of the routed block into `build/handoff/`,
with `manifest.txt` giving the size and sha256 of each and of the layout and
constraints that they came from. doc/integration.rst describes them, with the
integrator's checks.

| view | files |
|---|---|
| GDS | `darter_rsp.gds` |
| abstract | `darter_rsp.lef` |
| timing | `darter_rsp_ss_100C_1v60.lib`, `_tt_025C_1v80.lib`, `_ff_n40C_1v95.lib` |
| netlist, scan chains stitched | `darter_rsp.v`, `darter_rsp_supplies.v` |
| parasitics | `darter_rsp_ss.spef`, `_tt.spef`, `_ff.spef` |
| constraints by mode and corner | `darter_rsp_func_CORNER.sdc`, `darter_rsp_shift_CORNER.sdc`, `darter_rsp_clock_arrivals.csv` |

Release 1.0 is commit b191b92. Measured on the released layout (run f6): hold buffers 0.41% (477 cells, 2,160 um2) of the
standard-cell area, idle ratio 7.72%.

## Own checks

These cover the targets that `signoff` does not measure. Each was seen to
fail on a damaged input.

| check | script |
|---|---|
| starting utilization, aspect, macro columns and orientation, keep-outs, pin sides, chains, routing layers | `scripts/check_floorplan.tcl` |
| insertion delay, skew and the clk_core to clk_fab difference per tree and corner | `scripts/check_clocks.tcl` |
| hold-buffer share of standard-cell area | `scripts/check_hold_share.tcl` |
| idle power ratio at tt from the workload's activity | `scripts/idle_ratio.sh` |
| scan shift through every chain of the netlist | `scripts/scan_shift.sh` |
| no control output unknown after reset, in four states | `tools/xcheck.sh` |
| gated clocks stop in ARMED (bench probes) | `make bench` |
| hand-off netlist, timing, port budgets and exceptions | `make check-handoff` |

Diagnostics that are not checks: `scripts/clock_stages.tcl` (clock insertion
by stage) and `scripts/power_breakdown.tcl` (`make power-breakdown`, power by
branch, unit and register). The block is one flat level, so there is no flat
timing across levels to check.

## Open items and known weaknesses

- **Clock insertion at ss** is 3.788 ns latest on clk_core and 3.777 ns on
  clk_fab, over the 3.5 ns target, with the flow's extraction
  (runs/012_clock_insertion.rst). The CFAR branch, with 4,917 registers, has
  five tree levels below a root of about 1.6 ns (scan mux, trunk and root
  gate). Three trunk plans were run and none closed it. Sign-off's clocks
  check has no bar on insertion, so it passes there. Listed in
  `signoff/pending`.
- The bench's clock-gate probes reach inside the design, which the sign-off
  bench may not, so sign-off's bench and mutant runs leave them out (the
  bench prints a note). In run f6 sign-off's draw killed the mutant of the
  engine gate stuck open anyway, and `make bench`, which CI runs, fails on
  that change through its probes.
- Power and IR drop rest on the SRAM's typical-only Liberty and the 4 mW per
  macro of the specification, and are estimates. The chip grid's own drop adds
  to the block's.
- The flow's own extraction reads clock arrivals 0.06 to 0.1 ns lower than
  sign-off's, which sets via resistances first.
- Mutants that survive sign-off's draw: a crossbar bank-select bit for a
  slot that is not reading (all draw), and three control mutants
  (`delay_last` reset, `in_acquire`, a `beat_valid` path) whose change no
  sequence allowed by the specification shows (runs/013_release.rst).
- The scan shift simulation is two-state and has no clock-tree delays, and
  capture cycles are not tested. The four-state reset check runs with idle
  traffic only.
- The equivalence check of a damaged engine netlist ends with no answer
  (exit 2) within its 300 s budget, which fails the check as it should but
  gives no counterexample.
