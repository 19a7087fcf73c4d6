Clock insertion delay by stage at ss
====================================

This is a diagnosis of the clock trees on the final layout of commit 13fee79,
which is the layout of the third whole sign-off run (row f4 of the run table).
Nothing in the flow was changed for it. The own clock check misses the
insertion target of the specification (section Clocking) on this layout, and
the aim here is to find which stages cost the time, so that the next clock
tree run can fix them together.

``scripts/clock_stages.tcl`` reads the final DEF, the ss_100C_1v60 cell
library, the SRAM view, both modes' constraints and sign-off's own ss
extraction of the same layout. For each tree it finds the latest register or
SRAM clock pin at ss and splits the path from the clock port into stages.
Arrivals are taken midway between early and late, as in the own clock check,
so the stages add up to the figure that the check judges. With the flow's own
SPEF in place of sign-off's, the script gives exactly the own check's figures
(``clk_core`` mean 3.582 ns, latest 3.707 ns), so both use the same sinks and
the same measure. The run::

   CHECK_LEFS="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
       $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
       build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
   CHECK_DEF=build/flow/final/darter_rsp.def \
   CLOCK_SPEF=build/signoff/full3/parasitics/ss_100C_1v60.spef \
   CELL_LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
   SRAM_LIB=build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
   SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc CHECK_THREADS=4 \
   openroad -exit -no_init -no_splash scripts/clock_stages.tcl

It took 90 s on 4 threads. The script stops with FAIL when an input is
missing, when ``CLOCK_SPEF`` is not set, when a clock path has no port or root
mux, and when a net on a reported path has no extracted parasitics. It was
seen to fail on an unset ``CLOCK_SPEF``, on a missing SPEF file and on a copy
of sign-off's SPEF without the ``clk_core`` mux output net.

Insertion at ss
---------------

In ns, over every register and SRAM clock pin. The mean is over registers
only, as the port budgets and the own check take it. Scan lockup latches count
as sinks on their falling edge.

.. list-table::
   :header-rows: 1

   * - mode, tree, branch
     - registers
     - SRAM pins
     - mean
     - latest
     - latest, flow's SPEF
   * - func ``clk_core``, all
     - 7,355
     - 16
     - 3.667
     - 3.751
     - 3.707
   * - func ``clk_core``, engine
     - 1,257
     - 0
     - 3.703
     - 3.751
     - 3.707
   * - func ``clk_core``, CFAR
     - 4,917
     - 0
     - 3.689
     - 3.738
     - 3.648
   * - func ``clk_core``, cube
     - 444
     - 16
     - 3.485
     - 3.617
     - 3.587
   * - func ``clk_core``, ungated
     - 737
     - 0
     - 3.568
     - 3.630
     - 3.579
   * - func ``clk_fab``
     - 215
     - 0
     - 3.482
     - 3.494
     - 3.452
   * - func ``clk_adc``
     - 810
     - 0
     - 2.693
     - 2.858
     - 2.788
   * - shift ``clk_scan``, ``clk_core`` tree
     - 7,355
     - 16
     - 3.967
     - 4.039
     - 3.973

Sign-off's parasitics put the ``clk_core`` mean 0.085 ns and the latest sink
0.044 ns later than the flow's. The trunk net, for example, reads 407 fF
against 383 fF. Every figure below uses sign-off's parasitics.

Stage tables
------------

Each row is one cell of the path to the latest sink. ``slew in`` is the late
transition at the cell's clock input, ``cell`` the delay from that input to
the output, and ``fanout``, ``load`` and ``routed`` describe the whole net that
the cell drives, with its routed length from the DEF. ``wire`` is the delay
from the cell's output to the next pin on the path, and ``arrival`` the time at
that pin. Times are in ns, places are cell origins in um.

The latest sink of ``clk_core`` is the lockup latch ``scan_lockup_5_0`` on the
engine branch, clocked on the falling edge, at 3.751 ns.

