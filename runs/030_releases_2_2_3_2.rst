Releases 2.2 and 3.2
====================

Run f14 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone of commit 4051055 beside the locked files, with ``build/`` a link to an
empty cache folder. It took 45 minutes. Run f15 is ``make signoff
OUTLINE=compact THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of the
same commit. Its flow stages were built first in that clone with ``make gds
synth handoff OUTLINE=compact`` while run f14's sign-off ran, so that only
one sign-off run went at a time, and ``make signoff`` then found them
current and went on to the sign-off run and the own checks::

    SIGNOFF PASS darter_rsp_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS darter_rsp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed in both runs, and ``make signoff`` exited 0::

    f14  PASS  clock trees within 3.5 ns insertion, 0.6 ns skew and 0.3 ns core to fabric, clk_core at ss within 3.1 ns and 0.50 ns
         PASS  hold cell share 0.24% (limit 8%)
         PASS  idle ratio 8.80% (limit 15%)
         PASS  standard cells at full load 41.262 mW (limit 43.80 mW)
         PASS  standard cells in ARMED 3.631 mW (limit 4.07 mW)
    f15  PASS  clock trees within 3.5 ns insertion, 0.6 ns skew and 0.3 ns core to fabric, clk_core at ss within 3.1 ns and 0.50 ns
         PASS  hold cell share 0.13% (limit 8%)
         PASS  idle ratio 9.09% (limit 15%)
         PASS  standard cells at full load 40.137 mW (limit 42.10 mW)
         PASS  standard cells in ARMED 3.647 mW (limit 3.80 mW)

The bench (12 passed), the extra bench (11 passed, probed and plain), the
floorplan check, the spare cells, the drop-in check (mission) and the
pin-order check (compact), the scan shift through all 8 chains, the
four-state reset check, the equivalence proofs of the placed and routed
netlists (EQUIVALENT) and the integrator's checks of the hand-off views
passed in both runs. The routed DEFs are those of run h9 (run record 029),
sha256 ab4165709446... (mission) and 391901ce14e4... (compact).

Comparison with the releases before
-----------------------------------

Release 2.0's figures are from run f10, 2.1's from f12, 3.0's from f11 and
3.1's from f13. Power, IR drop and the SRAM timing rest on the SRAM's
typical-only views and are estimates. Standard cells at full load and in
ARMED are the idle check's, the split of ``power_mw`` is
``scripts/power_split.py`` on sign-off's ``power/instances.tsv``, and the
``dout1`` group is ``make power-breakdown`` (runs d20, d21, d30, d31 and the
breakdowns of f14 and f15).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - 2.0
     - 2.1
     - 2.2
     - 3.0
     - 3.1
     - 3.2
   * - block on the workload, ``power_mw``
     - 106.911
     - 83.475
     - 80.618
     - 104.953
     - 82.520
     - 79.410
   * - SRAM fixed, SRAM clock edges
     - 40.000, 33.916
     - 40.000, 11.082
     - 40.000, 11.082
     - 40.000, 33.916
     - 40.000, 11.082
     - 40.000, 11.082
   * - standard cells on the workload
     - 32.754
     - 32.150
     - 29.291
     - 30.820
     - 31.217
     - 28.095
   * - standard cells at full load, ARMED
     - 48.758, 4.071
     - 47.574, 3.570
     - 41.262, 3.631
     - 46.853, 3.796
     - 45.632, 3.861
     - 40.137, 3.647
   * - logic behind ``dout1`` at full load (a lower bound)
     - 0.509
     - 0.594
     - 0.697
     - 0.899
     - 0.644
     - 0.861
   * - idle ratio
     - 8.35%
     - 7.50%
     - 8.80%
     - 8.10%
     - 8.46%
     - 9.09%
   * - worst setup at ss, hold (ff)
     - +0.293, +0.046
     - +0.181, +0.081
     - +0.602, +0.128
     - +0.725, +0.132
     - +0.388, +0.128
     - +0.537, +0.136
   * - hold buffers
     - 0.69%
     - 0.17%
     - 0.24%
     - 0.16%
     - 0.17%
     - 0.13%
   * - ``clk_core`` at ss, latest and skew
     - 2.905, 0.384
     - 3.322, 0.591
     - 3.066, 0.450
     - 2.998, 0.418
     - 3.065, 0.474
     - 3.040, 0.483
   * - latest SRAM write pin at ss
     - not measured
     - 3.249
     - 3.027
     - not measured
     - 3.065
     - 2.831
   * - ``clk_scan`` in shift at ss, latest; worst tree's skew
     - 3.119, 0.418 across the trees
     - 3.365, 0.424
     - 3.347, 0.448
     - 3.225, 0.419
     - 3.247, 0.448
     - 3.254, 0.482
   * - static IR drop
     - 0.831 mV
     - 0.575 mV
     - 0.575 mV
     - 0.831 mV
     - 0.575 mV
     - 0.575 mV
   * - signal wire length
     - 3.308 Mm
     - 3.285 Mm
     - 3.360 Mm
     - 2.933 Mm
     - 3.001 Mm
     - 3.062 Mm
   * - cells at synthesis
     - 44,241
     - 45,299
     - 45,287
     - 44,241
     - 45,299
     - 45,287

