Clock tree structure
====================

The tree builder's default tree on the placed design gave clk_core an
insertion delay of 4.84 ns at ss, at a depth of 14 to 18 levels, against the
3.5 ns target. None of the builder's options brought it under the target.

We build the top of the tree by script instead. One clkbuf_16 trunk at the
clk_core scan mux drives the three root gates and the ungated root, each moved
to the middle of its own loads. The 16 SRAM clock pins get a planned tree of
10 tap buffers at the channel mouths and two spine buffers per column. The
builder then runs only below the branch roots, with clusters of 24. A balance
step measures the mean arrival of each branch at ss, adds delay ahead of the
early ones, and then sets the clk_fab root delay to match clk_core.

Structures that were tried on the same placement and gave longer insertion:
a hub buffer at the gates, a single spine per column, a column buffer ahead of
the spines, gates beside the mux with a trunk per branch (3.483 ns after
balance against 3.270), and clusters of 16 (3.404) or 32 (3.593).

Run b5 after routing, extracted, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core range (mean)
     - clk_core skew
     - clk_fab mean
     - core minus fabric
   * - ss
     - 3.108 to 3.447 (3.356)
     - 0.340
     - 3.255
     - 0.101
   * - tt
     - 1.651 to 1.844 (1.799)
     - 0.193
     - 1.750
     - 0.049
   * - ff
     - 1.070 to 1.210 (1.186)
     - 0.139
     - 1.159
     - 0.027
