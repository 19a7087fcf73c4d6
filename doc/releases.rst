===================
Darter-RSP releases
===================

Darter-RSP is built as three products from one source tree. Releases 2.2
(mission outline) and 3.2 (compact outline) share one RTL and one synthesis.
Release 4.0, the short-range derivative, is the 64-bin configuration of the
same sources on an outline of its own. Release 2.3, a near-range gate made as
an all-layer ECO on release 2.2's routed layout, is the mission outline's
current release, and release 2.2 stays buildable from the same commit. Every
figure names the run that measured it.

Products
========

.. list-table::
   :header-rows: 1

   * - release
     - outline
     - die
     - status
   * - 2.3, the near-range gate, an all-layer ECO on release 2.2's routed
       layout (main)
     - mission, as release 2.2
     - 6,106,947 um2
     - SIGNOFF PASS with ``signoff/darter_rsp_eco.toml``, runs f18 and r12,
       release commit a9590d3; every own check passes
   * - 4.0, the short-range derivative (main)
     - short, two columns of four 256x32 banks
     - 3,028,595 um2 (limit 3,100,000)
     - SIGNOFF PASS with ``signoff/darter_rsp_short.toml``, runs f17 and r11,
       release commit df3976b; every own check passes
   * - 3.2, the compact derivative after the second power round (main)
     - compact, as release 3.0
     - 3,943,812 um2 (limit 4,000,000)
     - SIGNOFF PASS with ``signoff/darter_rsp_compact.toml``, runs f15 and
       r10, release commit c7ee3f1; every own check passes
   * - 2.2, the 100 MHz grade after the second power round (main)
     - mission, as release 2.0
     - 6,106,947 um2
     - SIGNOFF PASS with ``signoff/darter_rsp_100.toml``, runs f14 and r9,
       release commit c7ee3f1; every own check passes
   * - 3.1, the compact derivative with the first power recovery
     - compact
     - 3,943,812 um2
     - built from commit a4c028a; SIGNOFF PASS, runs f13 and r8; its
       standard-cell targets were missed
   * - 2.1, the 100 MHz grade with the first power recovery
     - mission
     - 6,106,947 um2
     - built from commit a4c028a; SIGNOFF PASS, runs f12 and r7; its
       standard-cell target at full load was missed
   * - 3.0, the compact derivative
     - 2,036.42 x 1,936.64 um, 70.2% starting utilization
     - 3,943,812 um2
     - built from commit 264cfdf; SIGNOFF PASS, runs f11 and r6
   * - 2.0, the 100 MHz grade
     - the mission's 4:3 outline at 45% starting utilization, 2,849.24 x
       2,143.36 um
     - 6,106,947 um2
     - built from commit c658940; SIGNOFF PASS, runs f10 and r5

Releases 2.0 to 3.2 are the same block, model, bench and 100 MHz limits, and
each is a drop-in for the one before it on its outline. Release 4.0 is a block
of its own with the same ports, clocks and port budgets (section Release 4.0).
Releases 2.2 and 3.2 share one RTL and one synthesis and are laid out by one
tree of scripts. ``OUTLINE=compact`` on the make command line builds release
3.2 into ``build/compact/``, and ``OUTLINE=mission``, the default, builds
release 2.2 into ``build/``, and ``OUTLINE=short`` builds release 4.0 into
``build/short/``. Each outline has one settings file
(``flow/outline_compact.tcl``, ``flow/outline_mission.tcl``,
``flow/outline_short.tcl``) and its own sign-off configuration. The compact
outline departs from the mission's 4:3 outline at 45% starting utilization by
design, for a chip with less room, and the mission's outline stays the part
for the mission's chip. Earlier releases are built from their own commits
(section Earlier releases) and sign off against the lock of their time.

Release 2.3: the near-range gate
================================

.. figure:: pictures/eco_change.png
   :width: 600

   The cells that release 2.3's ECO added to release 2.2's routed layout
   (highlighted), run f18. The cluster in the middle is CFAR's comparator and
   the sequencer's copies; the cells at the north edge are the register
   file's data muxes beside the bus's input buffers.

Release 2.3 adds ``MIN_RANGE`` to ``CFAR_CFG`` (bits 22:16). A cell below
that range bin is never a detection, so the returns of the package, the
radome and the mounting no longer take places under ``DET_CAP``. With
``MIN_RANGE`` 0 the block is release 2.2 at every functional port, cycle for
cycle (Darter-RSP specification, section Near-range gate (release 2.3)). The
change is a patch, ``eco/near_range.patch``, applied to a copy of the RTL and
the benches, and ``flow/eco_near_range.tcl`` builds it into release 2.2's
routed database, which make rebuilds from the same commit byte for byte
(sha256 ab4165709446...). 14 scan flip-flops and 84 gates and buffers were
added, on chain 7 and on the leaves of their neighbours, and no start cell
moved or was removed.

Run f18 is ``make signoff OUTLINE=eco SIGNOFF_ARGS=--record`` from a clean
clone of commit 4dcbbc2: SIGNOFF PASS with 30 checks and every own check
passing. Run r12 is ``make signoff OUTLINE=eco SIGNOFF_ARGS=--release`` from
a clean clone of the release commit a9590d3 beside the locked files: SIGNOFF
PASS with 31 checks (the release bars, lock and record among them), the same
DEF as f18 and every own check passing, with the hand-off views and their
manifest. Runs rb4 and rb5 rebuilt release 3.2's and 4.0's DEFs from the
release commit byte for byte, and r12 release 2.2's as the ECO's start (run
record 039).
The ECO's own development, five layouts e1 to e5 and the placed change, is
in run record 038.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - target
     - limit (release 2.3)
     - release 2.3, run f18
     - release 2.2, run f14
   * - block power on the workload at tt
     - within 90.8 mW
     - 80.692 mW
     - 80.618 mW
   * - standard cells at full load at tt
     - at most 41.675 mW (release 2.2: 43.8)
     - 41.344 mW
     - 41.262 mW
   * - standard cells in ARMED at tt
     - at most 3.70 mW (release 2.2: 4.07)
     - 3.688 mW
     - 3.631 mW
   * - idle ratio
     - at most 15%
     - 8.92%
     - 8.80%
   * - ``clk_core`` at ss, latest and skew
     - at most 3.5 and 0.6 ns, reported against 3.1 and 0.50 ns
     - 3.058 ns, 0.447 ns (0.042 and 0.053 ns inside 3.1 and 0.50)
     - 3.066 ns, 0.450 ns
   * - SRAM write pins at ss
     - no later than 3.249 ns, never the latest sink
     - 3.018 ns
     - 3.027 ns
   * - setup at ss, 5% OCV
     - >= 0
     - +0.601 ns
     - +0.602 ns
   * - hold, all corners and modes
     - >= 0
     - +0.131 ns (ff)
     - +0.128 ns (ff)
   * - hold buffers
     - under 8%
     - 0.24%
     - 0.24%
   * - processing after the last sample
     - at most 13,565 cycles on the workload
     - 13,565 (``MIN_RANGE`` 0)
     - 13,565
   * - static IR drop per rail
     - at most 3%
     - 0.032% (0.575 mV)
     - 0.032% (0.575 mV)
   * - cells added, moved, removed
     - at most 300, none, none
     - 98, 0, 0 (0 resized, 352 nets rerouted)
     -
   * - scan chains
     - 8 within 5%, every flip-flop on a chain
     - chain 7 1,087, the others 1,073
     - 8 of 1,073
   * - signal wire length
     -
     - 3.397 Mm
     - 3.360 Mm
   * - coverage, mutants (patched copy)
     - 90%; 85% and 70%
     - 99.2% lines, 97.3% branches; 27/30 and 16/20
     - 99.2%, 97.3%; 27/30 and 16/20

Own checks of release 2.3 (``make own-checks OUTLINE=eco``) read their
bounds from ``flow/outline_eco.tcl``: the testbench and the extra bench of
the patched copy (12 and 13 runs), spares, the drop-in check against release
2.2 (``tests/cases/release_2_2_outline.txt``), clocks, hold share, idle
ratio, scan shift, xcheck, the final netlist's proof against the patched
RTL and the hand-off checks. The floorplan check is release 2.2's, since
release 2.3 has no floorplan or placement of its own and sign-off's frozen
check holds its outline and places to release 2.2's. Power, IR drop and the
SRAM timing rest on the SRAM's typical-only views and are estimates.

Release 4.0: the short-range derivative
=======================================

.. figure:: pictures/short_routed.png
   :width: 420px
   :alt: routed layout of release 4.0, the short-range derivative

   Routed layout of release 4.0 on the short outline, drawn from the routed
   DEF of runs n1 and f16 (sha256 bfa1e0b2009a...), which runs f17 and r11
   rebuilt unchanged.

