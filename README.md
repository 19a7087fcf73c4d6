# Darter-RSP

Darter-RSP is the 3D-FFT imaging processor of a 60 GHz people-counting radar
baseband. It takes one TDM-MIMO snapshot (four chirps of eight receivers and
128 samples, 12-bit I/Q) from the AFE, windows it into a radar cube held in
eight 512x32 SRAMs, runs the 128-point range, 8-point azimuth and 4-point
elevation FFTs in place with block scaling, and sends cell-averaging CFAR
detections on a valid/ready stream. An AHB-Lite slave holds the registers and
a window onto the cube. The block is one flat level, `darter_rsp`, on sky130hd,
and runs at 100 MHz on two outlines. A short-range derivative for rooms,
`darter_rsp_short`, takes 64 samples a chirp into eight 256x32 SRAMs and is
built from the same sources under one define, on a third outline.

The specification, the interface, the integration notes, the design review
and the releases are in [doc/](doc/), and the run records in [runs/](runs/).

<img src="doc/pictures/routed.png" alt="routed layout of release 2.2 on the mission outline, run f14" width="420">

## Targets and results

The mission outline's current release is 2.2, commit c7ee3f1. Its figures
are those of run f14, a clean-clone `make signoff --record` of commit
4051055, whose routed DEF the release run r9 on c7ee3f1 rebuilt byte for
byte.

**Release 2.3: in progress, no figures yet.** It will take the place of
release 2.2 in this table once its own release run has passed.

| target | limit | release 2.2 (mission) | source |
|---|---|---|---|
| block power on the workload at tt | within 90.8 mW, no higher than release 2.1 (83.475 mW) | 80.618 mW | sign-off goal `power_mw` |
| standard cells at full load at tt | at most 43.8 mW | 41.262 mW | `scripts/idle_ratio.sh` |
| standard cells in ARMED at tt | at most 4.07 mW | 3.631 mW | `scripts/idle_ratio.sh` |
| idle ratio | at most 15% | 8.80% | `scripts/idle_ratio.sh` |
| `clk_core` at ss, latest and skew | at most 3.1 ns and 0.50 ns | 3.066 ns, 0.450 ns | `scripts/check_clocks.tcl` |
| SRAM write pins at ss | no later than release 2.1 (3.249 ns), never the latest sink | 3.027 ns; latest SRAM pin under the latest register | `scripts/check_clocks.tcl` |
| every other tree, both modes | 3.5 ns, 0.6 ns, `clk_core` to `clk_fab` within 0.3 ns | pass | `scripts/check_clocks.tcl` |
| setup at ss, 5% OCV | >= 0 | +0.602 ns | sign-off slack |
| hold at ss, tt and ff, both modes | >= 0 | +0.128 ns (ff) | sign-off slack |
| hold buffers | under 8% of standard-cell area | 0.24% | `scripts/check_hold_share.tcl` |
| processing after the last sample | at most 13,565 cycles, 9-cycle loop | 13,565 | bench workload |
| static IR drop per rail | at most 3% | 0.032% (0.575 mV) | sign-off ir |
| DRC, LVS, antenna, router | clean | clean, 0 router violations | sign-off |
| cells at synthesis | at most 76,000 | 45,287 | sign-off size |
| signal wire length | | 3.360 Mm (3.285 in release 2.1) | sign-off routing |
| coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.3% branches; 27/30 and 16/20 | sign-off |
| outline, pins, banks, spare cells | release 1.2.1's | `make check-dropin` passes | own checks |

Power, IR drop and the SRAM timing rest on the SRAM's typical-only views and
are estimates. The same targets against the compact outline's release 3.2,
and release 4.0 against release 3.2, are in
[doc/releases.rst](doc/releases.rst).

## Products

