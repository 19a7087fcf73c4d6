Release 1.2
===========

Release 1.2 adds spare cells to the layout (commit 789dc61), gives each CFAR
lane its own copy of the window controls (commit 8bfc910) and takes the core
from the frozen outline (commit c8032e2). Nothing else in the RTL or the flow
changed.

Run f8: whole sign-off from a clean checkout
--------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit
c8032e2, with ``build/`` empty, took 45 minutes: about 10 from synthesis to
GDS and the hand-off views, 29 for the sign-off run on 8 jobs and the rest
for the own checks. The layout's DEF sha256 is ``eedeab37ece1...``, the same
as a build of the same commit in the working tree::

   PASS  equiv        6 of 6 items passed, 85 s
   PASS  slack        36 of 36 items passed, 222 s
   PASS  rtl          7 of 7 items passed, 814 s
   PASS  mutants      2 of 2 items passed, 1061 s
   PASS  lvs          10 of 10 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 1703 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS darter_rsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv. Against release 1.1 (run f7):

.. list-table::
   :header-rows: 1

   * - figure
     - f7
     - f8
   * - setup slack, func ss (ns)
     - +1.368
     - +1.059 (engine butterfly, ``t_imag`` to ``scaled_p``)
   * - hold slack, worst (ns)
     - +0.071 (shift ff)
     - +0.068 (shift ff)
   * - ``clk_core`` at ss, mean and latest, own check (ns)
     - 2.701, 2.884
     - 2.721, 2.881
   * - ``clk_fab`` at ss, latest (ns)
     - 2.729
     - 2.774
   * - ``clk_scan`` in shift at ss, latest (ns)
     - 3.104
     - 3.105
   * - ``clk_core`` skew at ss (ns)
     - 0.423
     - 0.413
   * - sign-off's clock slew, worst at tt (ps)
     - 110.6
     - 112.4
   * - hold buffers, share of cell area
     - 0.09% (110)
     - 0.09% (121)
   * - idle ratio
     - 7.63%
     - 8.12%
   * - cell area (um2)
     - 531,084
     - 545,498
   * - instances at synthesis
     - 41,165
     - 42,024
   * - power, workload (mW)
     - 84.1
     - 84.1
   * - mutants, all and control
     - 29/30, 18/20
     - 29/30, 18/20

The cell area grows by 14,400 um2: 10,585 um2 of spare cells and ties, and
859 more instances at synthesis, which are the lane copies of the controls
with their comparators, since synthesis keeps every register and shares no
logic between the copies. The idle ratio rises by half a point with the
leakage of the spare cells and of the copies. The worst setup path moved to
an engine butterfly; the CFAR lane paths have +1.48 ns on this layout (below).

The own checks that ``make signoff`` runs after it all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench with clock-gate probes (``make bench``)
     - 12 passed, 0 failed
   * - floorplan and scan (``scripts/check_floorplan.tcl``)
     - pass, starting utilization 0.4504
   * - spare cells (``scripts/check_spares.tcl``)
     - pass; 60 clusters, 1.94%, farthest register 188.1 um
   * - clock trees (``scripts/check_clocks.tcl``)
     - pass; ``clk_core`` 2.721 mean, 2.881 latest at ss
   * - hold-buffer share
     - pass, 0.09%
   * - idle ratio
     - pass, 8.12% (ARMED 3.10 mW against 38.20 mW)
   * - scan shift through every chain
     - 8 passed, 0 failed
   * - four-state reset check
     - BENCH PASS, 34 checks
   * - routed netlist against the RTL (``make equivalence-final``)
     - EQUIVALENT (exit 0), with the spare cells in the netlist
   * - hand-off views (netlist, timing, ports, exceptions)
     - pass, all 11 files; func ss setup read 0.125 ns below sign-off

The outline
-----------

The first clean-checkout run of the spare cells (on commit 789dc61) gave
SIGNOFF FAIL on one item::

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 6.1089e+06 (at most 6.107e+06)

The floorplan derived the core from the synthesized cell area at every run,
and the lane copies widened it by two sites. Commit c8032e2 takes the frozen
core (2,829.00 x 2,121.60 um) from the settings, and the die is again
2,849.24 x 2,143.36 um. That run was stopped in its own checks; its sign-off
figures are not used.

Spare cells
-----------

