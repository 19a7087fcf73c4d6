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

**Status: release 1.2.1, signed off.** Release 1.2.1 adds the `CAPPED`
interrupt (`IRQ_STATUS[4]`, `IRQ_ENABLE[4]`, doc/interface.rst, section
Interrupt) to release 1.2 as a metal ECO built from the layout's spare
cells. Only the mcon, met1 to met5 and via to via4 masks change; every layer
below the first metal, every cell and its place, the outline and the pins
are those of release 1.2, by the committed comparison of the two layouts
(runs/019_release_1_2_1.rst). A `make signoff` from a clean checkout of
commit 5bd7006 with `--record` (run f9) gives SIGNOFF PASS, including
sign-off's `[frozen]` check against release 1.2, and every own check
passes. **Release 1.2.1 is commit 00d678f**, which differs from 5bd7006 in
documents and records only. Its `make signoff` with `--release` from a clean
checkout (run r4) gives SIGNOFF PASS with the release bars, builds the same
base and ECO DEFs as run f9, and passes every own check. Release 1.2 (commit
af3618a, runs/018_release_1_2.rst) and release 1.1 (commit 2241e1e) stay
buildable from their commits.

![spare-cell clusters](doc/pictures/spares.png)

The layout carries 60 clusters of spare cells (green above), 40 on a grid
over the central band and 20 in the channels beside the banks: 1,020 cells
and 240 tie cells, 10,585 um2 or 1.94% of the standard-cell area, with every
register and SRAM pin buffer within 189 um of a cluster. Each cluster holds
flip-flops with and without reset, a clock buffer, 2-input logic, a 4-input
OR, an inverter and buffers (doc/plan.rst, section Spare cells).

## Targets and results

Every figure is from run f9 (commit 5bd7006) unless marked, and the release
run r4 of release 1.2.1 gave the same. Figures that involve the SRAMs at ss
and ff, and the power figures, rest on the macro's typical-only views and are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV, 0.4/0.75 ns uncertainty | >= 0 | +1.062 ns worst slack (func ss) | sign-off slack |
| hold at ss, tt and ff, func and shift | >= 0 | +0.068 ns worst slack (shift ff) | sign-off slack |
| hold buffers | < 8% of standard-cell area | 0.09% (121 cells, 476 um2) | `scripts/check_hold_share.tcl` |
| insertion per tree, every corner | <= 3.5 ns | at ss: clk_core 2.722 mean, 2.881 latest; clk_fab 2.774 latest; clk_adc 2.308 latest; clk_scan in shift 3.105 latest; tt and ff under 1.6 ns | `scripts/check_clocks.tcl` |
| skew within a domain | <= 0.6 ns | clk_core 0.413 ns, clk_fab 0.207 ns, clk_adc 0.233 ns at ss | `scripts/check_clocks.tcl` |
| clk_core to clk_fab insertion | <= 0.3 ns | 0.083 ns at ss | `scripts/check_clocks.tcl` |
| idle ratio, ARMED over full load at tt | <= 15% | 8.16% (ARMED 3.12 mW against 38.22 mW) | `scripts/idle_ratio.sh` |
| processing after the last sample | <= 16,000 cycles | 13,565 | bench workload |
| static IR drop per rail, 4 mW per SRAM | <= 3% | 0.036% (0.655 mV) | sign-off ir |
| DRC, LVS, antenna, router | clean | 0 DRC markers, LVS clean, antenna clean, 0 router violations | sign-off decks and layout |
| instances at synthesis | about 38,000 | 42,024 (42,016 cells and 8 SRAMs, NUM_BFLY = 2; the release 1.2 netlist that the layout keeps) | `make synth` |
| outline frozen with the RTL | die <= 6,107,000 um2 | 2,849.24 x 2,143.36 um, 6,106,947 um2, 45.0% | sign-off goal, `scripts/check_floorplan.tcl` |
| scan | 8 chains within 5% | 8 chains of 1,045 and 1,046 | `scripts/scan_shift.sh`, `scripts/check_floorplan.tcl` |
| coverage, mutants | 90%; 85% and 70% | 99.3% lines, 98.5% branches; 29/30 and 18/20 | sign-off |
| spare cells | about 2% of standard-cell area, every register within about 200 um | 1.94%, 60 clusters, farthest register or pin buffer 188 um; 33 taken by release 1.2.1 | `scripts/check_spares.tcl` |

