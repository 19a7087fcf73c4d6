Power of releases 2.0 and 3.0 at 10 ns
======================================

Before any change for releases 2.1 and 3.1 we measured where the power of
both release layouts goes. The layouts in ``build/flow/final`` and
``build/compact/flow/final`` were those of main at commit cc0c4fc, whose
routed DEFs are release 2.0's (sha256 88cabf66cc43...) and release 3.0's
(88148406295a...), byte for byte. Nothing in the design or the flow was
changed for these runs.

* ``signoff run signoff/darter_rsp_100.toml --only power,ir`` and the same
  for ``darter_rsp_compact``, each with its own ``--out`` (runs m20 and m30,
  4 minutes of power and 5 of IR each). Sign-off runs the workload on the
  final netlist and writes ``power/instances.tsv``. ``scripts/power_split.py``
  splits that into the SRAMs' parts and standard cells by class, and checks
  that the parts add up to ``power_mw``.
* ``make idle-ratio power-breakdown`` on both outlines (runs b20 and b30), the
  idle check's ARMED and full-load windows at 10 ns. Run record 011 holds the
  last breakdown, at 80 MHz.
* ``scripts/stage_views.tcl`` and ``scripts/idle_ratio.sh`` on both placed
  databases (runs pp20 and pp30), which ``make stage-power POWER_STAGE=place``
  now runs. They are the reference for judging the RTL changes at placement.

The breakdown script stopped at first on a clock net that carries an antenna
diode (``FAIL clock tree clk_fab reaches ANTENNA_47/DIODE``). Diodes are now
left out of the clock walk, as fill and tap cells already were, and the script
knows the SRAM port gates of the coming RTL.

Workload
--------

Sign-off's figures on the workload at tt (535 us, two snapshots with ARMED
between them), in mW.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - part
     - release 2.0 (m20)
     - release 3.0 (m30)
   * - block, ``power_mw``
     - 106.911
     - 104.953
   * - SRAM, fixed (8 x 5 mW, ``power.macro_mw``)
     - 40.000
     - 40.000
   * - SRAM, clock edges (Liberty internal power)
     - 33.916
     - 33.916
   * - SRAM, output switching and leakage
     - 0.240
     - 0.217
   * - standard cells
     - 32.754
     - 30.820
   * - of which registers
     - 9.018
     - 9.039
   * - of which logic
     - 8.817
     - 7.878
   * - of which pin, repair and spare cells
     - 7.613
     - 7.217
   * - of which clock buffers and gates
     - 7.306
     - 6.685

The SRAM clock edges are the same on both outlines to the microwatt, because
the macro's typical view charges every edge of ``clk0`` and ``clk1`` alike,
selected or not (13.8 pJ). 4.24 mW a bank is 77% of the 5.54 mW that both
clocks cost at 100 MHz, which is the share of the workload in which the cube
gate is open. Most of the repair cells are the rebuffering of setup repair, inverter
pairs above all (3,762 cells and 6.46 mW on the mission's outline, 3,329 and
5.57 mW on the compact one).

Full load and ARMED
-------------------

``make power-breakdown`` at tt, in mW. Logic counts to the unit of the nearest
register, SRAM or output that it drives, so the crossbar's select logic and the
SRAM pin buffers count to ``u_cube``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - 2.0 load
     - 3.0 load
     - 2.0 ARMED
     - 3.0 ARMED
   * - standard cells in all
     - 48.758
     - 46.853
     - 4.071
     - 3.796
   * - logic into the SRAM pins (``u_cube``)
     - 11.525
     - 9.594
     - 0.002
     - 0.002
   * - engine logic
     - 10.399
     - 10.634
     - 0.003
     - 0.003
   * - engine registers (clock pins)
     - 9.282 (4.994)
     - 9.186 (4.994)
     - 0.001
     - 0.001
   * - clock, engine branch
     - 3.958
     - 4.022
     - 0
     - 0
   * - clock, cube branch (crossbar registers and SRAM tree)
     - 3.055
     - 2.798
     - 0
     - 0
   * - crossbar registers (clock pins)
     - 2.692 (1.764)
     - 2.824 (1.763)
     - 0.000
     - 0.000
   * - CFAR logic, with the CFAR clocks stopped
     - 1.985
     - 2.391
     - 0.004
     - 0.004
   * - crossbar logic
     - 1.015
     - 1.404
     - 0.000
     - 0.000
   * - clock, ``clk_core`` trunk and ungated branch
     - 1.260
     - 1.064
     - 1.260
     - 1.064
   * - clock, ``clk_fab`` and ``clk_adc``
     - 0.836
     - 0.634
     - 0.836
     - 0.634
   * - sequencer registers
     - 1.140
     - 1.140
     - 1.140
     - 1.140
   * - ingress and sequencer logic, other
     - 1.368
     - 0.919
     - 0.621
     - 0.746
   * - other groups (ingress and FIFO clock branches, lockup latches,
       register groups under 0.1 mW)
     - 0.243
     - 0.243
     - 0.204
     - 0.202
   * - SRAMs (not standard cells)
     - 44.331
     - 44.331
     - 0.142
     - 0.142

Placed reference
----------------

The placed databases have no clock tree, pin buffer or repair cell, and their
wires are estimated from placement. The idle check's windows on them, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - placed design
     - full load
     - ARMED
   * - release 2.0 (pp20)
     - 41.301
     - 2.232
   * - release 3.0 (pp30)
     - 38.857
     - 2.289

Causes
------

* SRAM clock edges, 33.9 mW of the workload: confirmed. Every edge of both
  ports is charged while the cube gate is open.
* Idle SRAM inputs: confirmed. The logic into the SRAM pins is the largest
  standard-cell group at full load (11.5 and 9.6 mW), ahead of the engine.
* CFAR lanes: confirmed. Their logic takes 2.0 and 2.4 mW at full load with
  every CFAR clock stopped.
* Clock buffers: 9.2 and 8.6 mW at full load, of which 2.1 and 1.7 mW run in
  ARMED too. Judged after the tree.
* Sizing: the repair cells, 7.6 and 7.2 mW on the workload, are more than the
  plan assumed. Judged after the tree.

No other group is larger than these and idle. The engine's logic and
registers (19.7 and 19.8 mW at full load) do the butterflies' work in every
cycle of a pass, and their clock pins run only in the passes.

The idle check with the outline's new bounds fails on release 2.0's layout,
as it must::

    PASS  idle ratio 8.35% (limit 15%)
    FAIL  standard cells at full load 48.758 mW over the limit of 43.80 mW
    FAIL  standard cells in ARMED 4.071 mW over the limit of 4.07 mW

It also fails without ``POWER_SETTINGS`` and with a settings file that lacks
``full_load_limit_mw``. ``scripts/power_split.py`` fails when its parts do not
add up to the given ``power_mw`` and on a line it cannot read.

The static IR drop reads 0.831 mV on both layouts. Sign-off's
``ir/VPWR.voltage.csv`` puts the worst node at an SRAM's ``vccd1`` (bank 1 and
bank 5 on the mission's outline, banks 3 and 7 on the compact one, at
1.799169 V). Every met5 strap of the grid is a block pin, so sign-off feeds
each strap over its whole length, and ``ir/VPWR.current.csv`` shows the bank's
current leaving the two met5 straps above and below its supply row through
the met4 straps at the bank's edges (1.3 to 1.7 mA in each of the four
met4 pieces, 13 um long). The drop is therefore local to each bank, and the
same on both outlines, because the banks draw the same current (5 mW fixed
and the same Liberty clock power) under the same macro grid.