Release 4.0 is the part for short-range sensors in rooms. The AFE sends 64
samples per receiver per chirp, so the radar cube halves to 64 range bins by
32 channels, held in eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros.
Snapshots come every 12,000 core cycles, and processing ends within 8,000
cycles of the last sample. The define ``DARTER_SHORT_RANGE`` sets the
range-bin count through the RTL, the model's vectors and the bench, and names
the top ``darter_rsp_short`` (design description
``designs/darter_rsp_short.json``). The 128-bin configuration is unchanged:
its synthesized netlist equals release 2.2's byte for byte and is proved equal
to it register by register (``make release-equivalence``), and its bench gives
release 2.2's runs and figures. Ports, edges, pin order, clocks and port
budgets are release 3.2's (Darter-RSP specification, section Short-range
derivative; run records 031 to 036).

The derivative builds on its own outline, ``OUTLINE=short``, into
``build/short/``, with its settings in ``flow/outline_short.tcl``::

   make model
   make bench extra OUTLINE=short
   make place path-classes-placed OUTLINE=short
   make signoff OUTLINE=short

**Release 4.0 is commit df3976b.** Run f17 is ``make signoff OUTLINE=short
SIGNOFF_ARGS=--record`` from a clean clone of commit 5f25bc9, which differs
from the release commit only in ``runs/``: SIGNOFF PASS with 29 checks and
every own check passing. Run r11 is ``make signoff OUTLINE=short
SIGNOFF_ARGS=--release`` from a clean clone of the release commit beside the
locked files: SIGNOFF PASS with 30 checks (the release bars, the lock and the
record), the same routed DEF as run f17 (sha256 bfa1e0b2009a...), every own
check passing, and the hand-off views with their manifest. The first clean
run, f16, failed one sign-off check: the 64-bin ``registers`` run expected the
state to hold through scan shift, which the routed netlist's chains do not do;
the specification and the run were corrected (run record 036). Releases 2.2
and 3.2 built from main give their release DEFs byte for byte, from commit
236ce03 (runs rb1 and rb2) and from the release commit (run rb3). A new user's
clean clone of the release commit ran the commands above, with ``make gds
check-pin-order OUTLINE=short`` in place of the sign-off run, and rebuilt run
f17's DEF byte for byte (run nu1, runs/036_release_4_0.rst).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 4.0 (short)
     - release 3.2 (compact)
     - source
   * - die area
     - at most 3,100,000 um2 (locked goal)
     - 3,028,595 um2 (1,630.24 x 1,857.76 um)
     - 3,943,812 um2
     - sign-off goal ``die_area_um2``
   * - processing after the last sample
     - at most 8,000 cycles (locked goal), snapshots every 12,000
     - 6,382
     - 13,565 of 16,000
     - sign-off goal ``bench_processing_cycles``
   * - cells at synthesis
     - at most 75,000
     - 44,935
     - 45,287
     - sign-off size
   * - setup at ss, 5% OCV
     - >= 0
     - +0.515 ns
     - +0.537 ns
     - sign-off slack
   * - hold at ss, tt and ff, both modes
     - >= 0
     - +0.099 ns (ff)
     - +0.136 ns (ff)
     - sign-off slack
   * - hold buffers
     - under 8% of standard-cell area
     - 0.16%
     - 0.13%
     - ``scripts/check_hold_share.tcl``
   * - standard cells at full load at tt
     - no higher than release 3.2 (40.137 mW)
     - 39.716 mW
     - 40.137 mW
     - ``scripts/idle_ratio.sh``
   * - standard cells in ARMED at tt
     - no higher than release 3.2 (3.647 mW)
     - 3.521 mW
     - 3.647 mW
     - ``scripts/idle_ratio.sh``
   * - idle ratio
     - at most 15%
     - 8.86%
     - 9.09%
     - ``scripts/idle_ratio.sh``
   * - ``clk_core`` at ss, latest and skew
     - at most 3.1 ns and 0.50 ns
     - 2.917 ns, 0.363 ns
     - 3.040 ns, 0.483 ns
     - ``scripts/check_clocks.tcl``
   * - SRAM clock pins at ss
     - never the latest sink
     - latest SRAM pin 2.847 ns, 0.070 ns under the latest register
     - 2.838 ns, 0.202 ns under
     - ``scripts/check_clocks.tcl``
   * - every other tree, both modes
     - 3.5 ns, 0.6 ns, ``clk_core`` to ``clk_fab`` within 0.3 ns
     - pass (``clk_scan`` core tree 3.131 ns, 0.361 ns)
     - pass
     - ``scripts/check_clocks.tcl``
   * - block power on the workload at tt
     -
     - 62.031 mW (35.314 mW in the banks)
     - 79.410 mW
     - sign-off ``power_mw``
   * - static IR drop per rail
     - at most 3%
     - 0.022% (0.395 mV)
     - 0.032% (0.575 mV)
     - sign-off ir
   * - DRC, LVS, antenna, router
     - clean
     - clean, 0 router violations
     - clean
     - sign-off
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 96.3% lines, 91.1% branches; 28/30 and 16/20 (64-bin bench)
     - 99.2%, 97.3%; 27/30 and 16/20
     - sign-off
   * - four-state reset, scan shift, proofs
     - pass
     - 34/34; 8 chains of 1,066 and 1,067; i91, i93 pass, m91, m93 undecided
     - as release 2.2
     - ``tools/xcheck.sh``, ``scripts/scan_shift.sh``, ``formal/prove.sh``
   * - outline, pins, spare cells, scan balance
     - release 3.2's pin order; spares about 2% within about 200 um; 8 chains
       within 5%
     - ``make check-pin-order`` passes; 70 spare clusters, 2.24% of cell area,
       farthest register 116.4 um; chains of 1,066 and 1,067
     - release 2.0's pin order
     - own checks
   * - equivalence of the routed netlist
     - proved
     - EQUIVALENT
     - EQUIVALENT
     - ``make equivalence-final``

Power, IR drop and the SRAM timing rest on the SRAM's typical-only views and
are estimates. The figures are those of run f17 unless marked; release 3.2's
are run f15's.

Releases 2.2 and 3.2: the second power round
============================================

Releases 2.2 and 3.2 are releases 2.1 and 3.1 with the held write address and
data of each bank behind clock gates of their own, a clock tree without the
column copies of the cube gate for them, a balance that aims at register
branches only, the butterflies' squarer held at zero outside the magnitude
stage, and on the compact outline the held groups in a placement region and
wider leaves on the trees that run in ARMED (Darter-RSP specification, section
Power recovery, subsection Second round; run records 028 to 030). Pins, pin
order, die, bank places and spare kit are unchanged: ``make check-dropin``
against release 1.2.1 on the mission outline and ``make check-pin-order``
against release 2.0 on the compact one pass.

Every target of the round is met on both outlines, and ``make signoff``
exits 0. The standard cells at full load draw 41.26 and 40.14 mW against
targets of 43.8 and 42.1 mW, 6.31 and 5.50 mW under releases 2.1 and 3.1. Of
that, the squarer held at zero outside stage 11 gives about 4.3 mW on each
outline in the idle check's full-load window, and the gated held groups with
their tree give the rest (run record 029). Block power on the workload falls
to 80.62 and 79.41 mW. The logic behind the SRAMs' ``dout1``, which the SRAM
model drives unknown after every read edge, draws 0.70 and 0.86 mW of that
at full load (lower bounds, run record 030); without it the standard-cell
saving against releases 2.1 and 3.1 is 6.42 and 5.71 mW.