=============== ========= ========== ======= ===== ====== ========= =========== ===== =======
stage           cell      at (um)    slew in  cell fanout load (fF) routed (um)  wire arrival
=============== ========= ========== ======= ===== ====== ========= =========== ===== =======
pad wire        port      1277, 0          -     -      1       5.6          23 0.023   0.023
root scan mux   mux2_4    1272, 19     0.046 0.505      1       9.7          11 0.000   0.529
trunk           clkbuf_16 1272, 27     0.097 0.502      4     407.1        1975 0.089   1.119
root clock gate sdlclkp_4 1264, 1191   0.450 0.511      1      16.2          70 0.001   1.631
balance delay   clkbuf_4  1255, 1137   0.078 0.226      1       2.4           1 0.000   1.857
balance delay   clkbuf_4  1258, 1137   0.041 0.231      1       8.0           0 0.000   2.088
tree level 1    clkbuf_16 1260, 1137   0.057 0.254      2      24.6          44 0.001   2.343
tree level 2    clkbuf_16 1254, 1121   0.060 0.264      1      31.1         110 0.001   2.609
tree level 3    clkbuf_16 1280, 1028   0.067 0.390      5     193.5         810 0.013   3.013
tree level 4    clkbuf_16 1217, 778    0.210 0.420      6     134.7         495 0.004   3.437
tree level 5    clkbuf_16 975, 775     0.158 0.312      1      30.5         228 0.002   3.751
=============== ========= ========== ======= ===== ====== ========= =========== ===== =======

The latest flip-flop of ``clk_core`` is
``u_cfar.gen_lane[2].u_lane.upper_cells[31]`` on the CFAR branch, at
3.738 ns.

=============== ========= ========== ======= ===== ====== ========= =========== ===== =======
stage           cell      at (um)    slew in  cell fanout load (fF) routed (um)  wire arrival
=============== ========= ========== ======= ===== ====== ========= =========== ===== =======
pad wire        port      1277, 0          -     -      1       5.6          23 0.027   0.027
root scan mux   mux2_4    1272, 19     0.052 0.296      1       9.7          11 0.000   0.324
trunk           clkbuf_16 1272, 27     0.097 0.587      4     407.1        1975 0.102   1.014
root clock gate sdlclkp_4 1794, 1161   0.648 0.583      1      27.8         112 0.001   1.598
tree level 1    clkbuf_16 1800, 1270   0.165 0.353      2      95.9         466 0.005   1.956
tree level 2    clkbuf_16 1678, 1414   0.170 0.462      4     198.5         995 0.012   2.431
tree level 3    clkbuf_16 1629, 1028   0.315 0.454      4     129.8         516 0.006   2.890
tree level 4    clkbuf_16 1526, 982    0.219 0.451      9     163.8         434 0.005   3.346
tree level 5    clkbuf_16 1578, 1020   0.266 0.388     24      86.8         261 0.004   3.738
=============== ========= ========== ======= ===== ====== ========= =========== ===== =======

The latest SRAM clock pin is ``u_cube.u_bank5.u_sram/clk0``, at 3.617 ns
with 0.355 ns of slew at the pin.

=============== ========= ========== ======= ===== ====== ========= =========== ===== =======
stage           cell      at (um)    slew in  cell fanout load (fF) routed (um)  wire arrival
=============== ========= ========== ======= ===== ====== ========= =========== ===== =======
pad wire        port      1277, 0          -     -      1       5.6          23 0.027   0.027
root scan mux   mux2_4    1272, 19     0.052 0.296      1       9.7          11 0.000   0.324
trunk           clkbuf_16 1272, 27     0.097 0.587      4     407.1        1975 0.096   1.008
root clock gate sdlclkp_4 1417, 1118   0.645 0.499      2       7.4          15 0.000   1.507
balance delay   clkbuf_4  1418, 1110   0.086 0.216      1       2.9           3 0.000   1.723
balance delay   clkbuf_4  1418, 1112   0.050 0.225      1       8.2           2 0.000   1.948
SRAM root       clkbuf_16 1421, 1112   0.072 0.554      4     341.6        1422 0.028   2.530
SRAM spine      clkbuf_16 2099, 1069   0.524 0.592      3     186.2        1026 0.004   3.126
SRAM tap        clkbuf_16 2101, 1072   0.298 0.468      2     158.6         883 0.023   3.617
=============== ========= ========== ======= ===== ====== ========= =========== ===== =======

