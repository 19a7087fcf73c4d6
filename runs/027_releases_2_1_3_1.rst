Releases 2.1 and 3.1
====================

Run f12 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
a73341d beside the locked files, with ``build/`` a link to an empty cache
folder and the default 8 threads. It took 47 minutes. Run f13 is ``make
signoff OUTLINE=compact SIGNOFF_ARGS=--record`` from a clean clone of commit
9cc3d14 in the same way, and took 39 minutes.

::

    SIGNOFF FAIL darter_rsp_100 (not signed off): 28 passed; failed: goals
    FAIL  goals        3 of 4 items passed
      pending/power_mw: nothing fails under the pending row darter_rsp_100:goals:power_mw: remove the row

    SIGNOFF PASS darter_rsp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run f12 failed on one item: its commit still listed the power goal in
``signoff/pending``, which sign-off refuses once the goal passes. Every other
check passed, ``power_mw`` among them (83.475 mW, at most 90.8). Commit
9cc3d14 removed both rows, and runs r7 and r8 on the release commit are the
passing runs of both outlines. Run f12 built the mission's routed DEF with sha256 be4eaf19e640... and run
f13 the compact one with 365084df591f..., the same as ``make gds`` built on 4
threads for run record 026.

Every own check of both runs passed except the idle check, which fails on
the standard-cell target at full load (both outlines) and on the ARMED bound
(compact outline)::

    f12  PASS  idle ratio 7.50% (limit 15%)
         FAIL  standard cells at full load 47.574 mW over the limit of 43.80 mW
         PASS  standard cells in ARMED 3.570 mW (limit 4.07 mW)
    f13  PASS  idle ratio 8.46% (limit 15%)
         FAIL  standard cells at full load 45.632 mW over the limit of 42.10 mW
         FAIL  standard cells in ARMED 3.861 mW over the limit of 3.80 mW

The bench (12 passed), the extra bench (5 runs in f12, 6 in f13, all passed), the floorplan check,
the spare cells, the drop-in check (mission) and the pin-order check
(compact), the clock trees, the hold-buffer share, the scan shift through all
8 chains, the four-state reset check (34 passed), the equivalence proofs of
the placed and the routed netlist (EQUIVALENT) and the integrator's checks of
the hand-off views passed in both runs.

Comparison with releases 2.0 and 3.0
------------------------------------

Release 2.0's figures are from run f10 and release 3.0's from run f11. Power,
IR drop and the SRAM timing rest on the SRAM's typical-only views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - 2.0 (f10)
     - 2.1 (f12)
     - 3.0 (f11)
     - 3.1 (f13)
   * - block on the workload
     - 106.911 mW
     - 83.475 mW
     - 104.953 mW
     - 82.520 mW
   * - SRAM fixed, 8 x 5 mW
     - 40.000
     - 40.000
     - 40.000
     - 40.000
   * - SRAM clock edges
     - 33.916
     - 11.082
     - 33.916
     - 11.082
   * - standard cells on the workload
     - 32.754
     - 32.150
     - 30.820
     - 31.217
   * - standard cells at full load, ARMED
     - 48.758, 4.071
     - 47.574, 3.570
     - 46.853, 3.796
     - 45.632, 3.861
   * - idle ratio
     - 8.35%
     - 7.50%
     - 8.10%
     - 8.46%
   * - worst setup at ss, hold (ff)
     - +0.293, +0.046 ns
     - +0.181, +0.081 ns
     - +0.725, +0.132 ns
     - +0.388, +0.128 ns
   * - hold buffers
     - 0.69%
     - 0.17%
     - 0.16%
     - 0.17%
   * - clk_core at ss, latest and skew
     - 2.905, 0.384 ns
     - 3.322, 0.591 ns
     - 2.998, 0.418 ns
     - 3.065, 0.474 ns
   * - clk_scan in shift at ss, latest; across trees and worst tree
     - 3.119 ns; 0.418 ns across trees
     - 3.365 ns; 0.844 and 0.424 ns
     - 3.225 ns; 0.962 and 0.419 ns
     - 3.247 ns; 1.067 and 0.448 ns
   * - static IR drop
     - 0.831 mV
     - 0.575 mV
     - 0.831 mV
     - 0.575 mV
   * - signal wire length
     - 3.308 Mm
     - 3.285 Mm
     - 2.933 Mm
     - 3.001 Mm
   * - cells at synthesis
     - 44,241
     - 45,299
     - 44,241
     - 45,299

The standard cells at full load by unit, mission outline, release 2.0 to
2.1, mW (``make power-breakdown``): logic into the SRAM pins 11.53 to 5.15,
crossbar logic 1.02 to 4.98, crossbar registers 2.69 to 4.69, cube branch
clock 3.06 to 5.09, engine registers 9.28 to 7.81, engine logic 10.40 to
10.37, engine clock 3.96 to 4.31, CFAR logic 1.99 to 0.91, port gates 0.14.

In shift, ``clk_scan`` reaches the ADC tree 0.8 to 1.0 ns before the core
tree at ss on both outlines, so the spread across the three trees is 0.844
and 1.067 ns while each tree stays within 0.45 ns. The scan hops
between trees have lockup latches and meet sign-off's hold check.

The worst node of the static IR drop is an SRAM's ``vccd1`` on both layouts
(1.799425 V on the mission's, banks 1 and 5), as in releases 2.0 and 3.0. The
drop fell from 0.831 to 0.575 mV in proportion to the bank's current, 9.24 to
6.38 mW, which confirms that it is the local path from the met5 straps to
the bank (run record 025).

Release runs
------------

The release runs r7 (mission) and r8 (compact) are ``make signoff
SIGNOFF_ARGS=--release``, with ``OUTLINE=compact`` for r8, from clean clones of
the commit that adds this record (a4c028a), beside the locked files. Their
results follow.

Run r7 took 42 minutes::

    SIGNOFF PASS darter_rsp_100: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars, the lock and the record (the figures of run f12) passed.
The routed DEF is run f12's (sha256 be4eaf19e640...). Every own check passed
except the idle check's full-load bound (47.574 mW over 43.80 mW), as in run
f12, and ``make handoff`` wrote the views with their manifest into
``build/handoff/``. The release counts the locked bench alone for mutants
(27 of 30 and 16 of 20).

Run r8 took 38 minutes::

    SIGNOFF PASS darter_rsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars, the lock and the record (the figures of run f13) passed.
The routed DEF is run f13's (sha256 365084df591f...). Every own check passed
except the idle check's bounds (45.632 mW over 42.10 mW at full load, 3.861
mW over 3.80 mW in ARMED), as in run f13, and ``make handoff OUTLINE=compact``
wrote the views with their manifest into ``build/compact/handoff/``.

A new user's try on a clean clone of a4c028a ran the README's commands in
order with 3 threads: ``make bench`` (12 passed), ``make extra`` (6 passed),
``make model``, ``make place`` and ``make gds`` for both outlines, ``make
check-pin-order OUTLINE=compact`` (10 checks, 0 failed), ``make
check-dropin`` (DROPIN PASS) and ``make path-classes OUTLINE=compact``. Both
routed DEFs came out the same as runs f12 and f13 byte for byte.
