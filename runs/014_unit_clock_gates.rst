A root gate for each unit (run a1)
==================================

The clock insertion target of the specification (section Clocking) was missed
on the release 1.0 layout (run f6): the latest ``clk_core`` sink at ss was
3.788 ns and the latest ``clk_fab`` sink 3.777 ns, against 3.5 ns. The stage
diagnosis (runs/012_clock_insertion.rst) found five tree builder levels, 2.1 ns,
below the CFAR gate, whose 4,917 registers lie in five compact units while
the tree wandered up to 1,088 um below the gate. This run attacks that depth
alone.

Change
------

Commit 89f2e83 changes ``flow/cts.tcl`` only.

* The layout copies the CFAR gate once for each CFAR lane and once for the
  CFAR queue, and the engine gate once for each butterfly. Each copy is a
  ``sdlclkp_4`` on the gate's own clock, enable and test-enable nets, and
  takes over the registers of its unit. The 222 CFAR and 8 engine registers
  outside the units, and the lockup latches, join the nearest unit. Both
  enables reach the copies through one ``buf_8`` at their middle, because the
  repairs leave the nets into the dont_touch gates alone. Each gate stands at
  the median of its registers.
* Every branch gets a planned tree and the builder is no longer run: a root
  buffer (``buf_16``) beside the gate, middle buffers (``buf_16``) of up to 8
  leaves, and leaf buffers (``clkbuf_16``) of up to 32 registers, cut by
  halving the wider side of the registers' box in turn. The ungated roots,
  the cube registers and the ``clk_fab`` tree are planned the same way, and
  ``clk_fab`` gets a trunk buffer beside its mux.

The depth budget came from the ss Liberty tables (input edge 0.1 to 0.2 ns):
``clkbuf_16`` takes 0.33 to 0.38 ns into 100 fF and ``buf_16`` 0.28 to
0.32 ns, and ``sdlclkp_4`` 0.34 ns into 15 fF but 0.63 ns into 100 fF with a
0.47 ns edge. The gate therefore drives one root buffer beside it, and three
buffer levels below a gate reach 1,015 registers with fanouts of about 6, 8
and 32.

Equivalence of the copied gates: ``signoff run --only equiv,structure,rtl``
on this layout passed all three (equiv 6 of 6, structure 7 of 7, rtl 7 of 7),
with the usual note that 919 compare points of the CFAR multipliers rest on
random cycles.

Result
------

``scripts/clock_stages.tcl`` on the routed layout with the flow's ss
extraction, in ns at ss:

.. list-table::
   :header-rows: 1

   * - figure
     - f6 (before)
     - a1
   * - ``clk_core`` mean
     - 3.656
     - 3.120
   * - ``clk_core`` latest sink
     - 3.788 (CFAR)
     - 3.426 (SRAM ``clk0``)
   * - CFAR branch, latest
     - 3.788
     - 3.287
   * - ``clk_core`` skew
     - 0.544
     - 0.695
   * - ``clk_fab`` latest
     - 3.777
     - 3.357
   * - ``clk_adc`` latest
     - 2.812
     - 2.288
   * - ``clk_scan`` in shift, latest
     - 4.070
     - 3.719

The latest CFAR path, before and after:

================ ============ ======= ====== ===== ====== ======= =======
stage            cell         slew in  cell  fanout load   routed arrival
================ ============ ======= ====== ===== ====== ======= =======
f6: mux          mux2_4         0.052  0.324     1   15.9      13   0.351
f6: trunk        buf_16         0.122  0.530     5  395.6   2,157   0.980
f6: gate         sdlclkp_4      0.633  0.597     1   33.1     156   1.578
f6: 5 levels     clkbuf_16          -  2.183     -      -       -   3.788
a1: mux          mux2_4         0.051  0.326     1   16.3      15   0.353
a1: trunk        buf_16         0.123  0.762    10  690.1   3,890   1.300
a1: gate (lane1) sdlclkp_4      1.103  0.651     1   15.7       9   1.952
a1: root         buf_16         0.125  0.380     5  192.1     703   2.338
a1: middle       buf_16         0.307  0.432     7  174.3     684   2.776
a1: leaf         clkbuf_16      0.281  0.487    31  179.7     735   3.287
================ ============ ======= ====== ===== ====== ======= =======

The five builder levels (2.18 ns) became three planned ones (1.30 ns). The
trunk now reaches ten gates spread over the cluster: one ``buf_16`` drives
690 fF over 3.9 mm and leaves a 1.1 ns edge at the gates, which made each gate
0.6 to 0.67 ns. That root cost is the subject of run record 015. The latest
sink became an SRAM clock pin (3.426 ns), whose path was unchanged but for the
slower trunk, and the routed skew rose to 0.695 ns because the tree step's
balance still ran on placement estimates.

Not checked here
----------------

Only the flow's extraction was read; sign-off's reads clock arrivals about
0.05 to 0.1 ns later. Hold and the idle ratio were not looked at for this
run alone.