The latest sink of ``clk_fab`` is
``u_seq.u_window_bridge.request_wdata[24]``, at 3.494 ns.

============= ========= ========== ======= ===== ====== ========= =========== ===== =======
stage         cell      at (um)    slew in  cell fanout load (fF) routed (um)  wire arrival
============= ========= ========== ======= ===== ====== ========= =========== ===== =======
pad wire      port      1278, 0          -     -      1       4.8          18 0.024   0.024
root scan mux mux2_4    1276, 16     0.049 0.255      1       2.6           2 0.000   0.278
balance delay clkbuf_4  1280, 19     0.068 0.213      1       4.2          13 0.000   0.492
balance delay clkbuf_4  1274, 14     0.055 0.207      1       3.9          11 0.000   0.699
balance delay clkbuf_4  1280, 11     0.054 0.199      1       2.4           1 0.000   0.898
balance delay clkbuf_4  1283, 11     0.048 0.201      1       3.3           7 0.000   1.099
balance delay clkbuf_4  1282, 16     0.052 0.197      1       2.3           1 0.000   1.296
balance delay clkbuf_4  1284, 16     0.048 0.206      1       4.4          14 0.000   1.503
balance delay clkbuf_4  1277, 14     0.056 0.200      1       2.4           1 0.000   1.703
balance delay clkbuf_4  1280, 14     0.048 0.225      1       8.3           3 0.000   1.928
tree level 1  clkbuf_16 1283, 14     0.072 0.429      1     227.9        1321 0.047   2.404
tree level 2  clkbuf_16 1299, 1300   0.369 0.422      3      78.5         278 0.002   2.827
tree level 3  clkbuf_16 1300, 1265   0.148 0.333      3      84.4         317 0.004   3.165
tree level 4  clkbuf_16 1199, 1164   0.154 0.325     17      74.1         214 0.004   3.494
============= ========= ========== ======= ===== ====== ========= =========== ===== =======

The latest sink of ``clk_adc`` is the lockup latch ``scan_lockup_6_0``, at
2.858 ns.

============= ========= ========= ======= ===== ====== ========= =========== ===== =======
stage         cell      at (um)   slew in  cell fanout load (fF) routed (um)  wire arrival
============= ========= ========= ======= ===== ====== ========= =========== ===== =======
pad wire      port      1275, 0         -     -      1       5.2          21 0.022   0.022
root scan mux mux2_4    1271, 16    0.045 0.555      1      22.7          78 0.001   0.578
tree level 1  clkbuf_16 1271, 90    0.131 0.340      1      81.2         498 0.007   0.925
tree level 2  clkbuf_16 1215, 525   0.113 0.386      1     162.2         922 0.025   1.336
tree level 3  clkbuf_16 803, 1025   0.198 0.319      2      21.2          35 0.001   1.656
tree level 4  clkbuf_16 831, 1020   0.057 0.274      1      40.6         174 0.002   1.932
tree level 5  clkbuf_16 789, 895    0.077 0.303      3      66.3         244 0.001   2.236
tree level 6  clkbuf_16 843, 895    0.096 0.337      7     100.4         255 0.003   2.576
tree level 7  clkbuf_16 873, 898    0.124 0.282      1      18.4          89 0.001   2.858
============= ========= ========= ======= ===== ====== ========= =========== ===== =======

