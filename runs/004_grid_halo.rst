Grid shorts over banks 3 and 7
==============================

Runs b2 to b4 stopped at the ECO stage. The router reported 5 violations
left (3 shorts and 2 spacing faults), and extraction refused the layout
because of the 3 shorts and kept no parasitics.

The core grid's met4 stripes stopped 0.6 um above the top edges of banks 3
and 7, over top-edge pins at x 159.0, 240.4, 321.8, 2600.0 and 2681.6 um. The
bank grid now has a halo equal to the placement halo, so the core stripes end
clear of the bank edges. Run b5 (same placement, grid with halo) routed with
no DRC marker and no antenna fault.

.. list-table::
   :header-rows: 1

   * - run
     - router DRC
     - antenna
     - setup WNS ss (ns)
     - hold WNS (ns)
     - hold buffer area
   * - b4
     - 5
     - 1
     - +0.942 (global route)
     - +0.150
     - 0.28%
   * - b5
     - 0
     - 0
     - +0.955
     - +0.110 (ff)
     - 0.31%

Clock insertion on b5 after routing, as sign-off measures it, is 3.472 ns for
clk_core at ss, 28 ps under the 3.5 ns target. That margin is small and is
watched in every run.
