Power recovery, change by change
================================

The changes of the specification's section Power recovery were laid out one
at a time and judged stage against stage with the release: the RTL changes
at placement, the tree and the sizing after clock tree synthesis. Every
figure is standard-cell power at tt in the idle check's windows (full load
and ARMED), in mW, from ``make stage-power`` (placement or tree database,
wires estimated from placement) or from the idle check on the routed layout,
unless marked.

RTL changes at placement
------------------------

Compact outline, each change on top of the one above it (runs pp30, spA to
spD; the mission outline in the last two rows):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - design
     - full load
     - ARMED
     - SRAM Liberty at full load
     - commit
   * - release 3.0 (pp30)
     - 38.857
     - 2.289
     - 44.331
     - cc0c4fc
   * - 1, port clock gates (spA)
     - 39.722
     - 2.320
     - 22.016
     - 53ae8fa
   * - 2, held write inputs (spB)
     - 37.015
     - 2.280
     - 22.016
     - e8e6a83
   * - 2b, held read address (spC)
     - 37.757
     - 2.442
     - 22.016
     - 0f4e85b
   * - 3, CFAR lane inputs, without 2b (spD)
     - 35.889
     - 2.334
     - 22.016
     - d0c8882
   * - release 2.0 (pp20), mission outline
     - 41.301
     - 2.232
     - 44.331
     - cc0c4fc
   * - 1, 2 and 3 (spD20), mission outline
     - 38.290
     - 2.303
     - 22.016
     - d0c8882

* The port gates halve the SRAM clock power at full load in the macro's
  typical view (44.33 to 22.02 mW) and add 0.87 mW of standard cells on the
  placed design, where the sixteen gates' clock pins run in every cycle of
  the cube gate and their enables toggle with each access. Over the whole
  workload the SRAM clock edges fall by 68% on ``clk0`` and 67% on ``clk1``
  (edge counts of the workload run).
* The held write inputs take 2.71 mW off the logic into the SRAM pins.
  The write data toggles fall by 46% and the write address toggles by 70%
  over the workload.
* The held read address cost 0.74 mW at full load and 0.16 mW in ARMED
  more than it saved: 72 registers clocked in every cycle and a mux on
  each address bit, for 68% fewer address toggles on nine bits a bank. It
  was taken out again (commit d0c8882).
* The CFAR lane hold takes 1.13 mW off at full load. The lane power-input
  toggles fall by 97% over the workload.

In ARMED the placed design draws 0.045 mW more than release 3.0's. The
breakdown puts 0.051 mW of it in ingress logic: the ingress exports the
values its request register is about to take, and those nets now run to the
crossbar's held registers, so the beats that ingress pops and drops in
ARMED move longer wires.

Clock tree of the port gates
----------------------------

SRAM clock pin arrivals at ss on the tree database (``8_cts_balance``,
placement wires), compact outline, in ns.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - tree
     - bank 0 ``clk0``
     - bank 0 ``clk1``
     - bank 3 ``clk0``
     - bank 7 ``clk0``
   * - release 3.0, taps at the channel mouths
     - 2.356
     - 2.213
     - 2.377
     - 2.371
   * - gates at the channel mouths, two spines a column
     - 2.738
     - 2.344
     - 2.742
     - 2.677
   * - gates beside their pins, two spines a column
     - 2.667
     - 2.613
     - 2.670
     - 2.594
   * - gates beside their pins, four spines a column
     - 2.586
     - 2.464
     - 2.589
     - 2.522
   * - and a cube gate copy for each column driving the spines
     - 2.626
     - 2.505
     - 2.629
     - 2.456
   * - and a root beside each copy (four spines)
     - 2.440
     - 2.319
     - 2.443
     - 2.385
   * - and a spine for each gate (the layout)
     - 2.518
     - 2.199
     - 2.522
     - 2.471

A gate at the channel mouth drives the 480 um to a far ``clk0`` with a
0.63 ns edge, so each gate stands beside its pin. The gate's own delay, 0.40
to 0.49 ns, is 0.1 to 0.15 ns more than a buf_16 tap's, and the spine that
now drives the long channel wire carries the rest. A spine for each gate
brings the read pins to or before the release's (mission outline: 2.327
against 2.341 ns for bank 0 ``clk1``) and leaves the far write pins 0.1 to
0.15 ns after them, which stays open. The write pins lose nothing in setup
by it, and their hold is repaired with the rest.

The balance steps then took each spine as a branch root of its own. With
the column root as the branch root, the near read pins and the far write
pins of a column, 0.3 ns apart, were balanced as one mean, and the ECO's
delay put the far write pins of the mission's outline at 3.468 ns and the
cube branch's skew at 0.759 ns.