In shift, the latest sink of ``clk_scan`` is
``u_cfar.gen_lane[2].u_lane.upper_guard[95]`` on the ``clk_core`` tree, at
4.039 ns.

=============== ========= ========== ======= ===== ====== ========= =========== ===== =======
stage           cell      at (um)    slew in  cell fanout load (fF) routed (um)  wire arrival
=============== ========= ========== ======= ===== ====== ========= =========== ===== =======
pad wire        port      1279, 0          -     -      1       4.5          17 0.022   0.022
port buffer     buf_1     1274, 11     0.048 0.241      3      10.5          17 0.000   0.264
root scan mux   mux2_4    1272, 19     0.210 0.361      1       9.7          11 0.000   0.625
trunk           clkbuf_16 1272, 27     0.097 0.587      4     407.1        1975 0.102   1.314
root clock gate sdlclkp_4 1794, 1161   0.648 0.583      1      27.8         112 0.001   1.899
tree level 1    clkbuf_16 1800, 1270   0.165 0.353      2      95.9         466 0.005   2.257
tree level 2    clkbuf_16 1678, 1414   0.170 0.462      4     198.5         995 0.012   2.731
tree level 3    clkbuf_16 1629, 1028   0.315 0.454      4     129.8         516 0.006   3.191
tree level 4    clkbuf_16 1526, 982    0.219 0.451      9     163.8         434 0.005   3.647
tree level 5    clkbuf_16 1578, 1020   0.266 0.388     24      86.8         261 0.004   4.039
=============== ========= ========== ======= ===== ====== ========= =========== ===== =======

The script also prints the latest paths of the ungated branch (3.630 ns, three
balance delays of 0.850 ns in all) and of the cube registers (3.617 ns).

Where the time goes
-------------------

The same paths by kind of stage, in ns (rows are rounded, so a column may miss
its total by 0.002 ns):

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk_core`` latch, engine
     - ``clk_core`` flip-flop, CFAR
     - ``clk_core`` SRAM pin
     - ``clk_scan``, shift
   * - pad wire and port buffer
     - 0.023
     - 0.027
     - 0.027
     - 0.263
   * - root scan mux
     - 0.505
     - 0.296
     - 0.296
     - 0.361
   * - trunk, cell and wire
     - 0.591
     - 0.689
     - 0.683
     - 0.689
   * - root clock gate
     - 0.512
     - 0.584
     - 0.499
     - 0.584
   * - balance delays
     - 0.457
     - 0
     - 0.441
     - 0
   * - tree below the gate, cells
     - 1.640 (5 levels)
     - 2.108 (5 levels)
     - 1.669 (3 planned)
     - 2.108 (5 levels)
   * - tree below the gate, wires
     - 0.021
     - 0.032
     - (in the row above)
     - 0.032
   * - total
     - 3.751
     - 3.738
     - 3.617
     - 4.039

Wire delay is 0.13 to 0.16 ns of each path, pad wire included. The rest is
cell delay, and most of that is set by the load and the input edge of each
cell.

Placement of the tree
---------------------

The clock ports are at x = 1,275 to 1,279 um on the south edge (met2). The
root muxes stand 16 to 19 um from them and the trunk buffer 27 um, so the pad
wire costs 0.022 to 0.027 ns. The gates and the ungated root stand at the
centroids of their own sinks:

.. list-table::
   :header-rows: 1

   * - branch
     - driver at (um)
     - sink centroid (um)
     - driver to centroid (um)
     - from the mux (um)
     - sink spread, x by y (um)
   * - CFAR
     - 1801, 1163
     - 1786, 1189
     - 41
     - 1,673
     - 869 by 1,227
   * - engine
     - 1271, 1193
     - 1277, 1123
     - 75
     - 1,175
     - 817 by 1,137
   * - cube registers
     - 1424, 1119
     - 1433, 1122
     - 12
     - 1,252
     - 633 by 974
   * - ungated
     - 1067, 1144
     - 1126, 1126
     - 77
     - 1,330
     - 711 by 672