| release | outline | die | status | commit | runs |
|---|---|---|---|---|---|
| 2.3, near-range gate, an all-layer ECO on release 2.2's routed layout | mission | | in progress | | |
| 2.2, the 100 MHz grade after the second power round | mission, 4:3 at 45% starting utilization | 6,106,947 um2 | SIGNOFF PASS with `signoff/darter_rsp_100.toml`; every own check passes | c7ee3f1 | f14, r9 |
| 3.2, the compact derivative after the second power round | compact | 3,943,812 um2 (limit 4,000,000) | SIGNOFF PASS with `signoff/darter_rsp_compact.toml`; every own check passes | c7ee3f1 | f15, r10 |
| 4.0, the short-range derivative | short, two columns of four 256x32 banks | 3,028,595 um2 (limit 3,100,000) | SIGNOFF PASS with `signoff/darter_rsp_short.toml`; every own check passes | df3976b | f17, r11 |
| 1.0 to 3.1, earlier releases | mission or compact | | built from their own commits; 1.0 was not signed off | | [doc/releases.rst](doc/releases.rst) |

Release 2.3 is made as a drop-in for release 2.2 on the mission's outline.
It is not signed off.

## Test command

```
make ci THREADS=4
```

This is what `.ci/run` calls. Three parts run side by side: the sign-off
checks that need only the sources (lock, design, bench, coverage and mutants
of both configurations, the last two with the extra bench, and the lock and
design checks of the compact configuration), on the cores that the layouts
leave; the extra bench's negative runs; and the testbench and the
extra bench of both configurations with their clock-gate and port-gate
probes, the 128-bin synthesis, and then the three outlines side by side on
`THREADS` cores each. For each outline that is the flow through detailed
placement, the floorplan and scan check (`scripts/check_floorplan.tcl`), the
spare-cell check, the pin check with its negative runs (the drop-in check on
the mission's outline, the pin-order check on the other two), the early
sign-off on the placed layout and the equivalence proof of the placed netlist
against the RTL. From a clean clone of commit 37f6752 with an empty HOME and
the machine to itself, `.ci/run` passed in 908 s (run ci42). Before that commit, with
the negative runs after the sign-off checks, it had taken 1,498 s on the
release commit df3976b (ci41), and 1,536 s on commit 5f25bc9 beside run f17 (ci40).

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator with the clock-gate probes, ending with `N passed, N failed` |
| `make extra` | the extra bench's runs, with the port-gate probes and again as sign-off builds them, ending with `N passed, N failed` |
| `make extra-negative` | the port-gate probes and the extra bench on damaged copies of the RTL, each of which must fail |
| `make model` | the bank schedule check and the floating-point check of both range-bin counts, and the vectors of both |
| `make place` | synthesis to detailed placement |
| `make gds` | the clock tree, the sizing recovery, routing, ECO, final views and the GDS |
| `make stage-power POWER_STAGE=place` | the idle check's windows on the placed (`place`), clock-tree (`cts`) or resized (`sizing`) database, a report for judging a change at its stage; `make stage-breakdown` splits it |
| `make power-breakdown` | the idle check's standard-cell power by clock branch, unit and register group, after `make idle-ratio` |
| `make check-dropin` | outline, pins in order, bank places and spare cells of the final layout against release 1.2.1's (mission outline) |
| `make check-pin-order OUTLINE=compact` | pin edges and the order along each edge of the final layout against release 2.0's (against release 3.2's with `OUTLINE=short`) |
| `make path-classes` | worst setup slack at ss of each path class of the 100 MHz grade (a report); `make path-classes-placed` the same on the placed layout with placement wires |
| `make release-equivalence` | the 128-bin netlist of the sources proved equal to release 2.2's, each synthesized by its own commit |
| `make handoff` | the hand-off views in `build/handoff/` (`build/compact/handoff/` with `OUTLINE=compact`, `build/short/handoff/` with `OUTLINE=short`) with their manifest |
| `make check-handoff` | the integrator's checks of the hand-off views; its timing part compares with sign-off's `report.json`, so it runs after `make signoff` (which runs it too) and fails without that report |
| `make signoff` | everything from a clean checkout to the GDS and the hand-off views, the whole sign-off run of the outline's configuration (`signoff/darter_rsp_100.toml`, `signoff/darter_rsp_compact.toml` with `OUTLINE=compact`, `signoff/darter_rsp_short.toml` with `OUTLINE=short`) and the own checks (`SIGNOFF_ARGS=--record` to record its figures) |