**Releases 2.2 and 3.2 are commit c7ee3f1.** Runs f14 and f15 are ``make
signoff --record`` from clean clones of commit 4051055, which differs from the
release commit in documents, the clock check's SRAM rule and a comment of the
ECO script. Runs r9 and r10 are ``make signoff --release`` from clean clones
of the release commit beside the locked files: SIGNOFF PASS with the release
bars, the lock and the record on both outlines (30 passed each), the same
routed DEFs as runs f14 and f15 (sha256 ab4165709446... and 391901ce14e4...),
and every own check passing. A new user's clean clone ran the README's
commands in order for both outlines and rebuilt both DEFs byte for byte
(runs/030_releases_2_2_3_2.rst).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.2 (mission)
     - release 3.2 (compact)
     - source
   * - block power on the workload at tt
     - within 90.8 and 89.2 mW, no higher than 83.475 and 82.520 mW
     - 80.618 mW
     - 79.410 mW
     - sign-off goal ``power_mw``
   * - standard cells at full load at tt
     - at most 43.8 and 42.1 mW
     - 41.262 mW
     - 40.137 mW
     - ``scripts/idle_ratio.sh``
   * - standard cells in ARMED at tt
     - at most 4.07 and 3.80 mW
     - 3.631 mW
     - 3.647 mW
     - ``scripts/idle_ratio.sh``
   * - idle ratio
     - at most 15%
     - 8.80%
     - 9.09%
     - ``scripts/idle_ratio.sh``
   * - ``clk_core`` at ss, latest and skew
     - at most 3.1 ns and 0.50 ns
     - 3.066 ns, 0.450 ns
     - 3.040 ns, 0.483 ns
     - ``scripts/check_clocks.tcl``
   * - SRAM write pins at ss
     - no later than releases 2.1 and 3.1 (3.249 and 3.065 ns), never the
       latest sink
     - 3.027 ns; latest SRAM pin under the latest register
     - 2.831 ns; latest SRAM pin under the latest register
     - ``scripts/check_clocks.tcl``
   * - every other tree, both modes
     - 3.5 ns, 0.6 ns, ``clk_core`` to ``clk_fab`` within 0.3 ns
     - pass
     - pass
     - ``scripts/check_clocks.tcl``
   * - setup at ss, 5% OCV
     - >= 0
     - +0.602 ns
     - +0.537 ns
     - sign-off slack
   * - hold at ss, tt and ff, both modes
     - >= 0
     - +0.128 ns (ff)
     - +0.136 ns (ff)
     - sign-off slack
   * - hold buffers
     - under 8% of standard-cell area
     - 0.24%
     - 0.13%
     - ``scripts/check_hold_share.tcl``
   * - processing after the last sample
     - at most 13,565 cycles on the workload, 9-cycle loop
     - 13,565
     - 13,565
     - bench workload
   * - static IR drop per rail
     - at most 3%
     - 0.032% (0.575 mV)
     - 0.032% (0.575 mV)
     - sign-off ir
   * - DRC, LVS, antenna, router
     - clean
     - clean, 0 router violations
     - clean, 0 router violations
     - sign-off
   * - cells at synthesis
     - at most 76,000
     - 45,287
     - 45,287
     - sign-off size
   * - signal wire length
     -
     - 3.360 Mm (3.285 in release 2.1)
     - 3.062 Mm (3.001 in release 3.1)
     - sign-off routing
   * - coverage, mutants
     - 90%; 85% and 70%
     - 99.2% lines, 97.3% branches; 27/30 and 16/20
     - as release 2.2 (same RTL and bench)
     - sign-off
   * - outline, pins, banks, spare cells
     - release 1.2.1's (mission), release 2.0's pin order (compact)
     - ``make check-dropin`` passes
     - ``make check-pin-order`` passes
     - own checks

Power, IR drop and the SRAM timing rest on the SRAM's typical-only views and
are estimates. The figures are those of runs f14 and f15.

Releases 2.1 and 3.1: the power recovery
========================================

Releases 2.1 and 3.1 (commit a4c028a) are releases 2.0 and 3.0 with a clock
gate before each SRAM clock pin, the write ports' address and data held in
registers between writes, the CFAR lanes' inputs held outside their pass and a
sizing recovery after the clock tree (Darter-RSP specification, section Power
recovery; run records 025 to 027). Each drops into the place of the release
before it: ``make check-dropin`` against release 1.2.1 on the mission outline
and ``make check-pin-order`` against release 2.0 on the compact one both pass.

Block power on the workload falls from 106.91 to 83.48 mW (mission) and from
104.95 to 82.52 mW (compact), under the locked goals of 90.8 and 89.2 mW. 22.8
mW of that is SRAM clock power, and it rests on the SRAM's typical-only
Liberty view, which charges a deselected port's clock edge the same energy as
a selected one's. The standard cells save much less. At full load they draw
47.57 and 45.63 mW against targets of 43.8 and 42.1 mW, so the standard-cell
target is missed on both outlines, and the compact outline's ARMED figure,
3.86 mW, is 0.06 mW over its bound of 3.80 mW. The held write copy takes 6.4
mW off the SRAM pin nets but gives 4.0 mW back in its select logic and 4.0 mW
in its 342 registers' clock pins and tree (run record 026). The own idle check
fails on these figures, and ``make signoff`` exits non-zero for it.

Figures are from run f12 (mission, clean checkout of commit a73341d with
``--record``) and run f13 (compact, clean checkout of commit 9cc3d14 with
``--record``), unless marked. Run f12 gave SIGNOFF FAIL on one item only: the
pending rows of the two power goals were still in ``signoff/pending``, and
sign-off refuses a row under which nothing fails. The rows were removed in
commit 9cc3d14, and run r7 on the release commit is the mission outline's
passing run.

**Releases 2.1 and 3.1 are commit a4c028a.** Its ``make signoff`` with
``--release`` from a clean checkout beside the locked files gives SIGNOFF PASS
with the release bars, the lock and the record on both outlines (runs r7 and
r8), builds the same routed DEFs as runs f12 and f13 (sha256 be4eaf19e640...
and 365084df591f...), and passes every own check but the idle check's bounds.
A new user's try on a clean clone of a4c028a ran the README's commands in
order for both outlines and rebuilt both DEFs byte for byte
(runs/027_releases_2_1_3_1.rst).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.1 (mission)
     - release 3.1 (compact)
     - source
   * - block power on the workload at tt
     - at most 90.8 and 89.2 mW
     - 83.475 mW
     - 82.520 mW
     - sign-off goal ``power_mw``
   * - SRAM clock edges on the workload
     -
     - 11.08 mW (33.92 in release 2.0)
     - 11.08 mW (33.92 in release 3.0)
     - ``scripts/power_split.py`` on sign-off's ``power/instances.tsv``
   * - standard cells at full load at tt
     - at most 43.8 and 42.1 mW
     - 47.574 mW, missed
     - 45.632 mW, missed
     - ``scripts/idle_ratio.sh``
   * - standard cells in ARMED at tt
     - at most 4.07 and 3.80 mW
     - 3.570 mW
     - 3.861 mW, missed by 0.06 mW
     - ``scripts/idle_ratio.sh``
   * - idle ratio
     - at most 15%
     - 7.50%
     - 8.46%
     - ``scripts/idle_ratio.sh``
   * - processing after the last sample
     - at most 13,565 cycles on the workload
     - 13,565
     - 13,565
     - bench workload
   * - setup at ss, 5% OCV
     - >= 0
     - +0.181 ns
     - +0.388 ns
     - sign-off slack
   * - hold at ss, tt and ff, both modes
     - >= 0
     - +0.081 ns (ff)
     - +0.128 ns (ff)
     - sign-off slack
   * - hold buffers
     - under 8% of standard-cell area
     - 0.17%
     - 0.17%
     - ``scripts/check_hold_share.tcl``
   * - insertion per tree, skew, ``clk_core`` to ``clk_fab``
     - 3.5 ns, 0.6 ns, 0.3 ns
     - clk_core 3.322 ns latest with 0.591 ns of skew at ss; each clk_scan
       tree in shift at most 3.365 ns and 0.424 ns
     - clk_core 3.065 ns latest with 0.474 ns of skew at ss; each clk_scan
       tree in shift at most 3.247 ns and 0.448 ns
     - ``scripts/check_clocks.tcl``
   * - clk_scan across its three trees in shift
     - reported only
     - 0.844 ns (per tree at most 0.424 ns)
     - 1.067 ns (per tree at most 0.448 ns)
     - ``scripts/check_clocks.tcl``
   * - static IR drop per rail
     - at most 3%
     - 0.032% (0.575 mV)
     - 0.032% (0.575 mV)
     - sign-off ir
   * - DRC, LVS, antenna, router
     - clean
     - clean, 0 router violations
     - clean, 0 router violations
     - sign-off
   * - cells at synthesis
     - at most 76,000
     - 45,299
     - 45,299
     - sign-off size
   * - signal wire length
     -
     - 3.285 Mm (3.308 in release 2.0)
     - 3.001 Mm (2.933 in release 3.0)
     - sign-off routing
   * - coverage, mutants
     - 90%; 85% and 70%
     - 99.2% lines, 97.3% branches; mutants 27/30 and 16/20 with the locked
       bench
     - as release 2.1 (same RTL and bench)
     - sign-off
   * - outline, pins, banks, spare cells
     - release 1.2.1's (mission), release 2.0's pin order (compact)
     - ``make check-dropin`` passes
     - ``make check-pin-order`` passes
     - own checks

The static IR figure is local to each bank. Every met5 strap of the grid is a
block pin, so sign-off feeds each strap over its whole length, and its own
``ir/VPWR.voltage.csv`` puts the worst node at an SRAM's ``vccd1``. The
current file shows the bank's current leaving the met5 straps above and below
its supply row through the met4 straps at the bank's edges. The drop is the
bank's current through that short path, so it was the same 0.831 mV on both
outlines of releases 2.0 and 3.0, whose banks drew the same current, and it
falls to 0.575 mV with the SRAM clock power (run records 025 and 027).

Release 3.0, compact outline: targets and results
=================================================

