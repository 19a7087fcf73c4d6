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

**Status: not signed off.** The sign-off command passes, but two of the project's own checks miss their targets. The last whole `signoff run` (run f4, commit 13fee79, with the
layout that `make gds` builds from it) gives SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record not applicable). Two targets that
the project checks itself are still missed: clk_core insertion at ss and the
idle power ratio (see below and `signoff/pending`). RTL freeze was declared
at commit 9efdc78 (Darter-RSP specification, section RTL freeze).

## Targets and results

Figures are from run f4 (whole sign-off, commit 13fee79) unless marked.
SRAM timing and power rest on the macro's typical-only views, so figures that
involve the SRAMs at ss and ff, and the power figures, are estimates.

| target | limit | measured | source |
|---|---|---|---|
| clk_core setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | >= 0 | +1.001 ns worst slack | sign-off slack |
| hold at ss, tt and ff, func and shift | >= 0 | +0.091 ns worst slack (shift ff); func ff +0.128 | sign-off slack |
| hold buffers | < 8% of standard-cell area | 0.26% (193 cells, 1,368 um2) | `scripts/check_hold_share.tcl` |
| clock insertion per tree, every corner | <= 3.5 ns | clk_core 3.582 mean, 3.707 latest at ss; clk_fab 3.444; clk_adc 2.788 latest | `scripts/check_clocks.tcl` (**missed**) |
| skew within a domain | <= 0.6 ns | clk_core 0.351 ns at ss | `scripts/check_clocks.tcl` |
| clk_core to clk_fab insertion | <= 0.3 ns | 0.138 ns at ss | `scripts/check_clocks.tcl` |
| idle ratio, ARMED over full load at tt | <= 15% | 18.48% (7.68 mW against 41.56 mW) | `scripts/idle_ratio.sh` (**missed**) |
| processing after the last sample | <= 16,000 cycles | 13,565 | bench workload |
| static IR drop per rail, 4 mW per SRAM | <= 3% | 0.036% | sign-off ir |
| DRC, LVS, antenna, router | clean | 0 DRC markers, LVS clean, 0 antenna, 0 router violations | sign-off decks and layout |
| instances at first synthesis | about 38,000 | 40,924 (NUM_BFLY = 2; 49,105 with 3) | run p1 |
| starting utilization, 4:3 outline | 45% | 45.0%, core 2,829.0 x 2,121.6 um, die 2,849.24 x 2,143.36 um | `scripts/check_floorplan.tcl` |
| scan | 8 chains within 5% | 8 chains of 1,043 and 1,044, 5 lockup latches | `scripts/scan_shift.sh` |
| coverage, mutants | 90%; 85% and 70% | 99.4% lines, 98.7% branches; 28/30 and 17/20 | sign-off |

The own-check figures are from the layout of commit 9efdc78, which
`make gds` rebuilds identically from commit 13fee79 (the flow files did not
change between them).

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
make ci
```

This is what `.ci/run` calls. It runs the sign-off checks that need only the
sources (lock, design, bench, coverage, mutants), the flow from synthesis
through detailed placement, the floorplan and scan check
(`scripts/check_floorplan.tcl`), the early sign-off on the placed layout and
the equivalence proof of the placed netlist against the RTL. It takes about
20 minutes on 8 cores.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator, ending with `N passed, N failed` |
| `make model` | the bank schedule check and the vectors |
| `make place` | synthesis to detailed placement |
| `make gds` | the clock tree, routing, ECO, final views and the GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC in `build/handoff/` |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the own checks |

Each stage saves a database and is redone only when the content of its inputs
changes. `build/` may be a link to a cache folder.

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

The block is one flat level, so there is no flat timing across levels to
check.

## Open items and known weaknesses

- **Clock insertion at ss** is 3.58 ns mean and 3.71 ns latest on clk_core,
  over the 3.5 ns target (runs/009_own_checks.rst). Sign-off's clocks check
  has no bar on it, so it passes there. Listed in `signoff/pending`.
- **Idle power ratio** is 18.48% against 15%. The root gates close the engine,
  cube and CFAR in ARMED, but the ungated clk_core branch, the clk_adc tree and
  their registers keep toggling. Listed in `signoff/pending`; the fix needs
  clock gating of the ingress datapath, an RTL change under the freeze rule.
- The locked limits plan 76,000 cells, twice the specification's 38,000
  instances, so the size check allows up to 114,000. The design has 41,027
  cells at synthesis, so nothing fails on it, but the bar is looser than the
  specification. Listed in `signoff/pending`.
- Power and IR drop rest on the SRAM's typical-only Liberty and the 4 mW per
  macro of the specification, and are estimates. Sign-off feeds each rail at
  all 234 met5 strap ends, which is the block's pin plan; the chip grid's own
  drop adds to the 0.04% measured here.
- The flow's own extraction reads clock arrivals 0.06 to 0.1 ns lower than
  sign-off's, which sets via resistances first.
- The timing views leave out path exceptions with `-through` or `-to`, which
  the timing-model writer does not carry. Port arcs are not affected by
  them, but that was not checked.
- An RTL assertion in `darter_window_bridge.v` fails if a manager keeps
  addressing the block across a falling `rst_fab_n`. The interface forbids
  that, and the bench follows the rule; the hardware outcome in that case was
  not studied. From a random start state some RTL assertions also fire in the
  first cycles, before the synchronized reset acts.
- Mutants that survive: the engine clock gate stuck open (power only), a
  bank-select bit that only changes `ahb_hrdata` outside a read, and three
  control mutants (`delay_last` reset, `in_acquire`, `beat_valid`) that no
  input sequence allowed by the specification can show.
- The scan shift simulation is two-state and has no clock-tree delays, and
  capture cycles are not tested. The four-state reset check runs with idle
  traffic only.
- The equivalence check of a damaged engine netlist ends with no answer
  (exit 2) within its 300 s budget, which fails the check as it should but
  gives no counterexample.
