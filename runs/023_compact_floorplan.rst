Compact floorplan
=================

Release 3.0 lays the 100 MHz block of release 2.0 out again in a die of at
most 4,000,000 um2. The floorplan is the one derived in Darter-RSP
specification, section Compact outline: release 2.0's two columns of four
banks with their orientations, pressed together, channels of 35, 51, 70, 51
and 35 um from their track counts, 25 um outer gaps, a core of
2,016.18 x 1,914.88 um, pins by region in release 2.0's order, no placement
blockage and a density of 0.55. Both outlines now build from one tree, chosen
by ``OUTLINE`` (commit c5dc118).

Run k1 built the compact outline from the working tree just before commit
c5dc118 (``make congestion pictures gds OUTLINE=compact THREADS=4``), which
differs from that commit only in the aspect range of the floorplan check. It
was the first compact floorplan, and it decided the outline: it met every
target that the flow and the own checks measure, so no second floorplan was
tried.

Release 2.0 from the shared tree
--------------------------------

Run m1 built the mission's outline from the same working tree
(``make gds THREADS=8``). Its floorplan, placed and routed DEFs equal those of
release run r5 byte for byte, the routed one with sha256 88cabf66cc43..., so
the sign-off of release 2.0 stands for main.

Floorplan
---------

.. list-table:: Compact floorplan of run k1 against release 2.0 (the macro figures are the placed banks)
   :header-rows: 1

   * - quantity
     - release 2.0
     - compact (k1)
   * - die
     - 2,849.24 x 2,143.36 um, 6,106,947 um2
     - 2,036.42 x 1,936.64 um, 3,943,812 um2
   * - core, aspect
     - 2,829.00 x 2,121.60 um, 1.333
     - 2,016.18 x 1,914.88 um, 1.053
   * - starting utilization
     - 45.1%
     - 70.2%
   * - outer gaps
     - 40 um
     - 25 um
   * - channels, south to north
     - about 70, 105, 105, 105, 70 um
     - 35.51, 52.66, 73.74, 52.66, 34.15 um
   * - central band
     - 1,382 um
     - 599.90 um
   * - ADC pins (west, met3)
     - 99.3 um span
     - 953.02 to 986.34 um, in the mouth of the middle channel (932.13 to 1,005.87 um)
   * - detection pins (east, met3)
     - 46.2 um span
     - 946.22 to 992.46 um, in the mouth of the middle channel
   * - AHB pins and ``irq`` (north, met2)
     - 1,361.6 um span
     - 973.59 to 1,062.83 um, over the band (718.49 to 1,318.39 um)
   * - clock, reset and scan pins (south, met2)
     - 299.0 um span about the centre
     - the same spacing about the new centre (869.17 to 1,168.17 um)
   * - spare clusters
     - 60 at a pitch of 275 um
     - 60 at a pitch of 200 um (3 x 10 over the band, 30 in the channels)

The banks' tops stand 0.8 um above a multiple of 6.9 um, so the channels
differ from their nominal heights by up to 3.7 um. A core of 702 rows had
left the middle channel at 66.5 um after that move; 704 rows keep it above
70 um.

Placement and global route
--------------------------

Global placement put 500,872 um2 of cells into 1,090,184 um2 of free area
(minimum feasible density 0.459) at the target of 0.55. The placed picture
(``doc/pictures/compact_placed.png``) shows the logic filling the band from
the south to the north edge, with no cell in the outer gaps and only pin
buffers, repair buffers and spares in the channels. At detailed placement,
with ideal clocks at ss, every clock met setup:

::

    clock        worst_ns       tns_ns    failing
    clk_adc         2.130        0.000          0
    clk_core        0.747        0.000          0
    clk_fab         2.325        0.000          0

The trial global route of the placed design left 23 gcell edges one track
over capacity, against none on release 2.0's outline. The markers lie in the
middle of the band (x 724 to 1,118 um, y 925 to 1,125 um), on nets of the
butterflies' output buses and the crossbar's bank selects, level with the
middle write channels of both columns. The congestion map
(``doc/pictures/compact_congestion.png``) shows the band orange throughout
and red there, and the channels green to yellow. One track on 23 edges is
within what detailed routing resolves, so the floorplan went on to routing
unchanged.

Routed layout
-------------

.. list-table:: Run k1 on the flow's extraction
   :header-rows: 1

   * - item
     - result
   * - setup, worst at ss, func and shift
     - +0.649 ns, +15.387 ns
   * - hold, worst at ss, tt and ff
     - +0.550, +0.231, +0.143 ns
   * - router and antenna violations
     - 0 and 0 after routing, the ECO stage and the final check
   * - hold buffers
     - 192 cells, 849.6 um2, 0.16% of 542,157 um2 of standard cells
   * - clock insertion at ss, latest
     - ``clk_core`` 2.998 ns, ``clk_fab`` 2.961 ns, ``clk_adc`` 2.192 ns
   * - skew at ss
     - ``clk_core`` 0.418 ns, ``clk_fab`` 0.210 ns, ``clk_adc`` 0.151 ns
   * - ``clk_core`` to ``clk_fab``, mean
     - -0.036 ns at ss, -0.010 ns at tt, -0.006 ns at ff
   * - spare cells
     - 60 clusters, 10,585 um2 (1.95%), farthest register or pin buffer
       135.0 um from a cluster
   * - floorplan and scan check
     - 3 and 68 checks passed, 8 chains of 1,045 and 1,046

The ECO stage's incremental route of 45 repaired nets first left an overflow
of 12 and 101 router violations, which its later passes brought to none.

The release 2.0 layout's flow extraction gave +0.271 ns of setup and
+0.047 ns of hold (run g10b).

Own checks on a wrong outline
-----------------------------

The floorplan check now takes its targets from the outline's settings file.
It was seen to fail on a mismatch both ways. On the compact floorplan with
the mission's settings it failed the starting utilization (0.702 against
0.450) and the aspect (1.0529 against 1.3233 to 1.3433), and on the compact
placed layout the bank gaps (25.27 um against 40), the outer-gap blockages
and 97 cells in the 40 um strips. On the mission's floorplan with the compact
settings it failed all three items, the die (6,106,947 um2 against the limit
of 4,000,000 um2) among them. With an empty settings file it stops with
``FAIL  /dev/null sets no outline``.

The pin-order check (``make check-pin-order OUTLINE=compact``) passed on the
placed layout of k1, and ``tests/pin_order/negative.sh`` saw it fail on two
north pins swapped, two west pins swapped, a pin moved to another edge, a
missing pin, a DEF without pins and an entry that cannot be parsed (7 of 7
cases as required).