Release 3.0 is built from its commit 264cfdf, whose README gives the commands.

Every figure is from run f11, the clean-checkout ``make signoff
OUTLINE=compact`` of commit b1ce989 with ``--record``
(runs/024_release_3_0.rst), unless marked. Figures that involve the SRAMs at
ss and ff, and the power figures, rest on the macro's typical-only views and
are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - die
     - at most 4,000,000 um2, width to height 1:1 to 4:3
     - 2,036.42 x 1,936.64 um, 3,943,812 um2; core 2,016.18 x 1,914.88 um,
       aspect 1.053
     - sign-off goal, ``scripts/check_floorplan.tcl``
   * - starting utilization
     - as derived, about 70%
     - 70.2% of the frozen core (433,356 um2 of cells, 2,276,308 um2 of banks)
     - ``scripts/check_floorplan.tcl``
   * - clocks
     - ``clk_core`` 10 ns, ``clk_fab`` 20 ns, ``clk_adc`` 25 ns, ``clk_scan``
       40 ns (shift)
     - as the limits
     - sign-off sdc
   * - setup at ss_100C_1v60, 5% OCV, 0.4/0.75 ns uncertainty
     - >= 0
     - +0.725 ns worst slack (func ss)
     - sign-off slack
   * - hold at ss, tt and ff, func and shift
     - >= 0
     - +0.132 ns worst slack (ff), +0.242 ns at tt, +0.504 ns at ss
     - sign-off slack
   * - hold buffers
     - < 8% of standard-cell area
     - 0.16% (192 cells, 850 um2)
     - ``scripts/check_hold_share.tcl``
   * - insertion per tree, every corner
     - <= 3.5 ns
     - at ss: clk_core 2.857 mean, 2.998 latest; clk_fab 2.961 latest; clk_adc
       2.192 latest; clk_scan in shift 3.225 latest; tt and ff under 1.8 ns
     - ``scripts/check_clocks.tcl``
   * - skew within a domain
     - <= 0.6 ns
     - clk_core 0.418 ns, clk_fab 0.210 ns, clk_adc 0.151 ns at ss; each
       clk_scan tree in shift at most 0.419 ns
     - ``scripts/check_clocks.tcl``
   * - clk_core to clk_fab insertion
     - <= 0.3 ns
     - -0.036 ns at ss
     - ``scripts/check_clocks.tcl``
   * - idle ratio, ARMED over full load at tt, workload at 10 ns
     - <= 15%
     - 8.10% (ARMED 3.80 mW against 46.85 mW)
     - ``scripts/idle_ratio.sh``
   * - processing after the last sample
     - <= 16,000 cycles
     - 13,565
     - bench workload
   * - static IR drop per rail, 5 mW per SRAM
     - <= 3%
     - 0.046% (0.831 mV)
     - sign-off ir
   * - DRC, LVS, antenna, router
     - clean
     - 0 DRC markers, LVS clean (199,918 instances, 54,078 nets, 210 ports), 0
       antenna and 0 router violations
     - sign-off decks and layout
   * - cells at synthesis
     - <= 76,000
     - 43,973 without buffers and ties; 44,241 standard cells in all and 8
       SRAMs; NUM_BFLY = 2
     - sign-off size
   * - layers
     - signals met1 to met5, grid on met4 and met5
     - as the limits
     - sign-off routing, ``scripts/check_floorplan.tcl``
   * - port budgets, against the mean arrival (the ADC bus against the pin)
     - as release 2.0
     - met at every corner; tightest hold AHB input at ff (+0.192 ns) in the
       hand-off views in a wrapper
     - sign-off slack, ``make check-handoff`` (wrapper)
   * - slew, capacitance, fanout
     - Liberty's and 1.5 ns
     - 0 pins over; worst slew 0.296 ns at an SRAM address pin
     - sign-off electrical
   * - pins
     - release 2.0's edges and order along each edge
     - 208 signal pins on their edges in release 2.0's order, placed by region
     - ``make check-pin-order``
   * - scan
     - 8 chains within 5%
     - 8 chains of 1,045 and 1,046
     - ``scripts/scan_shift.sh``, ``scripts/check_floorplan.tcl``
   * - coverage, mutants
     - 90%; 85% and 70%
     - 98.7% lines, 97.1% branches; mutants 28/30 and 16/20 with the extra
       bench, 27/30 and 16/20 with the locked bench alone
     - sign-off
   * - spare cells
     - release 2.0's kit, about 2%, every register and pin buffer within about
       200 um
     - 60 clusters, 10,585 um2 or 1.95%, farthest 135.0 um, none in use
     - ``scripts/check_spares.tcl``

The worst setup slack of each path class on the flow's extraction at ss
(``make path-classes OUTLINE=compact``): butterfly cycle 4 +0.747 ns, every
butterfly stage +0.664 ns, CFAR lane sums +0.824 ns, SRAM read registers
+0.734 ns, the window's read slot +0.985 ns, detection outputs +1.567 ns,
``det_ready`` +0.860 ns, AHB inputs +1.977 ns (runs/024_release_3_0.rst). The
first compact floorplan met every target, so no second one was needed
(runs/023_compact_floorplan.rst).

**Release 3.0 is commit 264cfdf**, which differs from b1ce989 in documents,
records, pictures and the stamp script's list name. Its ``make signoff
OUTLINE=compact`` with ``--release`` from a clean checkout beside the locked
files (run r6) gives SIGNOFF PASS with the release bars, the lock and the
record among them, builds the same DEF as run f11 (sha256 88148406295a...) and
passes every own check. The release counts the locked bench alone for mutants
(27 of 30 and 16 of 20), since sign-off leaves extra benches out at a release.
A new user's try on a clean clone of 264cfdf ran the README's commands in
order for both outlines (bench, model, place, gds, the pin checks, path
classes and hand-off) and rebuilt both release DEFs byte for byte; ``make
check-handoff`` stopped for want of the sign-off report, as the README's
list of make targets says.

Release 2.0, mission outline: targets and results
=================================================

Release 2.0 is built from its commit c658940, whose README gives the commands.

Release 2.0 runs ``clk_core`` at 100 MHz and ``clk_fab`` at 50 MHz under the
grade's limits (``signoff/darter_rsp_100.limits.toml``, which
``signoff/darter_rsp_100.toml`` includes). It drops into the place of release
1.2.1: the die, the bank places, every pin's layer and box, the pin order and
the spare-cell kit are release 1.2.1's, by the committed comparison ``make
check-dropin``. The ``CAPPED`` interrupt of release 1.2.1 is ordinary RTL, and
its two registers are in the scan chains. A ``make signoff`` from a clean
checkout of commit 8b25eb9 with ``--record`` (run f10) gives SIGNOFF PASS, and
every own check passes. Release 2.0 is commit c658940, whose ``make signoff``
with ``--release`` from a clean checkout beside the locked files (run r5)
gives SIGNOFF PASS with the release bars and builds the same DEF as run f10
(runs/021_release_2_0.rst).