Times are in ns and power in mW. Against releases 2.1 and 3.1 the standard
cells at full load fell by 6.31 and 5.50 mW, and by 6.42 and 5.71 mW with the
logic behind ``dout1`` left out of both. The SRAM clock edges stay those of
releases 2.1 and 3.1, since the port gates are unchanged. The wire length
grew by 2%, from the group gates' enables and leaves and, on the compact
outline, the held words' longer wires from the region to the banks.

The mission outline's breakdown (``make power-breakdown`` on run f14) against
release 2.1 (run d21), mW at full load::

    group                                          2.1      2.2
    held registers, clock pins                    1.496    0.837
    held clock tree below the gates               1.582    0.726
    held select and keep logic, cells and wires   2.582    2.073
    wires, u_engine to the held registers         0.852    0.689
    wires, held registers to the SRAM write pins  3.868    3.771
    logic u_engine                               10.374    6.843
    delay cells of the balance, count              50       47

The delay cells ahead of the ungated ``clk_core`` root are three, as in
release 2.1, and most of the others now stand ahead of SRAM spines and
address groups, which run only with the cube clock.

Release runs
------------

Runs r9 (mission) and r10 (compact) are ``make signoff SIGNOFF_ARGS=--release
THREADS=8``, with ``OUTLINE=compact`` for r10, from clean clones of the
release commit c7ee3f1 beside the locked files, each with ``build/`` a link
to an empty cache folder. Run r10's flow stages were built first in its clone
with ``make gds synth handoff OUTLINE=compact`` while run r9 ran, and its
``make signoff`` started when r9's sign-off run had ended, so one sign-off run
went at a time. Run r9 took 45 minutes, and r10's ``make signoff`` 27
minutes after its flow::

    SIGNOFF PASS darter_rsp_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS darter_rsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars, the lock and the record (the figures of runs f14 and f15)
passed. The routed DEFs are those of runs f14 and f15 (ab4165709446... and
391901ce14e4...). Every own check passed and both ``make signoff`` runs
exited 0, the clock check with its rule for both SRAM ports::

    r9   pass  ss: latest SRAM clock pin 3.027 ns at u_cube.u_bank6.u_sram/clk0 against latest register 3.066 ns
    r10  pass  ss: latest SRAM clock pin 2.838 ns at u_cube.u_bank7.u_sram/clk1 against latest register 3.040 ns

``make handoff`` wrote the views with their manifests into ``build/handoff/``
and ``build/compact/handoff/`` within the runs. The release counts the
locked bench alone for mutants (27 of 30 and 16 of 20).

A new user's clean clone of commit 8fc2931 ran ``make model``, ``make
bench`` (12 passed), ``make extra`` (11 passed), ``make place``, ``make
gds``, ``make check-dropin`` and ``make path-classes``, and then the same
layout targets with ``OUTLINE=compact`` and ``make check-pin-order
OUTLINE=compact``. Every step passed, and both routed DEFs equal those of the
release runs byte for byte.

``.ci/run`` from a clean clone of commit 3641843 with an empty HOME passed in
16 minutes, while run r9's sign-off and run r10's flow ran beside it. The
extra bench's negative runs gave 26 failures as required.

Not run
-------

* The clean-checkout runs f14 and f15 ran on commit 4051055. The release
  commit c7ee3f1 adds the clock check's rule for the read pins, which the
  release runs r9 and r10 ran, a comment in ``flow/eco.tcl`` and documents.
* The ``dout1`` figures are lower bounds: the power analysis leaves part of
  the pins behind ``dout1`` without activity (run record 028, review row
  PR-23).