The clock tree, unchanged since release 1.1, has a copy of the CFAR gate for each lane and
the queue and of the engine gate for each butterfly, all `clk_core` gates at
a hub among their units, three planned buffer levels below each gate, long
clock nets on met4 and met5 at double width and spacing, and a balance on the
routed extraction (doc/plan.rst, section Clock tree; run records 014 to 016).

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
scan check (`scripts/check_floorplan.tcl`), the spare-cell check on the
placed layout, the early sign-off on the placed layout and the equivalence
proof of the placed netlist against the RTL. The mutants take most of the
time. From a clean clone of commit af3618a on this 15-core machine, with a
whole sign-off run beside it and `CI_SIGNOFF_JOBS=3`, `.ci/run` passed in
567 s (9.5 minutes); the serial CI before took about 24 minutes on 8 cores.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs of the release 1.2.1 sources in Verilator with the clock-gate probes, ending with `N passed, N failed` |
| `make model` | the bank schedule check and the vectors |
| `make place` | synthesis to detailed placement |
| `make gds` | the clock tree, routing, ECO, final views and the GDS of release 1.2 |
| `make eco-gds` | release 1.2.1: the base layout's check against release 1.2, the metal ECO, its final views and GDS in `build/eco/flow/final/` |
| `make eco-compare` | release 1.2.1 against release 1.2, layer by layer in the GDS and cell by cell and net by net in the DEF |
| `make handoff` | the hand-off views of release 1.2.1 in `build/handoff/` with their manifest |
| `make check-handoff` | the integrator's checks of the hand-off views; its timing part compares with sign-off's `report.json`, so it runs after `make signoff` (which runs it too) and fails without that report |
| `make signoff` | everything from a clean checkout to the release 1.2.1 GDS and the hand-off views, the whole sign-off run (`signoff/darter_rsp_eco.toml`) and the own checks (`SIGNOFF_ARGS=--record` to record its figures) |

Each stage saves a database and is redone only when the content of its inputs
changes. `build/` may be a link to a cache folder.

## Release 1.2.1 as a metal ECO