Every figure is from run f10, the clean-checkout ``make signoff`` of commit
8b25eb9 with ``--record`` (runs/021_release_2_0.rst), unless marked. Figures
that involve the SRAMs at ss and ff, and the power figures, rest on the
macro's typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - clocks
     - ``clk_core`` 10 ns, ``clk_fab`` 20 ns, ``clk_adc`` 25 ns, ``clk_scan``
       40 ns (shift)
     - as the limits
     - sign-off sdc
   * - setup at ss_100C_1v60, 5% OCV, 0.4/0.75 ns uncertainty
     - >= 0
     - +0.293 ns worst slack (func ss, the half-cycle SRAM read of bank 6 into
       the read register)
     - sign-off slack
   * - hold at ss, tt and ff, func and shift
     - >= 0
     - +0.046 ns worst slack (func and shift ff)
     - sign-off slack
   * - hold buffers
     - < 8% of standard-cell area
     - 0.69% (450 cells, 3,746 um2)
     - ``scripts/check_hold_share.tcl``
   * - insertion per tree, every corner
     - <= 3.5 ns
     - at ss: clk_core 2.751 mean, 2.905 latest; clk_fab 2.804 latest; clk_adc
       2.648 latest; clk_scan in shift 3.119 latest; tt and ff under 1.7 ns
     - ``scripts/check_clocks.tcl``
   * - skew within a domain
     - <= 0.6 ns
     - clk_core 0.384 ns, clk_fab 0.235 ns, clk_adc 0.165 ns at ss
     - ``scripts/check_clocks.tcl``
   * - clk_core to clk_fab insertion
     - <= 0.3 ns
     - 0.090 ns at ss
     - ``scripts/check_clocks.tcl``
   * - idle ratio, ARMED over full load at tt, workload at 10 ns
     - <= 15%
     - 8.35% (ARMED 4.07 mW against 48.76 mW)
     - ``scripts/idle_ratio.sh``
   * - processing after the last sample
     - <= 16,000 cycles
     - 13,565
     - bench workload
   * - static IR drop per rail, 5 mW per SRAM
     - <= 3%
     - 0.046% (0.831 mV on VPWR)
     - sign-off ir
   * - DRC, LVS, antenna, router
     - clean
     - 0 DRC markers, LVS clean (478,300 instances, 54,478 nets, 210 ports), 0
       antenna and 0 router violations
     - sign-off decks and layout
   * - cells at synthesis
     - <= 76,000 (plan about 38,000)
     - 43,973 without buffers and ties, which the limit counts; 44,241
       standard cells in all and 8 SRAMs; NUM_BFLY = 2
     - sign-off size
   * - starting utilization, aspect
     - 45%, 4:3
     - 45.1% of the frozen core (2,829.00 x 2,121.60 um, aspect 1.333)
     - ``scripts/check_floorplan.tcl``
   * - layers
     - signals met1 to met5, grid on met4 and met5
     - as the limits
     - sign-off routing, ``scripts/check_floorplan.tcl``
   * - port budgets, against the mean arrival (the ADC bus against the pin)
     - ADC 11/1.5 ns, AHB in 12 ns and out 11 ns, ``irq`` 11 ns, detections
       out 5 ns, ``det_ready`` 5.5 ns
     - met at every corner; tightest hold AHB input at ff (+0.208 ns),
       tightest setup ``det_ready`` at ss (+0.798 ns), in the hand-off views
       in a wrapper
     - sign-off slack, ``make check-handoff`` (wrapper)
   * - slew, capacitance, fanout
     - Liberty's and 1.5 ns
     - 0 pins over; worst slew 0.306 ns at an SRAM address pin
     - sign-off electrical
   * - outline, macro places, pins and pin order
     - release 1.2.1's
     - equal, die 2,849.24 x 2,143.36 um, 6,106,947 um2
     - ``make check-dropin``, sign-off goal
   * - scan
     - 8 chains within 5%
     - 8 chains of 1,045 and 1,046
     - ``scripts/scan_shift.sh``, ``scripts/check_floorplan.tcl``
   * - coverage, mutants
     - 90%; 85% and 70%
     - 98.7% lines, 97.1% branches; mutants 27/30 and 16/20 with the locked
       bench; 28/30 and 16/20 with the extra bench in its own mutants run
       (runs/021_release_2_0.rst)
     - sign-off
   * - spare cells
     - release 1.2.1's kit, about 2% of standard-cell area, every register
       within about 200 um
     - release 1.2.1's 60 clusters (by ``make check-dropin``), 10,585 um2 or
       1.94%, farthest register or pin buffer 188.6 um, none in use
     - ``scripts/check_spares.tcl``

The worst setup slack of each path class that the grade names, on the flow's
extraction at ss (``make path-classes`` on run g10b, whose DEF is run f10's):
butterfly cycle 4 +0.632 ns, every butterfly stage +0.369 ns (the squarer),
CFAR lane sums +0.628 ns, every path into the lanes +0.395 ns, SRAM read
registers +0.457 ns (sign-off +0.293 ns), the window's read slot +0.728 ns,
SRAM inputs +0.272 ns, detection outputs +1.869 ns, ``det_ready`` +0.660 ns,
AHB inputs +1.998 ns and outputs +3.140 ns (runs/020_grade_100.rst). Over four
leaf cuts of the clock tree the lane sums stay between +0.628 and +0.979 ns
(runs/022_lane_paths_10ns.rst).

The clock tree, unchanged since release 1.1, has a copy of the CFAR gate for
each lane and the queue and of the engine gate for each butterfly, all
``clk_core`` gates at a hub among their units, three planned buffer levels
below each gate, long clock nets on met4 and met5 at double width and spacing,
and a balance on the routed extraction (Darter-RSP specification, section
Clock tree; run records 014 to 016).

Earlier releases
================

Releases 2.1 and 3.1 are commit a4c028a, release 3.0 is commit 264cfdf and
release 2.0 is commit c658940. Each builds with ``make signoff`` (with
``OUTLINE=compact`` for the compact outline) from a clean clone of its commit,
as its own README gives it.

Releases 1.0 to 1.2.1 are the 80 MHz grade, each built from its own commit
with ``make signoff`` as its README gives it. Release 1.2.1 (commit 00d678f)
is release 1.2's routed database with the ``CAPPED`` interrupt built from
spare cells by a metal ECO: its commit keeps release 1.2's sources, the change
as a patch and the ECO as a layout script, with
``signoff/darter_rsp_eco.toml``. Release 1.2 is commit af3618a. Main no longer
has that ECO stage, because the change is in the RTL; the flow's own ECO step
(``flow/eco.tcl``) is the last timing and clock-balance repair on the routed
database, as before.

``signoff run`` compares a checkout with the locked files beside it. The lock
of the 80 MHz releases held only ``signoff/darter_rsp.limits.toml``; the lock
of release 2.0 adds the grade's limits and the bench of release 1.2.1. An
earlier commit signs off only against the lock of its time, so its lock check
fails against the present one.

Release views
=============

``make handoff`` writes these views of the routed block into
``build/handoff/`` (``build/compact/handoff/`` for the compact outline,
``build/short/handoff/`` for the short one), with ``manifest.txt`` giving the
size and sha256 of each and of the layout and constraints that they came from.
The short outline's files carry the top's name, ``darter_rsp_short``, in place
of ``darter_rsp``. Darter-RSP integration notes describe them, with the
integrator's checks.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - GDS
     - ``darter_rsp.gds``
   * - abstract
     - ``darter_rsp.lef``
   * - timing
     - ``darter_rsp_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
   * - netlist, scan chains stitched
     - ``darter_rsp.v``, ``darter_rsp_supplies.v``
   * - parasitics
     - ``darter_rsp_ss.spef``, ``_tt.spef``, ``_ff.spef``
   * - constraints by mode and corner
     - ``darter_rsp_func_CORNER.sdc``, ``darter_rsp_shift_CORNER.sdc``,
       ``darter_rsp_clock_arrivals.csv``

The views of release 4.0 and their manifest come from ``make handoff`` within
the ``make signoff --release`` run r11 on the release commit
(runs/036_release_4_0.rst). The views of releases 2.2 and 3.2 and their
manifests come from ``make handoff`` within the ``make signoff --release``
runs r9 and r10 on the release commit (runs/030_releases_2_2_3_2.rst). The
views of releases 2.1 and 3.1 and their manifests come from ``make handoff``
within the ``make signoff --release`` runs r7 and r8 on the release commit
(runs/027_releases_2_1_3_1.rst). The views of release 3.0 and their manifest
come from ``make handoff`` within the ``make signoff OUTLINE=compact`` of run
f11 (runs/024_release_3_0.rst). The views of release 2.0 and their manifest
come from ``make handoff`` within the ``make signoff`` of run r5 on the
release commit c658940 (runs/021_release_2_0.rst). Those of release 1.2.1 come
from run r4 on its release commit 00d678f (runs/019_release_1_2_1.rst), and
those of release 1.2 from run r3 on its release commit af3618a
(runs/018_release_1_2.rst). Release 1.1 is commit 2241e1e
(runs/017_release_1_1.rst, with the release run and the manifest of its
views). Release 1.0 (commit b191b92, runs/013_release.rst) missed the clock
insertion target and was not signed off; its figures stay in the run records.

Own checks
==========

These cover the targets that ``signoff`` does not measure. Each was seen to
fail on a damaged input.

.. list-table::
   :header-rows: 1

   * - check
     - script
   * - die limit, starting utilization and aspect of the outline's settings,
       macro columns and orientation, keep-outs, pin sides, chains, routing
       layers
     - ``scripts/check_floorplan.tcl``
   * - spare-cell kit, ties, fixed places and reach to every register and pin
       buffer
     - ``scripts/check_spares.tcl`` (``make check-spares``)
   * - insertion delay, skew and the clk_core to clk_fab difference per tree
       and corner; clk_core at ss within the outline's release margins, the
       SRAM write pins no later than the release before, and no SRAM clock pin
       the latest sink
     - ``scripts/check_clocks.tcl``
   * - hold-buffer share of standard-cell area
     - ``scripts/check_hold_share.tcl``
   * - idle power ratio, standard cells at full load and in ARMED against the
       outline's bounds (``flow/outline_*.tcl``), at tt from the workload's
       activity; it stops on a netlist without scan flip-flops
     - ``scripts/idle_ratio.sh``
   * - scan shift through every chain of the netlist
     - ``scripts/scan_shift.sh``
   * - no control output unknown after reset, in four states
     - ``tools/xcheck.sh``
   * - gated clocks stop in ARMED (bench probes); each SRAM port clock has an
       edge exactly when its port is selected, and each bank's held address
       and data gates pass exactly the edges that start its writes and every
       shift edge (port-gate probes)
     - ``make bench``
   * - held write inputs, first access after ARMED, core reset with port gates
       open, window access behind a closed gate, window read against the
       ingress write of its word, engine writes two cycles apart, window write
       in ARMED, ingress and window writes in adjacent cycles, core reset with
       a window write pending, shift with every gate closed
     - ``make extra``
   * - the bench on the RTL with three butterflies, with a run pending only
       while its errors are all checks listed for that count in
       ``signoff/pending``, and a listed check that fails nowhere an error
     - ``scripts/run_bench.sh`` (``make bench NUM_BFLY=3``)
   * - hand-off netlist, timing, port budgets, exceptions and corner order
     - ``make check-handoff``
   * - outline, pins in order, bank places and spare cells equal to release
       1.2.1's (mission outline)
     - ``scripts/dropin.py`` (``make check-dropin``)
   * - pin edges and order equal to release 2.0's (compact outline) or release
       3.2's (short outline)
     - ``scripts/pin_order.py`` (``make check-pin-order``)

Diagnostics that are not checks: ``scripts/clock_stages.tcl`` (clock insertion
by stage), ``scripts/path_classes.tcl`` (``make path-classes``, setup by path
class), ``scripts/lane_paths.tcl`` (setup of the CFAR lane control paths),
``scripts/spare_drive.py`` (the ss figures behind the spare cells' drive
strengths), ``scripts/power_breakdown.tcl`` (``make power-breakdown``, power
by branch, unit and register), ``scripts/power_split.py`` (sign-off's power by
part and cell class) and ``make stage-power`` (power at a stage). The block is
one flat level, so there is no flat timing across levels to check.

Open items and known weaknesses
===============================

These are release 2.3's own, found and left as they are:

- The benches, coverage and mutants run at ``clk_core`` 10 ns and 12.5 ns.
  At 10 ns the ingress spare register never fills, so mutants 96 and 100
  (its fill and the stall behind it) survive there, and the 12.5 ns draw
  catches them. Holding the stages ahead of the spare register never stalled
  (``advance`` tied to 1) passes ``ingress_spare_fill`` as well, since three
  FIFO pops in consecutive cycles do not occur at the specified clocks. The
  spare register's fill and hand-back counts are seen only in the probed
  build. Sign-off's plain build shows them through coverage alone.
- The 64-bin part runs at 10 ns only, the period of its grade. At 12.5 ns two
  of its runs fail in the bench's own timing (the workload's full-load window
  passes the range pass, and ``registers`` finds no instant with every clock
  low to switch ``scan_mode``). That bench was not written for 12.5 ns, and
  the part is not run there.
