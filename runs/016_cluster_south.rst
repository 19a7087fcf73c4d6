Cells toward the clock pins (runs a3 to a3e)
============================================

The register centroid of release 1.0 lay 86 um north of the die centre,
1,158 um north of the clock pins, and the trunk crossed about 650 um of the
central band with no sink (runs/012_clock_insertion.rst). With the clock hub
of run a2 (record 015) the trunk is the net from the pins to the hub, so the
hub's distance from the pins sets its length. This attempt moves the cells
south.

Change
------

``flow/global_place.tcl`` places a hard blockage over the northern 35% of the
central band, between the two bank columns, for global placement only, and
removes it afterwards (commit 0469a95). Repair and detailed placement may put
cells there again, and the port buffers of the AHB pins and the SRAM pin
buffers of the north banks stand there. The specification's rule for keeping
it: setup at ss keeps at least 0.5 ns.

Result
------

On the flow's extraction at ss, with the routed balance of record 015:

.. list-table::
   :header-rows: 1

   * - figure
     - a2d (before)
     - a3 (after)
   * - register centroid
     - (1524, 1171) um
     - (1515, 803) um
   * - clock hub
     - (1602, 1184) um
     - (1563, 947) um
   * - trunk, load and routed length
     - 321 fF, 1,579 um
     - 290 fF, 1,312 um
   * - trunk cell delay
     - 0.491 ns
     - 0.470 ns
   * - ``clk_core`` mean
     - 2.766
     - 2.649
   * - ``clk_core`` latest
     - 3.048
     - 2.829
   * - setup at ss
     - +0.803
     - +1.072

The register centroid moved 368 um south but the hub only 237 um, because
the units spread out as well. Of the latest sink's 0.22 ns, about 0.04 ns
is the shorter trunk; the rest is that a2d's balance had raised two branches
past the latest one (record 015).

Worst setup slack into and out of each bank at ss, in ns, on the release 1.0
layout (run f6, no blockage) and on run a3e (blockage, final tree):

.. list-table::
   :header-rows: 1

   * - bank
     - into, f6
     - into, a3e
     - out of, f6
     - out of, a3e
   * - 0 (south west)
     - 1.676
     - 1.995
     - 2.218
     - 2.088
   * - 1
     - 1.787
     - 1.986
     - 2.286
     - 1.903
   * - 2
     - 2.097
     - 2.103
     - 2.146
     - 1.860
   * - 3 (north west)
     - 2.150
     - 2.449
     - 2.172
     - 1.818
   * - 4 (south east)
     - 1.796
     - 2.163
     - 2.407
     - 1.927
   * - 5
     - 1.577
     - 1.815
     - 2.340
     - 1.767
   * - 6
     - 1.865
     - 2.179
     - 2.560
     - 1.771
   * - 7 (north east)
     - 2.003
     - 1.874
     - 2.513
     - 1.893

Paths out of the banks lost 0.1 to 0.8 ns, the north banks 0.35 to 0.6 ns,
and every bank keeps more than 1.7 ns. The worst setup path of the block is
elsewhere, in the CFAR lanes.

Leaf box limit and setup
------------------------

The leaf box limit that sign-off's clock slew needed (record 015) was run at
three sizes on this placement. Setup at ss moved far more than the clock
tree did:

.. list-table::
   :header-rows: 1

   * - run
     - leaf box
     - blockage
     - ``clk_core`` latest
     - skew
     - setup at ss
   * - a3
     - none (24 registers)
     - yes
     - 2.829
     - 0.397
     - +1.072
   * - a3c
     - 120 um
     - yes
     - 2.889
     - 0.353
     - +0.209
   * - a3d
     - 180 um
     - yes
     - 2.884
     - 0.410
     - +0.256
   * - a1b
     - 180 um
     - no
     - 2.897
     - 0.279
     - +0.758
   * - a3e
     - 150 um
     - yes
     - 2.885
     - 0.353
     - +1.272

In a3c and a3d the worst path runs from the CFAR's shared lane controls
(``u_cfar.mask_upper``, ``u_cfar.lane_first``), which fan out to all four
lanes, through an 11 ns adder chain into a lane's ``upper_sum``. Launch and
capture branches part at the hub, so 5% derates act on about 1.8 ns of
unshared clock path, and the added leaf buffers move the cells of this path
during legalization. The setup figure of this path therefore varies by up to
1 ns with the leaf cuts, and a1b against a3d shows the blockage costing
0.5 ns in one pairing. The 150 um box (a3e, and the same layout at 4 and 8
threads) gives +1.272 ns and keeps the blockage within its 0.5 ns rule; it
is the one taken forward. The sensitivity of the CFAR control paths is
listed as a weakness in the README.

Not checked here
----------------

The AHB port paths were not timed separately; sign-off's slack check covers
them in the whole run (record 017). Congestion at the south of the band was
not read from a map; every run routed with no overflow and no router
violations.
