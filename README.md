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
built from the same sources under one define, on a third outline. Release
2.3 adds a near-range gate, so that cells below a set range bin are never
sent, as an ECO on release 2.2's routed layout.

The specification, the interface, the integration notes, the design review
and the releases are in [doc/](doc/), and the run records in [runs/](runs/).

<img src="doc/pictures/eco_routed.png" alt="routed layout of release 2.3 on the mission outline, run f18" width="420">

## Targets and results

The mission outline's current release is 2.3, release 2.2 with a near-range
gate (`MIN_RANGE` in `CFAR_CFG` bits 22:16), made as an ECO on release 2.2's
routed layout. Its figures are those of run f18, a clean-clone `make signoff
OUTLINE=eco SIGNOFF_ARGS=--record` of commit 4dcbbc2, whose routed DEF
(sha256 d265519bc25c...) the release run r12 rebuilt. Release 2.2's are those
of run f14. Release 2.3 has its own bounds for the standard cells and
`clk_core` (Darter-RSP specification, section Near-range gate).

| target | limit (2.3; 2.2 where it differs) | release 2.3 | release 2.2 | source |
|---|---|---|---|---|
| block power on the workload at tt | within 90.8 mW | 80.692 mW | 80.618 mW | sign-off goal `power_mw` |
| standard cells at full load at tt | at most 41.675 mW; 43.8 mW | 41.344 mW | 41.262 mW | `scripts/idle_ratio.sh` |
| standard cells in ARMED at tt | at most 3.70 mW; 4.07 mW | 3.688 mW | 3.631 mW | `scripts/idle_ratio.sh` |
| idle ratio | at most 15% | 8.92% | 8.80% | `scripts/idle_ratio.sh` |
| `clk_core` at ss, latest and skew | at most 3.5 ns and 0.6 ns; 3.1 ns and 0.50 ns | 3.058 ns, 0.447 ns (inside 3.1 and 0.50) | 3.066 ns, 0.450 ns | `scripts/check_clocks.tcl` |
| SRAM write pins at ss | no later than 3.249 ns, never the latest sink | 3.018 ns; latest SRAM pin under the latest register | 3.027 ns; the same | `scripts/check_clocks.tcl` |
| every other tree, both modes | 3.5 ns, 0.6 ns, `clk_core` to `clk_fab` within 0.3 ns | pass | pass | `scripts/check_clocks.tcl` |
| setup at ss, 5% OCV | >= 0 | +0.601 ns | +0.602 ns | sign-off slack |
| hold at ss, tt and ff, both modes | >= 0 | +0.131 ns (ff) | +0.128 ns (ff) | sign-off slack |
| hold buffers | under 8% of standard-cell area | 0.24% | 0.24% | `scripts/check_hold_share.tcl` |
| processing after the last sample | at most 13,565 cycles on the workload, 9-cycle loop | 13,565 (`MIN_RANGE` 0) | 13,565 | bench workload |
| static IR drop per rail | at most 3% | 0.032% (0.575 mV) | 0.032% (0.575 mV) | sign-off ir |
| DRC, LVS, antenna, router | clean | clean, 0 router violations | clean | sign-off |
| cells at synthesis | at most 76,000 | 45,415 (patched copy) | 45,287 | sign-off size |
| change on release 2.2's layout | ports, pins, outline, placement and clock tree kept; at most 300 cells added, none moved or removed | 98 added, 0 moved, 0 removed, 0 resized, 352 nets rerouted | | sign-off frozen and goals |
| signal wire length | | 3.397 Mm | 3.360 Mm | sign-off routing |
| coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.3% branches; 28/30 and 16/20 at 10 ns, 99.5%, 98.9%; 28/30 and 18/20 at 12.5 ns (run f19) | 99.2%, 97.3%; 27/30 and 16/20 | sign-off |
| scan | 8 chains within 5%, every flip-flop on a chain | chain 7 1,087, the others 1,073; shift passes | 8 of 1,073 | `scripts/scan_shift.sh` |
| outline, pins, banks, spare cells | release 2.2's; release 1.2.1's | `make check-dropin OUTLINE=eco` passes | `make check-dropin` passes | own checks |

Power, IR drop and the SRAM timing rest on the SRAM's typical-only views and
are estimates. Release 2.2's full table, the same targets against the
compact outline's release 3.2, and release 4.0 against release 3.2, are in
[doc/releases.rst](doc/releases.rst).