Every layout target takes `OUTLINE=short`, `OUTLINE=compact` or
`OUTLINE=mission` (the default), and `make bench extra` take the 64-bin
configuration with `OUTLINE=short`. Each stage saves a database and is redone only when the content of
its inputs changes. `build/` may be a link to a cache folder.

## Building the products

Releases 2.2 and 3.2 share one RTL and one synthesis and are laid out by one
tree of scripts. `OUTLINE=compact` on the make command line builds release
3.2 into `build/compact/`, and `OUTLINE=mission`, the default, builds release
2.2 into `build/`, and `OUTLINE=short` builds release 4.0 into
`build/short/`. Each outline has one settings file
(`flow/outline_compact.tcl`, `flow/outline_mission.tcl`,
`flow/outline_short.tcl`) and its own sign-off configuration.

| product | commands |
|---|---|
| release 2.2, mission outline | `make model`, `make bench`, `make extra`, `make place`, `make gds`, `make check-dropin`, `make path-classes`, and `make signoff` for the whole sign-off run |
| release 3.2, compact outline | the same layout targets with `OUTLINE=compact`, `make check-pin-order OUTLINE=compact` in place of `make check-dropin`, and `make signoff OUTLINE=compact` |
| release 4.0, short outline | `make model`, `make bench extra OUTLINE=short`, `make place path-classes-placed OUTLINE=short`, `make signoff OUTLINE=short` |

The commands of release 2.3 will be given here with its release. Earlier
releases are built from their own commits with `make signoff`, as their own
READMEs give it.

## Tools needed

The tools in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, Magic
and Netgen, Python 3 with NumPy, the sky130A PDK with its SRAM macros under
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only
a `signoff run` that ends in SIGNOFF PASS signs the design off.

## Open items

The figures below are those of commit c7ee3f1 (releases 2.2 and 3.2) and
df3976b (release 4.0). Nothing is open in `signoff/pending` or `tb/pending`.
Each item is given in full, with the weaknesses of earlier releases, in
[doc/releases.rst](doc/releases.rst), section Open items and known
weaknesses.

- Release 2.3 is being made and is not signed off.
- The far SRAM clock pins are a structural limit of the clock tree. At ss
  the latest register leads the latest SRAM pin by only 0.039 ns on release
  2.2 and 0.070 ns on release 4.0.
- The held groups' placement region is on for the compact outline and off
  for the mission's, and each choice rests on one routed run.
- No test checks that the squarer's operands are zero outside stage 11, and
  the 0.70 and 0.86 mW of the `dout1` logic are lower bounds.
- Seven mutants survive sign-off's draw on release 2.2's RTL and six on
  release 4.0's 64-bin draw (mutant 24 is the new one), each with a reason
  but not all with a proof. `formal/prove.sh` m91 and m93 give no answer in
  15 minutes.
- The idle check's netlist simulation updates the FIFO's plain Gray pointer
  synchronizers writer first, so the netlist runs one cycle ahead of the RTL
  there. Run record 037 traced it to the simulation, not the netlist; the
  check's windows start 10 ns early and its verdicts stand.
- Sign-off leaves out DRC density, takes the SRAMs as black boxes in DRC and
  LVS and holds `scan_en` and `scan_mode` at 0 in equivalence (its notes in
  runs f10 and r5). The scan shift simulation is two-state and tests no
  capture cycle.
- Power, IR drop and the SRAM timing rest on the SRAM's typical-only views
  and are estimates.