The die is 2,849 by 2,143 um with its centre at (1425, 1072). The centroid of
the 8,380 registers is at (1529, 1158), 86 um north of the centre, and 90% of
them lie between y = 676 and 1,720 um, so the trunk crosses about 650 um of
the central band that holds almost no clock sink. A picture of the routed
``clk_core`` nets by branch shows this: one vertical trunk up from the south
pins, the CFAR tree over the east half of the cells, the engine and ungated
trees on the west half, and the SRAM spines along the channel mouths.

The large branches are made of compact units. The four CFAR lanes hold 1,015
registers each, in about 330 by 360 um around (1909, 1442), (1655, 1682),
(1622, 900) and (1896, 761), and the queue 634 around (1911, 1143). The two
butterflies hold 624 each, around (1241, 1446) and (1312, 800).

Of the 118 mm of ``clk_core`` clock wire, the 341 leaf nets are 87% on met1
and met2, and the 96 nets above them 99% on met3 and met4. No clock wire is on
met5.

Diagnosis
---------

* The insertion is cell delay, not wire delay. Each ``clkbuf_16`` costs about
  0.25 ns at ss with 20 to 30 fF of load, and 0.39 to 0.46 ns at 130 to
  200 fF. Leaf wires on met1 and met2 cost at most 0.006 ns each. Wire
  capacitance matters through the load it puts on each driver.