## Products

| release | outline | die | status | commit | runs |
|---|---|---|---|---|---|
| 2.3, the near-range gate, an all-layer ECO on release 2.2's routed layout | mission, as release 2.2 | 6,106,947 um2 | SIGNOFF PASS with `signoff/darter_rsp_eco.toml`; every own check passes | a9590d3 | f18, r12 |
| 2.2, the 100 MHz grade after the second power round | mission, 4:3 at 45% starting utilization | 6,106,947 um2 | SIGNOFF PASS with `signoff/darter_rsp_100.toml`; every own check passes | c7ee3f1 | f14, r9 |
| 3.2, the compact derivative after the second power round | compact | 3,943,812 um2 (limit 4,000,000) | SIGNOFF PASS with `signoff/darter_rsp_compact.toml`; every own check passes | c7ee3f1 | f15, r10 |
| 4.0, the short-range derivative | short, two columns of four 256x32 banks | 3,028,595 um2 (limit 3,100,000) | SIGNOFF PASS with `signoff/darter_rsp_short.toml`; every own check passes | df3976b | f17, r11 |
| 1.0 to 3.1, earlier releases | mission or compact | | built from their own commits; 1.0 was not signed off | | [doc/releases.rst](doc/releases.rst) |

Release 2.3 drops in for release 2.2 on the mission's outline. Release 2.2
stays buildable from the same commit, byte for byte.

## Test command

```
make ci THREADS=4
```

This is what `.ci/run` calls. Its parts run side by side: the sign-off
checks that need only the sources (lock, design, bench, coverage and mutants)
of the 128-bin configuration at 10 ns and at 12.5 ns and of the 64-bin one,
each in a chain of its own, with the lock and design checks of the compact
configuration; the extra bench's negative runs, in three parts; the benches of
both configurations with their probes, then the three outlines through
detailed placement with the floorplan, spare-cell, pin, early sign-off and
equivalence checks; release 2.3's part (the cone extractor's cases, the
patch applied and synthesized, the lock, design and bench checks of the
patched copy at both grades' clocks and its early sign-off); and the bench of
both configurations on the RTL with three butterflies (`make bench
NUM_BFLY=3`).
From a clean clone of 5f73da3 with an empty HOME and the machine to itself,
`.ci/run` passed in 756 s (run ci48, run record 041).

The 128-bin sources, release 2.3's patched copy included, are simulated at
both clock grades: `clk_core` at 10 ns with `clk_fab` at 20 ns (the 100 MHz
grade, which the layouts are signed off at) and at 12.5 ns with 25 ns (the
required 80 MHz). `make bench` and `make extra` run every test at both.
`make signoff` runs sign-off's bench, coverage and mutants at 10 ns with the
grade's configuration and at 12.5 ns with `signoff/darter_rsp.toml` or, for
release 2.3, `signoff/darter_rsp_eco_80.toml`. CI runs both for the sources,
and the patched copy's bench at both. The 64-bin part is specified at the
100 MHz grade and is simulated at 10 ns only.

Sign-off's bench, coverage and mutants elaborate the synthesized count of two
butterflies, which leaves the three-butterfly dispatch of the address
generator out. `make bench NUM_BFLY=3` runs the bench's twelve runs on the
RTL with three, in `build/bench_bfly3/` (`build/short/bench_bfly3/` with
`OUTLINE=short`), and the extra bench's negative runs include a dispatcher
that stops after a stage's first group, which the 128-bin `workload` run must
catch with three butterflies.

The other make targets are listed in [doc/releases.rst](doc/releases.rst),
section Make targets. Every layout target takes `OUTLINE=short`,
`OUTLINE=compact`, `OUTLINE=eco` or `OUTLINE=mission` (the default). Each stage
saves a database and is redone only when the content of its inputs changes.
`build/` may be a link to a cache folder.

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
| release 2.3, ECO on release 2.2 | `make model`, `make bench extra OUTLINE=eco`, `make gds OUTLINE=eco` (which rebuilds release 2.2 first), `make check-dropin OUTLINE=eco`, `make eco-pictures OUTLINE=eco`, `make signoff OUTLINE=eco` |