Release 1.2.1 is release 1.2's routed database with the `CAPPED` interrupt
built from spare cells. The sources in `rtl/`, `tb/` and `model/` and every
flow script stay those of release 1.2, so `make gds` rebuilds release 1.2's
layout, and `make eco-gds` first checks that its DEF has release 1.2's
sha256 (`base-check`). The change of function is the patch
`eco/capped_irq.patch`, which `mk/eco.mk` applies to a copy of the sources in
`build/eco/src/`; the bench, the four-state check, the idle ratio, the
routed equivalence proof and sign-off (`signoff/darter_rsp_eco.toml`, with
the same locked limits and a `[frozen]` table against release 1.2's DEF) read
that copy. The ECO itself is `eco/capped_irq.tcl`, a layout script on the
routed database: it takes the nearest free spare cells, rewires them,
removes the wires of the touched nets only and routes them again.

## Release views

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

The views of release 1.2.1 and their manifest come from `make handoff`
within the `make signoff` of run r4 on the release commit 00d678f
(runs/019_release_1_2_1.rst), and those of release 1.2 from run r3 on its
release commit af3618a (runs/018_release_1_2.rst). Release 1.1 is
commit 2241e1e (runs/017_release_1_1.rst, with the release run and the
manifest of its views). Release 1.0 (commit b191b92, runs/013_release.rst)
missed the clock insertion target and was not signed off; its figures stay
in the run records.

## Own checks

These cover the targets that `signoff` does not measure. Each was seen to
fail on a damaged input.

| check | script |
|---|---|
| starting utilization, aspect, macro columns and orientation, keep-outs, pin sides, chains, routing layers | `scripts/check_floorplan.tcl` |
| spare-cell kit, ties, fixed places and reach to every register and pin buffer | `scripts/check_spares.tcl` (`make check-spares`) |
| insertion delay, skew and the clk_core to clk_fab difference per tree and corner | `scripts/check_clocks.tcl` |
| hold-buffer share of standard-cell area | `scripts/check_hold_share.tcl` |
| idle power ratio at tt from the workload's activity | `scripts/idle_ratio.sh` |
| scan shift through every chain of the netlist | `scripts/scan_shift.sh` |
| no control output unknown after reset, in four states | `tools/xcheck.sh` |
| gated clocks stop in ARMED (bench probes) | `make bench` |
| hand-off netlist, timing, port budgets, exceptions and corner order | `make check-handoff` |

Diagnostics that are not checks: `scripts/clock_stages.tcl` (clock insertion
by stage), `scripts/lane_paths.tcl` (setup of the CFAR lane control paths),
`scripts/spare_drive.py` (the ss figures behind the spare cells' drive
strengths) and `scripts/power_breakdown.tcl` (`make power-breakdown`, power
by branch, unit and register). The block is one flat level, so there is no flat
timing across levels to check.

## Open items and known weaknesses

Nothing is open in `signoff/pending`. Weaknesses found and left as they are:

- The metal ECO of release 1.2.1 buffers its two far taps of small base
  drivers by hand in its gate list. Its own slew and capacitance check uses
  the flow's extraction, which read 1 to 2% lower than sign-off's, so a
  change near a limit can pass the step and fail sign-off (run record 019).
- The two registers of release 1.2.1 are spare `dfxtp_2` cells outside the
  scan chains, so scan neither loads nor captures them.

- `make equivalence-final` proves the routed netlist with the layout's gate
  copies merged back into their gates, since the equivalence checker pairs no
  register behind a copy. The merge stops on a copy whose inputs differ from
  its gate's; that the copies are the same gate rests on that comparison, and
  sign-off's equiv and rtl checks, which take copies as enables, pass on the
  unmerged netlist.
- Setup on the CFAR lanes' adder paths from the window controls moved
  between +0.21 and +1.27 ns at ss with the leaf cuts of the clock tree
  alone (runs/016_cluster_south.rst). With a copy of the controls in each
  lane it moves between +0.84 and +1.54 ns over the same four leaf cuts, a
  spread of 0.70 ns against 1.07 (runs/018_release_1_2.rst). The clock parts
  of the path now move by at most 0.17 ns; the rest is the 11 ns data path
  behind a control flip-flop with 33 loads, which each tree's cell moves and
  repair change. The spread is below 1 ns, but not far below.
- The spare flip-flops are not in the scan chains, so a register that an
  ECO builds from one is neither loaded nor captured by scan
  (doc/plan.rst, section Spare cells).
- Scan chains pass between the copies of one root gate without a lockup
  latch. The copies count as one gated branch; shift hold on those hops is
  closed by hold repair (+0.071 ns at ff in shift), not by latches (row CT-1
  of doc/design_review.rst).
- Registers of `u_cfar` and `u_engine` outside the lanes, the queue and the
  butterflies join the nearest unit's gate copy bit by bit (row CT-5).
- The root scan mux stays a `mux2_4`, whose falling edge at ss is 0.2 ns
  slower than its rising one; a mux built from NAND gates would be faster
  on both but needs a change of the frozen RTL's mux wrapper
  (runs/015_trunk_edge.rst).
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
- Mutants that survive sign-off's draw in run f8, the same as in run f7
  (runs/017_release_1_1.rst):
  - 25 (all): the crossbar's bank select of read slot 0 when no client reads
    it. It shows at `ahb_hrdata` after a window write, where the interface
    leaves the read data undefined, and on engine and CFAR read data whose
    valid flags are low. That no defined output shows it rests on reading
    the RTL only.
  - 91 and 93 (control): the reset value of the last `delay_last` stage and
    `in_acquire` stuck at 1. Sign-off's own proof of the whole design gives
    no answer. `formal/prove.sh i91` and `formal/prove.sh i93` prove, on a
    slice of clock and reset, ingress, crossbar and sequencer from a start
    of zeros with free resets, the invariants that mask them (a stage runs
    only after two cube-clock edges out of reset; the beat count is zero
    outside ACQUIRE). `j91` and `j93`, the same checks on copies broken on
    purpose, fail. Whole-mutant equivalence runs of the slice gave no answer
    in 25 minutes.
  - The `beat_valid` mutant of release 1.0 is now killed by `+test=burst`,
    which delays one ADC edge by 5 ps after the clock slip.
- The scan shift simulation is two-state and has no clock-tree delays, and
  capture cycles are not tested. The four-state reset check runs with idle
  traffic only.
- The equivalence check of a damaged engine netlist ends with no answer
  (exit 2) within its 300 s budget, which fails the check as it should but
  gives no counterexample.
