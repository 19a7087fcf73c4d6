Short floorplan and placement
=============================

Release 4.0 holds the 64-bin configuration (``DARTER_SHORT_RANGE``, top
``darter_rsp_short``) in eight 256x32 banks on a die of at most
3,100,000 um2. The floorplan is the one derived in Darter-RSP specification,
section Short-range derivative: release 3.2's two columns of four banks with
their orientations, pressed onto the narrower banks, channels of 35, 50, 69,
50 and 35 um from their track counts, 25 um outer gaps, a band of 600 um, pins
by region in release 3.2's order and a density of 0.55. The settings are in
``flow/outline_short.tcl``.

Run n1 placed commit 34429f9's sources (``make synth floorplan place
congestion pictures path-classes-placed OUTLINE=short THREADS=8``). Run k2
placed the compact outline from the same tree as a reference for the trial
route and the path classes. Neither was routed when this record was written.

Floorplan
---------

.. list-table:: Short floorplan of run n1 against release 3.2
   :header-rows: 1

   * - quantity
     - release 3.2 (compact)
     - short (n1)
   * - bank macro
     - 512x32, 683.1 x 416.54 um
     - 256x32, 479.78 x 397.5 um
   * - die
     - 2,036.42 x 1,936.64 um, 3,943,812 um2
     - 1,630.24 x 1,857.76 um, 3,028,595 um2
   * - core, aspect
     - 2,016.18 x 1,914.88 um, 1.053
     - 1,610.00 x 1,836.00 um, 0.877
   * - synthesized cells
     - 45,287, 442,847 um2
     - 45,083, 440,776 um2
   * - starting utilization
     - 70.2%
     - 66.5%
   * - central band
     - 599.90 um
     - 600.44 um
   * - bank tops (west column)
     - on the 6.9 um grid plus 0.8 um
     - 442.53, 890.65, 1,359.85, 1,808.65 um

The core height is 675 rows: 1,590 um of banks and 246 um of channels, 7 um
over the 239 um that their tracks need. The floorplan's macro, supply and
grid checks pass (``check_power_grid`` connects every shape on VPWR and VGND).

Placement
---------

The trial global route of the placed design (``make congestion``) counts the
gcell edges over capacity:

.. list-table:: Trial route of the placed design
   :header-rows: 1

   * - run
     - edges over capacity
     - tracks over
   * - k2, compact
     - 318
     - 348
   * - n1, short
     - 30
     - 31

The short band carries the same logic in 1,836 um of height against 1,915,
yet its trial route is ten times cleaner than the compact outline's, which
routed without overflow in release 3.2. The congestion map
(``build/short/flow/pictures/congestion.png``) shows the warmest region at
the middle of the band between banks 1 and 2 and banks 5 and 6, where the
engine, crossbar and CFAR lanes meet, and no hot channel mouth. The detailed
placement reports 70.6% utilization of the free core area.

Placed timing at ss
-------------------

``make path-classes-placed`` reads the placed DEF with placement wires and
ideal clocks, after the flow's repair. Every class named in the
specification's section on the 100 MHz grade has positive slack:

.. list-table:: Worst setup slack in ns at ss by path class, placed, ideal clocks
   :header-rows: 1

   * - class
     - compact (k2)
     - short (n1)
   * - butterfly, every stage (cycle 4)
     - 1.197
     - 0.838
   * - held SRAM write inputs (cycle 6)
     - 1.212
     - 0.825
   * - held registers to the SRAM pins (cycle 7)
     - 5.429
     - 6.173
   * - SRAM read data (half cycle)
     - 0.652
     - 1.192
   * - window read data into the bridge
     - 7.165
     - 6.937
   * - CFAR lane sums from the lane controls
     - 1.345
     - 1.018
   * - held group gate enables
     - 2.305
     - 2.465
   * - squarer, magnitude stage (cycle 5)
     - 1.239
     - 0.959
   * - clk_core, every path
     - 0.389
     - 0.571

The butterfly and CFAR classes lose 0.3 to 0.4 ns against the compact
outline, the SRAM read gains 0.5 ns, since the banks are 200 um narrower and
the read pins are nearer the band. The worst clk_core path of both is a scan
lockup latch into an ingress register, a half-cycle shift path that the tree
will move. Nothing here asked for a change before the tree, so the flow went
on to routing with the settings above.

Not checked at this stage
-------------------------

* Clock insertion, skew and SRAM pin arrivals (they need the tree).
* Hold, which the flow repairs after the tree.
