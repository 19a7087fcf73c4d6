Release 3.0, the compact outline
================================

Run f11 is ``make signoff OUTLINE=compact SIGNOFF_ARGS=--record`` from a clean
clone of commit b1ce989, beside the locked files, with ``build/`` a link to an
empty cache folder and the default 8 threads. It took 32 minutes and exited 0.
The routed DEF (sha256 88148406295a...) is the same as that of run k1
(run record 023), which was built on 4 threads.

::

    SIGNOFF PASS darter_rsp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed in the same run: the bench (12 passed, 0 failed), the
floorplan check (3 and 68 checks), the spare cells, the pin order (10
checks), the clock trees, the hold-buffer share, the idle ratio, the scan
shift through all 8 chains, the four-state reset check (34 checks), the
equivalence proofs of the placed and the routed netlist (EQUIVALENT, exit 0)
and the integrator's checks of the hand-off views. ``make handoff`` wrote the
views of the compact layout and their manifest into ``build/compact/handoff/``
within the run. The lock check compared the project with the locked files
(3 of 3 items), and ``--record`` wrote the figures of
``darter_rsp_compact`` into ``runs/signoff.csv``.

Comparison with release 2.0
---------------------------

Release 2.0's figures are from run f10 (run record 021), the compact ones
from run f11. Both are the same netlist (44,241 synthesized cells, sha256
e506dc1edb80...). Power, IR drop and the SRAM timing rest on the SRAM's
typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 2.0 (f10)
     - release 3.0 (f11)
     - source
   * - die
     - 2,849.24 x 2,143.36 um, 6,106,947 um2
     - 2,036.42 x 1,936.64 um, 3,943,812 um2 (-35.4%)
     - sign-off goals
   * - core
     - 2,829.00 x 2,121.60 um, 6,002,006 um2
     - 2,016.18 x 1,914.88 um, 3,860,743 um2
     - sign-off
   * - starting utilization
     - 45.1%
     - 70.2%
     - floorplan check
   * - standard cells after routing
     - 544,804 um2
     - 542,157 um2 (50,668 cells)
     - sign-off
   * - signal wire length
     - 3,307,610 um
     - 2,933,194 um (-11.3%)
     - sign-off
   * - power at the workload, all of the block
     - 106.9 mW
     - 105.0 mW
     - sign-off power
   * - standard cells at tt, full load and ARMED
     - 48.76 and 4.07 mW
     - 46.85 and 3.80 mW
     - ``scripts/idle_ratio.sh``
   * - idle ratio
     - 8.35%
     - 8.10%
     - ``scripts/idle_ratio.sh``
   * - worst setup, ss
     - +0.293 ns
     - +0.725 ns
     - sign-off slack
   * - worst hold, ss / tt / ff
     - worst +0.046 ns at ff
     - +0.559 / +0.242 / +0.132 ns
     - sign-off slack
   * - hold buffers
     - 450 cells, 3,746 um2, 0.69%
     - 192 cells, 850 um2, 0.16%
     - ``scripts/check_hold_share.tcl``
   * - ``clk_core`` at ss, mean and latest
     - 2.751 and 2.905 ns
     - 2.857 and 2.998 ns
     - ``scripts/check_clocks.tcl``
   * - skew at ss, ``clk_core`` / ``clk_fab`` / ``clk_adc``
     - 0.384 / 0.235 / 0.165 ns
     - 0.418 / 0.210 / 0.151 ns
     - ``scripts/check_clocks.tcl``
   * - ``clk_core`` to ``clk_fab``, ss
     - 0.090 ns
     - -0.036 ns
     - ``scripts/check_clocks.tcl``
   * - ``clk_scan`` in shift at ss, latest, and worst skew of one tree
     - 3.119 and 0.418 ns
     - 3.225 and 0.419 ns
     - ``scripts/check_clocks.tcl``
   * - static IR drop, worst rail
     - 0.831 mV (0.046%)
     - 0.831 mV (0.046%)
     - sign-off ir
   * - DRC, LVS, antenna, router
     - clean
     - 0 DRC markers, LVS clean (199,918 instances, 54,078 nets, 210 ports),
       0 antenna and 0 router violations
     - sign-off decks and layout
   * - spare cells
     - 60 clusters, 1.94%, farthest 188.6 um
     - 60 clusters, 10,585 um2 (1.95%), farthest 135.0 um
     - ``scripts/check_spares.tcl``
   * - processing after the last sample
     - 13,565 cycles
     - 13,565 cycles
     - bench workload