The spare-cell step runs between the scan swap and global placement. It
places 60 clusters of 17 cells and 4 tie cells, 40 on a 5 by 8 grid over the
central band (272.7 by 265.2 um) and 20 in the five channels and strips
beside each bank column. Two earlier kits were tried on placement before the
release: 117 clusters of 25 cells gave 5.0% of the cell area, and 54 band
clusters alone left SRAM pin buffers in the channels up to 807 um from a
cluster. ``scripts/check_spares.tcl`` failed on both (share over 2.5%, reach
over 200 um), on the release 1.1 layout, which has none ("no spare cells in
the layout"), and on a copy of the release DEF with one spare cell PLACED
instead of FIXED.

Sign-off's structure, equiv, rtl, crossings, placement, electrical, slack,
clocks and exceptions checks were run on the first kit with ``--only``
before the kit was settled; all passed with the unconnected spares, and no
allowance was needed.

Before the release, the change of function planned for release 1.2.1 (the
CAPPED interrupt) was made on this layout as a trial with the ECO script of
that release. It took 31 spare cells from 9 clusters of the band, routed
with no violation in the router's first pass, changed no other net's wires,
and met setup and hold at every corner in both modes. The kit is therefore
enough for that change; the trial and its checks are recorded with release
1.2.1.

Release commit
--------------

Release 1.2 is commit af3618a, the commit that added this record with run
f8's figures. Run r3 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in
a clean clone of it with ``build/`` empty. It took 48 minutes, built a layout
with the same DEF sha256 as run f8 (``eedeab37ece1...``), wrote the hand-off
views with ``make handoff`` (``build/handoff/manifest.txt`` names that DEF),
and every own check passed again (the equivalence proof EQUIVALENT, the
idle ratio 8.12%)::

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  lvs          10 of 10 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1734 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darter_rsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` exited 0. CI from a clean clone of af3618a (``.ci/run`` with
an empty HOME and ``CI_SIGNOFF_JOBS=3``, beside run r3) passed in 567 s.

CFAR lane controls
------------------

Run record 016 found the block's worst setup path running from the CFAR's
shared window controls (``u_cfar.mask_upper``, ``u_cfar.lane_first``) into a
lane's ``upper_sum``, and its slack moving by about 1 ns with the leaf cuts
alone. Each lane now registers its own copy of the controls (commit 8bfc910,
review row RL-1). To see what that changed, the release 1.1 layout and the
release 1.2 layout were each built four times, with the leaf box limit of
the clock tree script at 120, 150, 180 and 225 um and nothing else changed
(the release flow uses 150). ``scripts/lane_paths.tcl`` reads each routed DEF
with its ss extraction and reports the worst setup path from the controls
into any lane's ``upper_sum``, with 5% OCV and the SDC's uncertainty. The
clock and data parts are read from the same path's full report.

.. list-table:: Worst path from the lane controls into ``upper_sum``, ss (ns)
   :header-rows: 1

   * - layout
     - leaf box
     - slack
     - launch clock
     - data path
     - capture clock
     - reconvergence credit
   * - release 1.1 RTL
     - 120 um
     - +0.210
     - 2.917
     - 11.157
     - 15.051
     - 0.084
   * - release 1.1 RTL
     - 150 um
     - +1.275
     - 2.964
     - 10.155
     - 15.146
     - 0.085
   * - release 1.1 RTL
     - 180 um
     - +0.257
     - 2.852
     - 11.221
     - 15.072
     - 0.084
   * - release 1.1 RTL
     - 225 um
     - +1.163
     - 2.867
     - 10.377
     - 15.146
     - 0.084
   * - release 1.2
     - 120 um
     - +0.975
     - 2.857
     - 10.630
     - 15.117
     - 0.190
   * - release 1.2
     - 150 um
     - +1.482
     - 2.869
     - 10.137
     - 15.148
     - 0.195
   * - release 1.2
     - 180 um
     - +1.537
     - 2.791
     - 10.028
     - 15.017
     - 0.183
   * - release 1.2
     - 225 um
     - +0.838
     - 2.875
     - 10.819
     - 15.092
     - 0.276

The spread over the four leaf cuts fell from 1.065 ns to 0.699 ns, and the
worst of the four rose from +0.210 to +0.838 ns. The release 1.1 layout at
150 um gave the same DEF sha256 as run f7 (``b5095333add9...``), so its row
is the released layout.

The reading is not the one that record 016 gave. In both designs the clock
parts move by at most 0.17 ns between leaf cuts, and most of the spread lies
in the data path, an 11 ns adder chain behind a control flip-flop that
drives 33 loads. The copies do what was asked of them: launch and capture
now share the lane's gate copy, and the reconvergence credit more than
doubles (0.08 to 0.19 to 0.28 ns). The data path still changes by up to
0.8 ns with the cell moves and the repair that each tree brings. The spread
is below 1 ns but not far below, and the README lists it as a weakness.

Not checked here
----------------

The spare flip-flops' clock pins are tied low; no check shows that a spare
flip-flop joined to a leaf keeps the leaf's slew within sign-off's limit,
beyond the one ECO above. The channel clusters were not used by any trial.
