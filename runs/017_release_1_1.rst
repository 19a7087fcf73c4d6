Release 1.1
===========

Run f7: whole sign-off from a clean checkout
--------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit
36d64d0, with ``build/`` empty. The flow took about 9 minutes from synthesis
to GDS and the sign-off run 52 minutes on 8 jobs, DRC most of it::

   PASS  equiv        6 of 6 items passed, 166 s
   PASS  slack        36 of 36 items passed, 471 s
   PASS  clocks       16 of 16 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 1524 s
   PASS  lvs          10 of 10 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 3117 s
   SIGNOFF PASS darter_rsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv. Against release 1.0 (run f6):

.. list-table::
   :header-rows: 1

   * - figure
     - f6
     - f7
   * - setup slack, func ss (ns)
     - +1.054
     - +1.368
   * - hold slack, worst (ns)
     - +0.126 (func ff)
     - +0.071 (shift ff)
   * - ``clk_core`` at ss, mean and latest, own check (ns)
     - 3.656, 3.788
     - 2.701, 2.884
   * - ``clk_fab`` at ss, latest (ns)
     - 3.777
     - 2.729
   * - ``clk_scan`` in shift at ss, latest (ns)
     - 4.070
     - 3.104
   * - ``clk_core`` skew at ss (ns)
     - 0.544
     - 0.423
   * - sign-off's clock slew, worst at tt (ps)
     - 
     - 110.6
   * - hold buffers, share of cell area
     - 0.41%
     - 0.09%
   * - idle ratio
     - 7.72%
     - 7.63%
   * - cell area (um2)
     - 521,553
     - 531,084
   * - power, workload (mW)
     - 83.6
     - 84.1
   * - mutants, all and control
     - 29/30, 17/20
     - 29/30, 18/20

Sign-off's equiv and rtl checks pass on the netlist with the gate copies.
The own checks that ``make signoff`` runs after it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench with clock-gate probes (``make bench``)
     - 12 passed, 0 failed
   * - floorplan and scan (``scripts/check_floorplan.tcl``)
     - pass
   * - clock trees (``scripts/check_clocks.tcl``)
     - pass; ``clk_core`` 2.701 mean, 2.884 latest at ss
   * - hold-buffer share
     - pass, 0.09%
   * - idle ratio
     - pass, 7.63%
   * - scan shift through every chain
     - 8 passed, 0 failed
   * - four-state reset check
     - BENCH PASS, 34 checks
   * - hand-off views (netlist, timing, ports, exceptions)
     - pass, all 11 files
   * - routed netlist against the RTL (``make equivalence-final``)
     - **INCONCLUSIVE** (exit 2), so failed in run f7; EQUIVALENT from
       commit 71d4c86 on the same layout (below)

The routed equivalence proof passed on release 1.0. With the gate copies the
equivalence checker pairs no register behind a copy: its diagnosis lists the
five CFAR and engine copies as "registers without partner (clock gates)" and
leaves 5,675 registers of the reference unknown. The same job with
``cloned_gates: allow`` and ``clock_gates: as_enables``, with the resets named,
and in its settled mode, gave the same verdict within its 300 s budget. The
placed netlist, before the copies are made, still proves equal in CI, and
sign-off's own equiv and rtl checks, which take copied clock gates as
enables, pass on the routed netlist. ``make signoff`` therefore exited 1 on
this one own check in run f7.

Commit 71d4c86 changes only the netlist that the proof reads
(the equivalence netlist script in ``tools/``): each of the five copies is merged into the
gate whose clock, enable and test-enable nets it shares, and a copy with
other input nets stops the script. ``make equivalence-final`` on a layout
built from the release flow, with the same DEF sha256 as run f7's
(``b5095333add9...``), then gave::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0

The stop was seen on a copy of that layout with the enable of the lane 1
copy moved to the test-enable net: ``equivalence netlist: gate copy
u_clkrst.u_cfar_clkgate.u_cell_lane1 has inputs of its own``.

The survivors of sign-off's draw are 25 (all), and 91 and 93 (control); the
README gives what shows each and the proofs in ``formal/`` that mask 91 and
93. The bench's ``+test=burst`` now kills 95.

CI from a clean clone of commit b6cfd47 (``.ci/run`` with an empty HOME and
``CI_SIGNOFF_JOBS=3``, beside run f7) passed in 674 s.

Release commit
--------------

Release 1.1 is commit 2241e1e, the commit that added this record. Run r2 is
``signoff run signoff/darter_rsp.toml --release -j 8`` on it, in the clone of
run f7 with its build (the commits after 36d64d0 change the route step's layer
hold into a router hook and documents, and a layout built from them has the
same DEF sha256, ``b5095333add9...``). It took 52 minutes::

   PASS  lvs          10 of 10 items passed, 1896 s
   PASS  drc          3 of 3 items passed, 3100 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darter_rsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views and ``build/handoff/manifest.txt`` in that clone were
written by ``make handoff`` within run f7's ``make signoff``; the manifest
names the layout DEF by the same sha256. ``make handoff`` was not run again
on commit 2241e1e itself.

A clean clone of commit 71d4c86, with the README's commands in order and 4
threads: ``make model``, ``make bench`` and ``make gds`` passed and built the
same DEF (sha256 ``b5095333add9...``), ``make handoff`` passed, and
``make check-handoff`` failed on ``missing file
build/signoff/darter_rsp/report.json``, because its timing part compares
with a sign-off report that only ``make signoff`` writes. The README now
says so; the hand-off netlist check passed there (11 checks).