The wires are shorter with the banks pressed against the band, and setup
gains 0.43 ns. The worst path of release 2.0, the half-cycle SRAM read of
bank 6 into the read register, now has +0.734 ns on the flow's extraction
(path classes below). The clock trees are about 0.1 ns later at ss and still
0.5 ns inside the 3.5 ns limit. The IR drop reads the same 0.831 mV on both
outlines. Sign-off feeds the grid at every met5 strap end on the west and
east edges of either outline; we did not look further into why the figure
does not move with the outline. Of the clock figures the one that moved most
is the spread of ``clk_scan`` over all three trees in shift (0.962 ns,
against 0.418 ns), because the ADC tree is now 0.8 ns shorter than the core
tree. The own check judges each tree alone in shift, as before (worst tree
0.419 ns), and sign-off's hold check covers the scan paths between the trees,
which have lockup latches.

Path classes
------------

``make path-classes OUTLINE=compact`` on the same layout (flow extraction at
ss):

::

    class                                     slack_ns
    butterfly add, rounding and scaling          0.747
    butterfly, every stage                       0.664
    CFAR lane sums from the lane controls        0.824
    CFAR lanes, every path in                    0.694
    SRAM read data                               0.734
    SRAM read into slot 0, the window's          0.985
    window read data into the bridge             7.210
    SRAM address, data and controls              0.829
    detection outputs                            1.567
    det_ready                                    0.860
    AHB inputs                                   1.977
    AHB outputs and irq                          2.752
    clk_core to clk_fab                          2.359
    clk_fab to clk_core                          2.319
    clk_core, every path                         0.664
    clk_fab, every path                          1.977
    clk_adc, every path                          1.146

Against release 2.0 (run record 020), the SRAM read data gains 0.28 ns
(+0.457 ns there), the window's slot 0.26 ns, the lane sums 0.20 ns and the
butterfly stages 0.30 ns. The AHB inputs are unchanged (+1.998 ns there),
and the detection outputs lose 0.30 ns (+1.869 ns there).

Release run
-----------

Run r6 is ``make signoff OUTLINE=compact SIGNOFF_ARGS=--release`` from a clean
clone of the release commit 264cfdf beside the locked files, on 8 threads, in
32 minutes with exit 0. It
built the same routed DEF as f11 and k1 (sha256 88148406295a...).

::

    SIGNOFF PASS darter_rsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every figure equal to the one that f11 recorded. At a
release sign-off counts the locked bench alone for mutants: 27 of 30 (bar 26)
and 16 of 20 (bar 14). Every own check passed in the same run, and
``make handoff`` wrote the views and their manifest within it.

A new user's try on a clean clone of 264cfdf ran the README's commands in
order, first for the mission's outline and then with ``OUTLINE=compact``:
``make bench`` (50 s), ``make model``, ``make place``, ``make gds`` (309 s and
266 s on 4 threads), ``make check-dropin`` and ``make check-pin-order``,
``make path-classes`` and ``make handoff`` passed, the model left the
committed vectors unchanged, and both routed DEFs came out byte for byte as
in runs r5 and r6. ``make check-handoff`` stopped on both outlines for want of
sign-off's ``report.json``, as the README says it does outside
``make signoff``.

What was not run
----------------

The mutants that survive are those of release 2.0 (25, 30, 91, 93, 96, 100) and
are listed in the README; mutant 1 is caught by the extra bench here, which
sign-off leaves out at a release. Sign-off does not check DRC density and
takes the SRAMs as black boxes in DRC and LVS.