`OUTLINE=eco` applies `eco/near_range.patch` to a copy of the RTL and the
benches in `build/eco/src/`, synthesizes it with release 2.2's script, and
builds the change into release 2.2's routed database with
`flow/eco_near_range.tcl`. Its bounds are in `flow/outline_eco.tcl`. Earlier
releases are built from their own commits with `make signoff`, as their own
READMEs give it.

## Tools needed

The tools in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, Magic
and Netgen, Python 3 with NumPy, the sky130A PDK with its SRAM macros under
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only
a `signoff run` that ends in SIGNOFF PASS signs the design off.

## Open items

The figures below are those of commit c7ee3f1 (releases 2.2 and 3.2),
df3976b (release 4.0) and run f18 (release 2.3). `signoff/pending` holds
two rows, for CI's early check of release 2.3 and for the 64-bin `workload`
run with three butterflies (both below).
Each item is given in full, with the weaknesses of earlier releases, in
[doc/releases.rst](doc/releases.rst), section Open items and known
weaknesses.

- Release 2.3's ARMED figure (3.688 mW) is 12 uW under its bound, which the
  specification derives with no margin of its own, and it rests on where the
  ECO puts the register file's data muxes (run record 038).
- The mutant draw on the 128-bin sources leaves 24 and 27 (all) and 92 and
  94 (control) at both clock periods, and 96 and 100 (the ingress spare
  register) at 10 ns, where that register never fills; the 12.5 ns draw
  catches them (run record 040). 92 and 94 rest on `formal/prove.sh i91`
  and `i93`.
- With three butterflies the 64-bin `workload` run fails its full-load
  window check. The window, as long as the ARMED window, ends 45,285.8 ns
  after the last beat at 10 ns, past the 3,072 cycles (30,720 ns) of the
  two-butterfly range pass that the check allows (run b3s, run record 041).
  The row `bench/darter_rsp_short/bfly3:workload:workload_load` in
  `signoff/pending` keeps it open, and `make bench` reports the run as
  pending only while that check is its sole error.
- The 128-bin `workload` run does not check its full-load window against the
  range pass. With three butterflies the window is 89,108 ns long at 10 ns,
  against 48,188 ns with two, and reaches past the range pass.
- With three butterflies only the bench runs. The extra bench, coverage,
  mutants, synthesis, equivalence and the netlist benches are not run at that
  count.
- The bench's twelve runs take 38.6 s at 12.5 ns (run t80b) and went to
  44.9 s beside a whole sign-off run (f19), against the test plan's 40 s.
- `rst_core_n` and `rst_adc_n` clearing or keeping the `MIN_RANGE` copy
  cannot be seen at the ports and has no test.
- The far SRAM clock pins are a structural limit of the clock tree. At ss
  the latest register leads the latest SRAM pin by only 0.039 ns on release
  2.2 and 0.070 ns on release 4.0.
- The held groups' placement region is on for the compact outline and off
  for the mission's, and each choice rests on one routed run.
- No test checks that the squarer's operands are zero outside stage 11, and
  the 0.70 and 0.86 mW of the `dout1` logic are lower bounds.
- Six mutants survive release 4.0's 64-bin draw (mutant 24 is the new one),
  each with a reason but not all with a proof. `formal/prove.sh` m91 and m93
  give no answer in 15 minutes.
- The idle check's netlist simulation updates the FIFO's plain Gray pointer
  synchronizers writer first, so the netlist runs one cycle ahead of the RTL
  there. Run record 037 traced it to the simulation, not the netlist; the
  check's windows start 10 ns early and its verdicts stand.
- tool: CI's early check of release 2.3 on its synthesized netlist, whose
  scan chains are not stitched yet, judges whether the four scan-port
  exceptions match a path, which `signoff help early` says it leaves out;
  release 2.2's netlist fails the same way. The row
  `early/darter_rsp_eco:exceptions:paths` in `signoff/pending` keeps it
  open. The whole runs f18 and r12 pass exceptions on the layout.
- Sign-off leaves out DRC density, takes the SRAMs as black boxes in DRC and
  LVS and holds `scan_en` and `scan_mode` at 0 in equivalence (its notes in
  runs f10 and r5). The scan shift simulation is two-state and tests no
  capture cycle.
- Power, IR drop and the SRAM timing rest on the SRAM's typical-only views
  and are estimates.