- Sign-off timed the bench's twelve runs at 32.3 s at 10 ns and 38.6 s at
  12.5 ns (runs t10b and t80b), close to the test plan's 40 s, and at 44.9 s
  at 12.5 ns beside a whole sign-off run (f19, run record 040).
- The row of Where requests meet for a window write against an ingress write
  names port 0 of one bank. The RTL holds ingress for a window write to any
  bank, which no port shows.
- The 64-bin ``framing`` run's beats after beat 1,023 never carry
  ``adc_first``.

- ARMED is 3.688 mW against a bound of 3.70 mW that the specification derives
  with no margin over its estimate (review row PR-31). The figure rests on
  where the ECO puts the register file's data muxes: at the centre of their
  fan-in, the bus's write data drove a new wire across the register file and
  ARMED was 3.708 mW (run record 038).
- The draw on the patched copy left 10, 24 and 27 (all) and 92, 94, 96 and
  100 (control) at 10 ns in run f18, all in ingress and crossbar logic that
  the patch does not change. 24, 27, 92, 94, 96 and 100 are the classes of
  release 2.2's and 4.0's survivors below. 10 (``beat_count != 0`` stuck at 1
  in ``u_ingress.acquiring``) was new to that draw. The ``framing`` run now
  catches it at both clock periods: the count wraps to zero when beat 2,047
  is taken, and the state reads ACQUIRE for a few more cycles, so a beat that
  follows at full rate is taken as beat 0 under the mutant. The invariant of
  ``formal/prove.sh i10`` (the count is never zero in ACQUIRE) is therefore
  false. Its counterexample needs a whole snapshot of 2,048 beats, and the
  proof gave no answer in 20 minutes. ``j10`` fails at step 17 as before.
- What ``rst_core_n`` and ``rst_adc_n`` do to the ``MIN_RANGE`` copy cannot be
  seen at the ports, since neither leaves a snapshot running, and has no
  test. The order-free write within two ``clk_fab`` cycles of a snapshot
  start is not targeted.
- The copies' matching of shared logic (``scripts/eco_cones.py``) rests on
  512 random values; sign-off's equivalence check and the final proof, both
  passing in run f18, are what prove the result.
- Chain 7 holds all 14 new flip-flops (1,087 against 1,073), 1.3% longer, and
  release 2.2's scan patterns no longer apply.


``signoff/pending`` holds two rows. The first is
``early/darter_rsp_eco:exceptions:paths``.
CI's early check of release 2.3 runs on the patched copy's synthesized
netlist, whose scan chains are not stitched, and fails the four scan-port
exceptions of ``constraints/func.sdc`` (lines 98 to 101) for matching no
path, although ``signoff help early`` says that it leaves that out for
unstitched chains. Release 2.2's synthesized netlist fails the same way
(checked once by hand on the release commit). The row's reason starts with
``tool:``, and the whole runs f18 and r12 pass ``exceptions`` on the layout.
It was added after run r12, so r12 ran with no pending row. The second,
``bench/darter_rsp_short/bfly3:workload:workload_load``, is the bench's own.
With three butterflies the 64-bin ``workload`` run fails its full-load window
check (run b3s, run record 041), and ``make bench`` reports the run as pending
only while that check is its sole error. No sign-off configuration runs
three butterflies. Every target of releases 2.3, 4.0, 2.2 and 3.2 is met. These weaknesses of release 4.0 were found
and are left as they are:

