Short layout to GDS
===================

Run n1 went on from the placement of run record 033 to the GDS with the flow
of release 3.2 unchanged (``make gds OUTLINE=short THREADS=8`` from commit
34429f9's sources): the clock tree with gate copies at the hub, port gates as
a stage of the SRAM tree and group gates in the place of a buffer level, the
balance aimed at register branches, timing and hold repair at every corner,
routing, the ECO stage and the GDS merge. No setting of the flow was changed
for the short outline beyond those in ``flow/outline_short.tcl``.

Sign-off on the layout
----------------------

``signoff run signoff/darter_rsp_short.toml --only
timing,layout,decks,logic,size,goals`` on run n1 passed every check that it
ran, 22 in all, DRC and LVS among them. The goals check failed only because
the run left the bench out, so ``bench_processing_cycles`` had no figure::

    PASS  slack        33 of 33 items passed, 169 s
    PASS  clocks       16 of 16 items passed, 255 s
    PASS  routing      6 of 6 items passed, 322 s
    PASS  lvs          10 of 10 items passed, 585 s
    PASS  drc          3 of 3 items passed, 882 s
    ERROR goals        1 of 2 items passed, 0 s
            error bench_processing_cycles: this run measured no figure bench_processing_cycles

.. list-table:: Run n1 against release 3.2 (run f15)
   :header-rows: 1

   * - figure
     - release 3.2
     - short (n1)
   * - cells placed, area
     - 53,837 cells, 560,356 um2
     - 51,867 cells, 550,633 um2
   * - setup at ss, hold at ff
     - +0.537, +0.136 ns
     - +0.515, +0.099 ns
   * - hold buffers
     - 0.13%
     - 205 cells, 0.16%
   * - global route, tracks over capacity
     - 102 on 97 gcell edges
     - 51 on 44 gcell edges
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - wire
     - 3,062,199 um
     - 2,876,326 um
   * - block power on the workload (tt)
     - 79.410 mW, 51.315 mW of it in the banks
     - 62.031 mW, 35.314 mW of it in the banks
   * - static IR drop
     - 0.575 mV
     - 0.395 mV

The block power is lower mostly because the workload is shorter and the
banks smaller (3.5 mW each by the specification's limits, 5.0 mW for the
512x32 bank). It is an estimate, since the SRAM views are typical only.

Clocks
------

``make check-clocks OUTLINE=short`` passes every margin of the outline's
settings file:

.. list-table:: Clock arrivals at ss in ns, function mode (min, mean, latest, skew)
   :header-rows: 1

   * - clock
     - sinks
     - min
     - mean
     - latest
     - skew
   * - ``clk_core``
     - 7,556 registers, 16 SRAM pins
     - 2.553
     - 2.742
     - 2.917
     - 0.363
   * - ``clk_fab``
     - 217
     - 2.694
     - 2.748
     - 2.868
     - 0.174
   * - ``clk_adc``
     - 810
     - 1.996
     - 2.084
     - 2.165
     - 0.169
   * - ``clk_scan`` (shift, core tree)
     - 7,556
     - 2.770
     - 2.957
     - 3.131
     - 0.361

* ``clk_core`` latest 2.917 ns against 3.1 ns, skew 0.363 ns against 0.50 ns.
* ``clk_core`` to ``clk_fab`` means differ by 0.005 ns at ss.
* The latest SRAM write pin is bank 1's ``clk0`` at 2.722 ns and the latest
  SRAM clock pin bank 5's ``clk1`` at 2.847 ns, both under the latest
  register (2.917 ns). So no SRAM pin is the latest sink, with 0.070 ns to
  spare, where release 3.2 had 0.209 ns.

Path classes
------------

``make path-classes OUTLINE=short`` on the routed layout with its ss
extraction:

.. list-table:: Worst setup slack in ns at ss by path class
   :header-rows: 1

   * - class
     - placed (033)
     - routed (n1)
   * - butterfly, every stage (cycle 4)
     - 0.838
     - 0.531
   * - held SRAM write inputs (cycle 6)
     - 0.825
     - 0.616
   * - held registers to the SRAM pins (cycle 7)
     - 6.173
     - 4.566
   * - SRAM read data (half cycle)
     - 1.192
     - 0.503
   * - window read data into the bridge
     - 6.937
     - 5.614
   * - CFAR lanes, every path in
     - 0.813
     - 0.490
   * - held group gate enables
     - 2.465
     - 0.842
   * - squarer, magnitude stage (cycle 5)
     - 0.959
     - 0.436
   * - ``clk_core``, every path
     - 0.571
     - 0.436

The squarer of the magnitude stage is now the block's worst class, as the
butterfly add was on release 3.2's placement. Every class meets ss with at
least 0.43 ns, so no ECO was needed.

Not run here
------------

The bench, gate simulation, coverage, mutants, the lock and the record were
left to the whole sign-off run (run record 036). The idle ratio and the
standard-cell power of the layout are in run record 034.
