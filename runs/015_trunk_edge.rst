Trunk, hub and SRAM roots (runs a2 to a2d)
==========================================

After run a1 (runs/014_unit_clock_gates.rst) the root of the ``clk_core``
tree cost more than before: one ``buf_16`` trunk drove ten gates and roots
over 3.9 mm, 690 fF, with a 1.1 ns edge at the gates, and each gate then took
0.6 to 0.67 ns where a sharp edge gives about 0.37 ns. The SRAM root drove
343 fF over 1.5 mm to four spines and left a 0.53 ns edge. These runs attack
the edge at the root. Each was routed, and measured with
``scripts/clock_stages.tcl`` on the flow's ss extraction.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change against a1
     - ``clk_core`` mean
     - latest
     - skew
   * - a1
     - gate copies at their units, one trunk buffer
     - 3.120
     - 3.426
     - 0.695
   * - a2, first
     - a repeater among each group of up to four gates; long clock nets on
       met4 and met5 at twice the width and spacing; an SRAM root for each
       column; leaves of 24
     - 3.560
     - 3.969
     - 0.934
   * - a2
     - no repeaters; all ``clk_core`` gates at one hub, a root buffer beside
       each gate into its unit; the rest as above
     - 2.659
     - 2.904
     - 0.617
   * - a2b
     - a2 with one repeater at the hub
     - 2.871
     - 3.118
     - 0.914
   * - a2d
     - a2 with the routed balance below
     - 2.766
     - 3.048
     - 0.409

In the first a2 the trunk buffer drove the three repeaters spread over the
cluster, 788 fF over 4.3 mm, in 0.968 ns with a 1.18 ns edge, and the
repeaters added 0.63 to 0.71 ns. The wide rule did not lower the
capacitance per micron (0.183 fF/um against 0.177 fF/um on a1's trunk), since
the wider wire adds area capacitance where the spacing removes coupling, but
it cut the trunk's wire delay from 0.17 to 0.04 ns. It is kept for the
trunks, the branch roots at the hub, the ungated roots and the SRAM roots and
spines. Detailed routing took 168 s in place of 21 s with it.

With the gates together at the hub the long nets into the units are driven in
parallel by ten ``buf_16`` root buffers instead of in series by one trunk. The
CFAR path of a2:

================ ============ ======= ====== ===== ====== ======= =======
stage            cell         slew in  cell  fanout load   routed arrival
================ ============ ======= ====== ===== ====== ======= =======
mux              mux2_4         0.052  0.327     1   16.4      16   0.354
trunk            buf_16         0.125  0.491    10  321.0   1,579   0.889
gate (lane1)     sdlclkp_4      0.502  0.493     1   17.2      13   1.383
root             buf_16         0.123  0.499     6  318.4   1,256   1.903
middle           buf_16         0.493  0.465     7  148.0     538   2.373
leaf             clkbuf_16      0.245  0.459    24  164.0     711   2.847
================ ============ ======= ====== ===== ====== ======= =======

Against a1 the mux-to-gate-output part fell from 1.952 to 1.383 ns. The
gates see a 0.50 ns edge, not the 0.15 ns aimed at: a repeater at the hub
(a2b) sharpened it but cost its own 0.25 ns and more. The SRAM path of a2
(root per column 257 fF, 0.476 ns; spine 0.478 ns; tap 0.385 ns) ends at
2.904 ns, the latest sink.

Mux and scan port buffer
------------------------

At ss the ``mux2_4`` takes 0.33 ns on the rising and 0.50 ns on the falling
edge at this load. Every other two-input mux in the library is slower on the
falling edge (``mux2_8`` 0.60 ns, ``mux2_2`` 0.63 ns, ``mux2_1`` 0.79 ns at
15 fF), and an inverting ``mux2i_4`` with an inverter after it takes about
0.6 ns on the falling edge, so ``mux2_4`` stays. A mux built from NAND gates
would take about 0.25 ns on both edges, but it would change the mux wrapper
of the frozen RTL, and the lockup latches, which take the falling edge, are
not the latest sinks in this tree. The ``clk_scan`` port buffer is replaced
by a ``clkbuf_8`` in the clock step and held there; the later repairs had
taken it back to ``clkbuf_1`` with a 0.2 ns edge. In shift the latest sink
moved from 3.719 ns (a1) to 3.121 ns (a2).

Balance on the routed extraction
--------------------------------

The tree step balances on placement estimates and left the ungated branch
0.23 ns early after routing, so a2 missed the 0.6 ns skew limit (0.617 ns,
the only own check that failed). The ECO step now reads each branch's late
arrival on the routed ss extraction and puts one ``clkbuf_4`` (0.21 ns)
ahead of a branch root for each whole step by which it lies below the latest
branch (a2d). A first version read the mean of early and late arrivals with
all corners loaded; since a pin's early arrival is then that of ff, those
figures were meaningless, and the late arrival alone is now read. The first
a2d also rounded up by 0.04 ns and so raised two branches past the latest:
the latest sink went from 2.904 to 3.048 ns. The step now counts whole steps
only.

Leaf slew
---------

``signoff run --only parasitics,slack,electrical,clocks,corners`` on the
layout of run a3 (record 016) failed its clocks check::

   FAIL  clocks       14 of 16 items passed, 613 s
         fail slew/func/tt_025C_1v80: 224.83 ps (at most 150), u_cfar.gen_lane[3].u_lane.magnitude[11]$_DFF_P_/CLK; 118 of 8382 pins over

Leaves of 24 registers cut by count alone spread over up to 600 um of box
and 1,267 um of wire, up to 270 fF. A leaf now also stays within a box of
150 um half perimeter, and a group over it is halved again; record 016 gives
the three box sizes that were run. On the final layout (run a3e) sign-off's
clocks check passed all 16 items, with setup +1.368 ns and hold +0.071 ns.