- On the short layout the latest SRAM clock pin (bank 5's ``clk1``, 2.847 ns)
  comes only 0.070 ns before the latest register at ss, against 0.202 ns on
  release 3.2. It is the structural limit of the far SRAM pins described
  below, on one routed layout.
- The short outline takes release 3.2's held region, leaf span and clock
  scripts unchanged, on one placement. No other setting was tried, since every
  target was met on the first routed run.
- The 64-bin bench has twelve runs, the most a design description may list, so
  some 128-bin runs (``edge_cases``) have no 64-bin twin, and their cases run
  inside other 64-bin runs (runs/032_short_bench.rst). Sign-off's runs use
  ``NUM_BFLY = 2``, and ``make bench NUM_BFLY=3`` runs the bench alone with
  three butterflies.
- The overrun count of a snapshot that meets a released detection stream is
  accepted within five counts, because the specification gives no exact
  latency from a beat at the pin to the sequencer. The full-load window is
  checked against the range pass's length, not against an observed state. The
  128-sample chirps of the ``framing`` run are built from two 64-bin cases,
  not from a 128-sample scene.
- Mutant 24 of the 64-bin draw (a constant bit of the crossbar's read-bank
  select on an idle slot) survives: no run can see it, since every reader sets
  the bank of its own slot. This rests on a planted copy that every run and
  the extra bench pass, not on a proof. Survivors 27, 92, 94, 96 and 100 are
  those of release 2.2.
- At 64 bins bit 0 of the twiddle index is always 0, so two constant flops a
  butterfly stay under the register-keeping synthesis and the odd entries of
  the twiddle ROM are never read (most of the 8.9% of branches not reached).
- The 64-bin cube and bank are files of their own (``darter_cube_short.v``,
  ``darter_bank_short.v``), since a generate block in the bank wrapper would
  rename the SRAM instance that the probes, sign-off's pin list and the
  floorplan find by name.
- The idle check stops on a netlist without scan flip-flops (run record 031),
  but a routed netlist keeps 167 plain flip-flops (147 on release 2.2), among
  them the FIFO's Gray pointer synchronizers, which the simulator may still
  update writer first. It does, and that is why the netlist runs the schedule
  one cycle earlier than the RTL in the idle check's simulation. Run record
  037 traced it on release 2.2's routed netlist to
  ``u_ingress.u_fifo.u_write_gray_sync0.second_stage``, which the simulator
  updates on the same edge as its first stage (1105 ns, against the RTL's
  1115 ns), and so on every Gray pointer bit. The fault is in the simulation,
  not the netlist. All 34 synchronizer flip-flops are there and proved
  equivalent, hold is met (+0.15 ns at ff), and the same netlist runs on the
  RTL's schedule with nonblocking flip-flop models, in the four-state
  simulator and in sign-off's gate simulation. The idle check's windows
  therefore start 10 ns early, and its verdicts stand. Its bench was not
  changed to the nonblocking models.
- ``formal/prove.sh`` m91 and m93 gave no answer in 15 minutes on either
  configuration and are not counted as passing.

These weaknesses of the second power round were found and are left as they
are:

- The far SRAM write pins (``clk0`` of the end banks) are a structural limit
  of the tree: their path through the column copy of the cube gate, its root,
  a spine driving 1.7 mm and the port gate comes within about 0.1 ns of the
  latest register. On the release layouts a register is the latest sink by
  0.039 ns (mission) and 0.209 ns (compact); on five of the round's eleven
  other routed layouts a write or read pin came latest (run record 029).
  Faster SRAM paths were tried and were slower, and raising every register
  branch would be the delay ahead of ungated roots that the round removes.
- The held groups' placement region is on for the compact outline and off for
  the mission's. On the mission outline it saved 0.30 mW but that placement's
  tree put a write pin latest; on the compact outline it cost 0.62 mW but the
  placement without it gave the worst tree of the round. Each choice rests on
  one routed run of each kind, and the clock figures of one set of scripts
  moved by up to 0.3 ns between placements.
- The wider leaves of the always-on trees (compact outline only) were not
  measured for load apart; sign-off's slew check passed. Group leaves are cut
  by count alone (review row PR-20), and no check bounds the delay cells ahead
  of the ungated roots (PR-19); run f14 has three, as release 2.1.
- The squarer's operands held at zero outside stage 11 change only power. No
  test checks it, and only the idle check shows it.
- The 4.3 mW of the squarer is the saving in the idle check's full-load
  window; where that window lies among the passes was not checked (PR-17).
  Sign-off's ``power_mw`` on the whole workload is 80.618 and 79.410 mW.
- The logic behind ``dout1`` draws 0.70 and 0.86 mW at full load as counted,
  and the power analysis leaves part of its pins without activity, so the
  figures are lower bounds (PR-23). The SRAM clock power rests on the SRAM's
  typical-only Liberty view, as in releases 2.1 and 3.1.
- The idle check's netlist simulation failed the workload on the unplaced
  synthesized netlist of 6702a44 (run s22). The cause is traced in run record
  031: the simulator updates two plain flip-flops of the crossbar's delay line
  on one clock net writer first, which release 2.1's and 2.2's synthesized
  netlists show alike. It is a fault of that simulation, not of the design
  (PR-13).

Weaknesses of releases 2.1 and 3.1 that the round closed: the standard-cell
targets (47.57 and 45.63 mW at full load) and the compact ARMED bound (3.86
mW), the mission outline's ``clk_core`` at 3.322 ns with 0.591 ns of skew, the
far write pins later than in the releases before, and the ``dout1`` logic not
measured apart (PR-6).

Weaknesses found in earlier releases and left as they are, first those of the
compact outline:

- The trial global route of the compact placement left 23 gcell edges one
  track over capacity in the middle of the band, level with the middle write
  channels; detailed routing resolved them with no violation
  (runs/023_compact_floorplan.rst). The band has less routing room than on the
  mission's outline, so a larger netlist would be judged there first.
- The channels were sized for the SRAM nets alone, with room for the ADC and
  detection buses on met5 over banks 1 and 5. The router took the ADC bus
  along the middle west channel on met1 and met3 instead, which routed clean
  but leaves that channel fuller than its derivation assumes.
- In shift the ADC tree of ``clk_scan`` is 0.8 ns shorter than the core tree
  at ss (0.962 ns across all trees, against 0.418 ns on the mission's
  outline). The own check judges each tree alone (worst 0.419 ns), and the
  scan hops between trees have lockup latches and met sign-off's hold check.
- The static IR drop reads 0.831 mV on both outlines. Why the figure does not
  move with the outline was not looked into.

The items below are those of release 2.0. Those that concern the RTL, the
bench, sign-off's coverage and the clock tree scripts hold for release 3.0
too.

- Hold at 10 ns is thinner than at 12.5 ns: +0.046 ns at ff in both modes,
  against +0.068 ns for release 1.2.1, on a path from a CFAR lane's
  ``magnitude`` register into the scan input of a queue entry. Hold repair
  works to its margin at every corner, and the hold buffers grew from 0.09% to
  0.69% of the standard-cell area.
- The RTL was not changed for 10 ns, so the grade rests on synthesis building
  wide carry networks at the 10 ns clock (44,241 cells against 42,071 at 12.5
  ns). Another synthesis setting or version that builds the butterfly and lane
  sums as at 12.5 ns would miss by the 1 to 1.7 ns of review row DR-12. The
  path-class report shows the margin of each class.
- In the functional mode the timer times the paths from a scan lockup latch
  into the next scan flip-flop's scan input, some across clocks (the worst
  ``clk_core`` to ``clk_fab`` and ``clk_adc`` paths of the class report). The
  scan input is not selected in that mode, so the paths carry no data; they
  are left timed, with +2.0 to +2.5 ns, rather than cut by an exception.
- ``make equivalence-final`` proves the routed netlist with the layout's gate
  copies merged back into their gates, since the equivalence checker pairs no
  register behind a copy. The merge stops on a copy whose inputs differ from
  its gate's; that the copies are the same gate rests on that comparison, and
  sign-off's equiv and rtl checks, which take copies as enables, pass on the
  unmerged netlist.
- The setup of the CFAR lanes' adder paths from the window controls moves with
  the leaf cuts of the clock tree alone. At 12.5 ns it moved by 0.70 ns over
  four leaf cuts (runs/018_release_1_2.rst). At 10 ns synthesis built these
  sums faster, and over the same four cuts they keep +0.628 to +0.979 ns on
  the flow's extraction, a spread of 0.35 ns (runs/022_lane_paths_10ns.rst).
  The release layout's cut is the worst of the four. Sign-off was not run on
  the other three layouts.
- The spare flip-flops are not in the scan chains, so a register that an ECO
  builds from one is neither loaded nor captured by scan (Darter-RSP
  specification, section Spare cells). In release 2.0 no spare is used.
- Scan chains pass between the copies of one root gate without a lockup latch.
  The copies count as one gated branch; shift hold on those hops is closed by
  hold repair, not by latches (row CT-1 of doc/design_review.rst).
- Registers of ``u_cfar`` and ``u_engine`` outside the lanes, the queue and
  the butterflies join the nearest unit's gate copy bit by bit (row CT-5).
- The root scan mux stays a ``mux2_4``, whose falling edge at ss is 0.2 ns
  slower than its rising one; a mux built from NAND gates would be faster on
  both but needs a change of the frozen RTL's mux wrapper
  (runs/015_trunk_edge.rst).
- The bench's clock-gate probes reach inside the design, which the sign-off
  bench may not, so sign-off's bench and mutant runs leave them out (the bench
  prints a note). In run f6 sign-off's draw killed the mutant of the engine
  gate stuck open anyway, and ``make bench``, which CI runs, fails on that
  change through its probes.
- Power and IR drop rest on the SRAM's typical-only Liberty and the 5 mW per
  macro of the grade's limits, and are estimates. The chip grid's own drop
  adds to the block's.
- The flow's own extraction reads clock arrivals 0.06 to 0.1 ns lower than
  sign-off's, which sets via resistances first.
- Mutants that survive sign-off's draw at 10 ns (run f10 and the extra bench's
  run, runs/021_release_2_0.rst):

  - 30 (all), 96 and 100 (control): the ingress pipeline's stall and its spare
    request register. They were killed at 12.5 ns, where a fast ADC clock
    gives two FIFO pops in consecutive cycles. At 10 ns a refused request is
    always taken in the next cycle, so the pipeline never stalls and the spare
    register never fills (a scratch probe counted no such cycle over a
    2,048-beat burst with 400 window writes, and coverage shows those branches
    unreached). No test at the ports reaches that logic at 10 ns, and the
    register stays because the 80 MHz grade uses it.
  - 25 (all): the crossbar's bank select of read slot 0 when no client reads
    it. It shows at ``ahb_hrdata`` after a window write, where the interface
    leaves the read data undefined, and on engine and CFAR read data whose
    valid flags are low. That no defined output shows it rests on reading the
    RTL only.
  - 91 and 93 (control): the reset value of the last ``delay_last`` stage and
    ``in_acquire`` stuck at 1. Sign-off's own proof of the whole design gives
    no answer. ``formal/prove.sh i91`` and ``formal/prove.sh i93`` prove, on a
    slice of clock and reset, ingress, crossbar and sequencer from a start of
    zeros with free resets, the invariants that mask them (a stage runs only
    after two cube-clock edges out of reset; the beat count is zero outside
    ACQUIRE). ``j91`` and ``j93``, the same checks on copies broken on
    purpose, fail. On the release 2.0 sources ``formal/prove.sh i91 i93 j91
    j93`` gave the same: i91 and i93 pass, j91 and j93 fail.
  - Mutant 1 (all), a bank's write select held active in a core reset,
    survived the locked bench at 10 ns and is killed by the extra bench's
    ``+test=core_reset_beats``. Sign-off leaves extra benches out at a
    release, so the release run counts it as a survivor (27 of 30, above the
    bar of 26).