* From the mux input to the gate output the CFAR path takes 1.57 ns (mux
  0.296, trunk 0.689, gate 0.584). One ``clkbuf_16`` drives 407 fF of trunk
  (1,975 um, 742 um of it on met3, the layer with the most capacitance per um
  in the platform's figures) to four roots spread over 735 um in x. It leaves
  a 0.65 ns edge at the gates, and ``sdlclkp_4`` then takes 0.58 ns, where a
  0.1 ns edge would give 0.40 ns (Liberty, 30 fF).
* Below each gate the tree builder adds five levels (CFAR 2.108 ns, engine
  1.640 ns). The CFAR levels drive 96 to 199 fF with fanouts of 2, 4, 4, 9
  and 24. The clock runs 1,088 um from the CFAR gate to a sink about 370 um
  from it, north to (1678, 1414) and back south. The engine path holds two
  levels with a fanout of 1.
* The CFAR branch holds two thirds of the registers and sets the latest
  flip-flop. Every other branch is delayed to meet it: engine 0.457 ns, cube
  0.441 ns (SRAM pins) and 0.240 ns (registers), ungated 0.850 ns. The
  balance step measured on placement estimates, where the flow's own report
  reads ``clk_core`` mean 3.414 ns and latest 3.455 ns, with CFAR and engine
  equal (3.435 and 3.434 ns). Routed and extracted, every branch is 0.23 to
  0.27 ns later and no longer equal, and the engine, with its two delay
  buffers, ends as the latest branch (mean 3.703 ns against 3.689 ns).
* The gate placement is not the cause. Each gate is within 41 to 77 um of its
  sinks' centroid, and the muxes and trunk buffer are at the pins.
* The latest ``clk_core`` sink is a lockup latch, 0.024 ns behind the latest
  engine flip-flop. It stands at (779, 801), west of the engine registers
  (x = 1,080 to 1,562 um), alone on a leaf buffer with 228 um of wire. It is
  clocked on the falling edge, for which the mux takes 0.505 ns against
  0.296 ns.
* In shift, ``clk_scan`` passes a ``buf_1`` port buffer (0.241 ns), whose
  0.210 ns edge also slows the mux by 0.065 ns. The functional clock ports
  have no such buffer. The rest of the path is the CFAR path of ``clk_core``.
* ``clk_fab`` carries eight balance delays (1.648 ns) that match it to
  ``clk_core``. They shrink with ``clk_core``. ``clk_adc`` meets the target
  with 0.64 ns to spare.

What-if on this layout
----------------------

The timer was asked what three cell changes would give, with the same
placement, wires and sign-off parasitics. Cell input capacitance changes are
included, wire changes are not, so these are estimates for a rebuilt tree.

.. list-table::
   :header-rows: 1

   * - change
     - ``clk_core`` mean
     - ``clk_core`` latest
     - ``clk_scan`` latest
   * - none
     - 3.667
     - 3.751
     - 4.039
   * - no port buffer on ``clk_scan``
     - unchanged
     - unchanged
     - 3.747
   * - no balance delays on the engine branch
     - 3.591 (engine 3.258)
     - 3.738 (CFAR)
     - 
   * - ``buf_16`` for the 424 ``clkbuf_16`` of ``clk_core``
     - 3.540
     - 3.633
     - 
   * - all three, ``buf_16`` on every tree
     - 3.458
     - 3.633 (CFAR)
     - 3.641

With all three, ``clk_fab`` reads 3.362 ns mean. The CFAR branch then stays
0.13 ns over the target, so cell changes alone do not close it.

Fixes for the next clock tree run
---------------------------------

Each fix names the figure that it rests on and what it should save on the
latest path at ss.

#. Plan the top of the CFAR and engine branches as the SRAM pins are planned.
   Put one root buffer at the centroid of each CFAR lane and of the queue,
   and one at each butterfly, all driven from a buffer at the gate, and let
   the tree builder work only below them. The builder's five levels under the
   CFAR gate cost 2.108 ns and wander 1,088 um, while each unit is about
   350 um across. One level fewer saves 0.35 to 0.45 ns (one CFAR level costs
   0.353 to 0.462 ns). This is the fix that the target needs.
#. Use ``buf_16`` for the trunk and the tree. At ss it is faster than
   ``clkbuf_16`` at every load here (0.277 against 0.330 ns at 100 fF and a
   0.1 ns edge), at the cost of 13.3 fF input capacitance against 7.5 fF. The
   what-if gives 0.12 ns on the mean and on the latest sink.
#. Balance without delaying the branch that ends latest, and measure after
   routing. The balance step's placement estimates read 0.25 ns (mean) and
   0.30 ns (latest) under sign-off's extraction, and they reordered the
   branches. Leave the branch with the latest mean undelayed, aim the others
   0.1 ns below it, and check the result on extracted parasitics before the
   ECO. The engine's two delay buffers alone cost 0.457 ns on the current
   latest sink.
#. Cut the capacitance of the trunk and of the long planned nets. The trunk
   carries 407 fF over 1,975 um and the SRAM root net 342 fF over 1,422 um,
   1,361 um of it on met3. Route these nets on met4 and met5 (no clock wire
   is on met5 today) with a rule of double spacing. At about 300 fF the trunk
   would sharpen the 0.65 ns edge at the gates and save about 0.1 ns on trunk
   and gate together (estimate from the library tables).
#. Keep ``clk_scan`` out of port buffering, as the functional clock ports are.
   The what-if gives 3.747 ns in shift against 4.039 ns, within 0.01 ns of
   the functional tree.
#. Place each lockup latch beside the flip-flop that its chain enters, so that
   it joins that leaf cluster. The latch at (779, 801) is the latest
   ``clk_core`` sink and sits on a leaf of its own.
#. Keep the register cluster near the south edge where the floorplan allows.
   The cluster's centroid is 86 um north of the die centre and the trunk
   crosses 650 um with almost no sinks. About 300 um closer would take about
   60 fF off the trunk, 0.05 to 0.1 ns (estimate), and would lengthen the taps
   to the north banks, so it comes last.

Fixes 1 to 5 together should bring the latest ``clk_core`` sink near 3.1 to
3.2 ns at ss with sign-off's parasitics, from the what-if's 3.633 ns less
fixes 1 and 4 (estimate). Three structures that the run record Clock tree
structure measured as slower are left out: a hub buffer at the gates, gates
beside the mux with a trunk per branch, and clusters of 16 or 32 sinks.

Not checked
-----------

Only ss was analysed. The own check found every tree within the target at tt
(``clk_core`` 2.047 ns latest) and ff. The what-if figures are the timer's on
the present wires, and the savings of fixes 1, 4 and 7 are estimates from the
stage tables and the cell library, to be confirmed by the next clock tree run.
The SRAM clock pins' loads come from the typical-only SRAM view. Hold was not
looked at. Every change to the tree moves hold at the ports and between
branches and needs the hold repair at all corners again.

Runs that followed
------------------

We ran the fixes on the RTL with the two new clock gates (commit d37c02e and
the flow changes of a4ec4a9), from synthesis to GDS each time, and measured
with the same script on the flow's own ss parasitics. The layouts are not
kept in the repository; the figures below are the script's lines.

.. list-table::
   :header-rows: 1

   * - run
     - clock tree
     - CFAR mean
     - ``clk_core`` mean
     - ``clk_core`` latest
     - shift latest
   * - f4 (before)
     - one trunk, tree builder on each gate
     - 3.589
     - 3.582
     - 3.707
     - 3.973
   * - c1
     - fixes 1, 2, 5, 6: a ``buf_16`` at each CFAR lane, the queue and each
       butterfly, driven straight from the gate, ``buf_16`` in the tree
     - 4.504
     - 4.432
     - 4.703
     - 4.735
   * - c2
     - fixes 3, 5, 6 and a trunk buffer of its own for each gate and for
       the ungated branch
     - 3.904
     - 3.776
     - 3.944
     - 4.006
   * - c3
     - fixes 3, 5, 6 and a ``buf_16`` as the one trunk buffer
     - 3.751
     - 3.647
     - 3.796
     - 3.827
   * - c4
     - c3 with the ``clk_scan`` port buffer kept as a ``clkbuf_8``
     - 3.747
     - 3.656
     - 3.788
     - 4.070

In c1 the weak gate cell drove the five group buffers over 1.3 mm, 389 fF,
and took 1.707 ns with a 1.74 ns edge. The tree builder also added a root
buffer of its own under each group buffer, so the groups saved no level, and
given ``buf_16`` it built one or two levels more on every net (the
``clk_fab`` tree went from depth 4 to 6). In c2 the mux drove five trunk
buffers, 75 fF, and took 0.528 ns in place of 0.324 ns, and the slower edge
made each trunk buffer slower too. c3 keeps the planned structure of f4, with
the lockups, the scan port and the balance fixed.

The whole sign-off run of c3 (f5, runs/013_release.rst) failed its
electrical check, because ``clk_scan`` then met the scan muxes with no port
buffer. The buffer was put back as a ``clkbuf_8`` (c4), which leaves the
functional trees as they were within 0.01 ns and puts the shift tree at
4.070 ns. c4 is the layout taken forward. In it every ``clk_core`` branch other than
CFAR ends between 3.41 and 3.53 ns (mean), and the CFAR branch at 3.75 ns:
its five levels take 2.2 ns below a root of 1.58 ns (pad, mux 0.324, trunk
0.526, gate 0.598). With the scan mux, one trunk and the root gate that the
specification asks for, the root alone costs about 1.6 ns at ss, so a branch
meets 3.5 ns only with four levels or fewer. The insertion target stays open
with this figure in signoff/pending. Fix 4 (routing rules on the trunk) and
fix 7 (moving the cluster south) were not run, and neither was a gate for each
CFAR lane, which would need another change of the RTL and its review; by the
figures above it would bring the CFAR branch near the others, 3.5 ns, and
still leave no margin for sign-off's extraction.