The held write registers stand beside their banks, and on the cube gate's
one register tree their branch spread by 0.61 ns on the routed mission
layout, the latest branch of ``clk_core``, so that the ECO's balance added
one to three delay buffers ahead of most other roots. The cube gate has
therefore a copy for the held registers of each column, whose tree stays
inside the column, as the CFAR lanes' and butterflies' copies do.

Clock buffers
-------------

Leaves sized by their estimated load (clkbuf_4 to 32 fF, clkbuf_8 to 55 fF,
otherwise clkbuf_16; 77, 72 and 359 leaves on the compact outline) broke the
tree on the routed layout: ``clk_core`` reached 4.098 ns at ss with 1.553 ns
of skew and ``clk_adc`` had 0.695 ns of skew. The estimate took no account of
the detours of the routed wires, and the ECO's balance answered with delay
buffers. The leaves stayed clkbuf_16, and cause 4 gives no saving in these
releases.

Sizing recovery
---------------

The router's ``repair_timing -recover_power`` changed no cell on the tree
database. The stage ``flow/sizing.tcl`` steps cells down one size at a time
while every path through a cell keeps 0.3 ns of setup slack and 0.15 ns of
hold slack, and repairs hold again afterwards. On the compact tree database
it took 5,322 steps on 6,593 candidates (standard-cell area 546,746 to
540,179 um2), and hold repair then added 229 buffers. Its first version also
stepped down the buffers of the clock tree, which are not dont_touch, and
``clk_core`` reached 3.8 to 4.1 ns; cells on clock nets are now left out.

On the compact outline with every change, the stage took the standard cells
from 40.302 to 39.699 mW at full load and from 3.291 to 3.262 mW in ARMED
(``make stage-power POWER_STAGE=cts`` and ``sizing``), and 5,254 steps stood.

After the tree
--------------

The same stage of the release and of the new design, standard cells in mW
(``POWER_STAGE=cts``, the database after the tree's timing and hold repair):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - stage
     - 2.0 load
     - 2.0 ARMED
     - 3.0 load
     - 3.0 ARMED
   * - release, after the tree
     - 46.010
     - 3.429
     - 42.836
     - 3.214
   * - releases 2.1 and 3.1, after the tree
     - not run
     - not run
     - 40.302
     - 3.291
   * - releases 2.1 and 3.1, after the sizing recovery
     - not run
     - not run
     - 39.699
     - 3.262

Routed layouts
--------------

The idle check and sign-off's power on the routed layouts of commit 3c0cfea,
built on 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 2.0
     - 2.1
     - 3.0
     - 3.1
   * - block on the workload, sign-off ``power_mw``
     - 106.911
     - 83.475
     - 104.953
     - 82.520
   * - SRAM clock edges on the workload
     - 33.916
     - 11.082
     - 33.916
     - 11.082
   * - standard cells at full load
     - 48.758
     - 47.574
     - 46.853
     - 45.632
   * - standard cells in ARMED
     - 4.071
     - 3.570
     - 3.796
     - 3.861
   * - SRAMs at full load (Liberty)
     - 44.331
     - 22.016
     - 44.331
     - 22.016

At full load the breakdown of the mission's routed layout moves by group as
follows (release 2.0 to 2.1, mW): logic into the SRAM pins 11.53 to 5.15,
crossbar logic 1.02 to 4.98, crossbar registers 2.69 to 4.69 (443 to 785
registers), cube branch clock 3.06 to 5.09, engine registers 9.28 to 7.81
(the butterflies' output registers went), CFAR logic 1.99 to 0.91, engine
clock 3.96 to 4.31, port gates 0.14. The held copy saves 6.4 mW on the SRAM
pin nets, and gives back 4.0 mW in the crossbar's select logic, which now
takes the four engine results to eight groups of registers beside the banks
in every cycle, and 4.0 mW in the clock pins and tree of its 342 registers.
On the placed design, without a tree or the routed wires to the banks, the
same change had shown a net saving of 2.7 mW.

The locked goals on ``power_mw`` are met on both outlines. The standard-cell
targets at full load (43.8 and 42.1 mW) are missed by 3.8 and 3.5 mW, and
the compact outline's ARMED figure is 0.06 mW over its bound of 3.80 mW,
from a larger ungated tree after the ECO's balance (the mission outline's is
0.50 mW under). Three attempts were made on the standard cells, each recorded
above: the RTL changes of causes 1 to 3, leaves sized by load (cause 4,
taken back), and the sizing recovery (cause 5). What limits the figure is
the held copy's cost in the crossbar.