- On the RTL of the power recovery, sign-off's draw leaves 12, 25 and 29 (all)
  and 92, 94, 96 and 100 (control). 25, 96 and 100 are the survivors above
  under the same numbers, and 92 and 94 are the old 91 and 93, whose proofs
  keep their old labels. ``formal/prove.sh i91 i93 j91 j93`` gives the same
  result on this RTL in about 16 s.

  - 12 (all) inverts bit 56 of ``partial_middle`` in the cycles in which the
    spare request register is full, so it belongs with 96 and 100 and cannot
    show at 10 ns.
  - 29 (all) inverts ``ingress_write`` in the crossbar's window collision
    test. A read of the last cell that ingress wrote is then deferred one
    cycle with no write in progress, and a read that meets the ingress write
    goes to the SRAM on the same edge. The window's fixed length hides the
    first, and the SRAM model resolves the second to the old word, which is
    also the answer of a read one cycle earlier, so no port shows either. The
    extra bench's ``+test=window_meets_ingress`` times each read on the SRAM
    pins in its probed build and fails on this mutant in ``make extra``.
    Sign-off builds the bench without the probes and still counts 29.

- On the RTL of the second power round, with each bank's held write address
  and data behind clock gates of their own (commit 6702a44), ``signoff run
  signoff/darter_rsp_100.toml --only bench,coverage,mutants`` on commit
  3f5c417 leaves 12, 26 and 30 (all) and 92, 94, 96 and 100 (control). That is
  27 of 30 and 16 of 20 with the extra bench, and the same with the locked
  bench alone. 26 and 30 are 25 and 29 above under new numbers, and the
  reasons above hold for all seven; ``make extra`` still kills 30 in its
  probed build. The draw's mutants in the held groups, their gates and their
  enables (2, 16, 23, 24, 29 and 106) are caught. ``formal/prove.sh i91 i93
  j91 j93`` gives the same result on this RTL.
- In the first one or two cycles of a core reset, the group gates of banks
  with an engine write due pass an edge that starts no write, because the
  crossbar's reset masks the window's write request before the gate enables
  but not the engine's or ingress's. The held word that an idle port shows
  after the reset is then that of a write that was not made. No port and no
  cell shows it, and the port-gate probes leave edges in reset unjudged. It
  was seen in the extra bench's ``core_reset_pass`` run with a scratch copy of
  the probes that printed those edges.
- What sign-off leaves out, by its own notes in runs f10 and r5: DRC does not
  check density; DRC and LVS take the SRAMs as black boxes; the RTL check
  rests 411 of 25,721 compare points on 20,000 random cycles instead of a
  proof; equivalence and the RTL check hold ``scan_en`` and ``scan_mode`` at
  0; the crossing search skips the shift mode; power leaves out glitches; the
  router's checker skips some LEF58_ENCLOSURE rules of the LEF.
- The scan shift simulation is two-state and has no clock-tree delays, and
  capture cycles are not tested. The four-state reset check runs with idle
  traffic only.
- The equivalence check of a damaged engine netlist ends with no answer
  (exit 2) within its 300 s budget, which fails the check as it should but
  gives no counterexample.

Make targets
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it does
   * - ``make bench``
     - the twelve testbench runs in Verilator with the clock-gate probes, at ``clk_core`` 10 ns and 12.5 ns (10 ns alone for ``OUTLINE=short``), ending with ``N passed, N failed``
   * - ``make bench NUM_BFLY=3``
     - the same runs on the RTL with three butterflies, in ``build/bench_bfly3/``; a run whose only errors are checks listed for that count in ``signoff/pending`` is reported as pending, and a listed check that fails nowhere is an error
   * - ``make extra``
     - the extra bench's runs, with the port-gate and spare register probes and again as sign-off builds them, at the same periods as ``make bench``, ending with ``N passed, N failed``
   * - ``make extra-negative``
     - the port-gate probes and the extra bench on damaged copies of the RTL, each of which must fail, in three parts side by side (``make extra-negative-1`` to ``-3``)
   * - ``make model``
     - the bank schedule check and the floating-point check of both range-bin counts, and the vectors of both
   * - ``make place``
     - synthesis to detailed placement
   * - ``make gds``
     - the clock tree, the sizing recovery, routing, ECO, final views and the GDS
   * - ``make stage-power POWER_STAGE=place``
     - the idle check's windows on the placed (``place``), clock-tree (``cts``) or resized (``sizing``) database, a report for judging a change at its stage; ``make stage-breakdown`` splits it
   * - ``make power-breakdown``
     - the idle check's standard-cell power by clock branch, unit and register group, after ``make idle-ratio``
   * - ``make check-dropin``
     - outline, pins in order, bank places and spare cells of the final layout against release 1.2.1's (mission outline)
   * - ``make check-pin-order OUTLINE=compact``
     - pin edges and the order along each edge of the final layout against release 2.0's (against release 3.2's with ``OUTLINE=short``)
   * - ``make path-classes``
     - worst setup slack at ss of each path class of the 100 MHz grade (a report); ``make path-classes-placed`` the same on the placed layout with placement wires
   * - ``make release-equivalence``
     - the 128-bin netlist of the sources proved equal to release 2.2's, each synthesized by its own commit
   * - ``make handoff``
     - the hand-off views in ``build/handoff/`` (``build/compact/handoff/`` with ``OUTLINE=compact``, ``build/short/handoff/`` with ``OUTLINE=short``) with their manifest
   * - ``make check-handoff``
     - the integrator's checks of the hand-off views; its timing part compares with sign-off's ``report.json``, so it runs after ``make signoff`` (which runs it too) and fails without that report
   * - ``make signoff``
     - everything from a clean checkout to the GDS and the hand-off views, the whole sign-off run of the outline's configuration (``signoff/darter_rsp_100.toml``, ``signoff/darter_rsp_compact.toml`` with ``OUTLINE=compact``, ``signoff/darter_rsp_short.toml`` with ``OUTLINE=short``) and the own checks (``SIGNOFF_ARGS=--record`` to record its figures)

Release 2.3 adds ``make eco-pictures OUTLINE=eco`` (the routed block and its new cells) and ``make eco-cones OUTLINE=eco`` (the cones that the ECO copies, in ``build/eco/flow/eco/cones.tcl``).


Documents
=========

- doc/plan.rst: the specification, with its floorplan and clocking
- doc/interface.rst: ports, registers and everything seen at them
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: review findings and the test or run that covers each
- runs/: the run table (``runs.csv``) and a record of each run that decided
  something
- tools/README.rst: the synthesis, place-and-route, simulation and equivalence
  tools, their versions and which runs each step

Layout of the repository
========================

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - Verilog, one module per file; ``DARTER_SHORT_RANGE`` selects the 64-bin
       configuration
   * - ``designs/``
     - the design description of the 64-bin configuration (``design.json`` is
       the 128-bin one)
   * - ``tb/``
     - the self-checking top-level testbench, twelve runs for each
       configuration
   * - ``model/``
     - bit-exact Python reference model, bank schedule check, vector generator
   * - ``tests/cases/``
     - vectors written by ``model/gen_vectors.py`` (64-bin ones in
       ``tests/cases/short/``), the drop-in reference written by
       ``scripts/dropin.py``, the pin orders of releases 2.0 and 3.2 written
       by ``scripts/pin_order.py``, and the hand-off wrappers of both tops
   * - ``tests/scan/``, ``tests/xcheck/``
     - benches of the scan shift and four-state reset checks
   * - ``tests/dropin/``
     - the drop-in check on damaged copies of a layout
   * - ``tests/pin_order/``
     - the pin-order check on damaged copies of a layout
   * - ``tests/extra/``
     - an extra bench beside the locked one, which sign-off's coverage and
       mutants checks run, and its negative runs on damaged RTL
   * - ``tests/probes/``
     - the SRAM port-gate probes that ``make bench`` and ``make extra`` bind
       into the design
   * - ``tests/power/``
     - the wrapper that runs the locked bench on a netlist for the idle check
   * - ``formal/``
     - proofs on a slice of the design of the invariants that mask surviving
       mutants
   * - ``constraints/``
     - ``func.sdc`` and ``shift.sdc``
   * - ``flow/``
     - the layout scripts, floorplan to hand-off views, by stage, and one
       settings file for each outline
   * - ``scripts/``
     - own checks and utilities of the flow
   * - ``signoff/``
     - sign-off configurations of the three outlines and the locked limits
   * - ``tools/``
     - everything that names the team's tools
