Second power round: the changes
================================

Each change of the second round (Darter-RSP specification, section Power
recovery, subsection Second round) was laid out on both outlines from one
synthesis and judged against releases 2.1 and 3.1. Runs h1 and h2 stop after
the sizing recovery (``make stage-power POWER_STAGE=sizing``, the idle
check's windows on placement wires). Runs h3 to h9 are routed to the final
DEF and read with the idle check, ``make check-clocks`` and ``make
power-breakdown``. Every run used 3 to 5 threads, and each outline's figures
below are standard cells at tt on the locked workload, in mW.

At the same stage
-----------------

The sizing database of the releases (runs f12 and f13) and of the new RTL,
with the windows and bench of the idle check:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run, change
     - mission load
     - mission ARMED
     - compact load
     - compact ARMED
   * - f12, f13 (releases 2.1 and 3.1)
     - 42.301
     - 3.062
     - 39.699
     - 3.262
   * - h1, group gates in the RTL (6702a44), release tree scripts
     - 41.136
     - 3.454
     - 39.009
     - 3.333
   * - h2, h1 with the held groups in a placement region (5dbd2cd)
     - 40.636
     - 3.300
     - 38.614
     - 3.334
   * - h3, h2 with the new tree (column copies gone, group gates at the middle level)
     - 40.607
     - 3.282
     - 38.501
     - 3.325

At this stage the group gates saved 1.2 and 0.7 mW and the region 0.5 and
0.4 mW. The tree showed almost nothing, because the placement estimate has
none of the routed delay cells and clock wires, which is where release 2.1
lost the most. ARMED rose by 0.2 to 0.4 mW on the mission outline, from
another ungated tree on another placement.

Routed
------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - run, change
     - mission load, ARMED
     - compact load, ARMED
     - mission clk_core at ss
     - compact clk_core at ss
   * - f12, f13 (releases 2.1 and 3.1)
     - 47.574, 3.570
     - 45.632, 3.861
     - 3.322 ns, 0.591 ns, write pin latest
     - 3.065 ns, 0.474 ns, write pin latest
   * - h3, region and tree, one root for the crossbar and the group gates
     - 44.782, 3.808
     - 43.781, 3.920
     - 2.926, 0.470, pass
     - 3.081, 0.633
   * - h4, a second root for the group gates, SRAM spines delayed at both balance steps
     - 45.249, 3.808
     - 44.652, 3.903
     - 3.007, 0.605, read pin latest
     - 3.073, 0.574
   * - h6, each group gate a balance root, SRAM spines one step below the aim after routing, the squarer held at zero
     - 40.960, 3.480
     - 40.305, 3.861
     - 2.931, 0.494, write pin latest
     - 3.070, 0.505
   * - h5, h6 without the region
     - 41.262, 3.631
     - 39.686, 3.918
     - 3.066, 0.450, pass
     - 3.383, 0.644, write pin over 3.065
   * - h7, h6 with wider leaves on the always-on trees and a root for each port's spines
     - 41.020, 3.311
     - 40.131, 3.668
     - 2.979, 0.551, write pin latest
     - 3.147, 0.586
   * - h8, h6 with the group gates back on the crossbar's root
     - not run
     - not run
     - 2.994, 0.542, write pin latest
     - 3.121, 0.537
   * - h9, the release settings (below)
     - 41.262, 3.631 (the DEF of h5)
     - 40.137, 3.647
     - 3.066, 0.450, pass
     - 3.040, 0.483, pass

The clock columns give the latest ``clk_core`` sink, the skew and whether an
SRAM pin is the latest sink, from ``make check-clocks`` (mean of early and
late arrival at ss). The release bounds are 3.1 ns and 0.50 ns.

Group gates, region and tree (h3)
---------------------------------

Against release 2.1 the routed mission layout lost 2.8 mW at full load. The
breakdown of h3 (``make power-breakdown``, detail groups of run record 028)
shows where::

    group                                       2.1 (d21)   h3
    held registers, clock pins                    1.496    0.837
    held clock tree below the gates               1.582    0.562
    held select and keep logic, wires             1.893    1.269
    clock cube branch                             5.093    3.055
    wires, u_engine to the held registers         0.852    0.922
    wires, held registers to the SRAM write pins  3.868    3.977

The gates and the tree did what the plan said. The region did not shorten
the engine's result wires, and the held words now run further to the banks.
The delay cells fell from 50 to 12, since the balance no longer aims at the
far write pins. Both outlines still missed their targets, by 1.0 and 1.7 mW,
and the compact outline's ARMED figure rose to 3.920 mW, so two further
attempts were taken from this breakdown.

The squarer (h6)
----------------

The engine logic was the largest group (10.0 mW). The cone behind the 208
square registers of the two butterflies drew 3.14 mW of logic and the
registers 1.23 mW at full load, though the squares are used only in stage
11. Stage 11 itself saves nothing, and where the full-load window lies among
the passes was not checked here (review row PR-17). The operands are now ANDed
with ``magnitude`` (commit 2d876ea). Against h4, the layout before it, full
load fell by 4.29 and 4.35 mW. ``make path-classes`` reads the squarer path
at +0.516 ns at ss on the mission layout of h6, the block's worst butterfly
path, and the bench and sign-off's netlist runs are unchanged.

Clock rules (h4 to h8)
----------------------

A second root for the group gates (h4) took the crossbar branch off the top
of the compact outline, but its address groups (nine registers on one leaf)
then came 0.2 ns before the data groups and set the minimum. Each group gate
is now a balance root of its own. Delaying the SRAM spines at the tree step
as well as after routing put a delayed read pin latest on the mission layout,
so the tree step leaves the spines alone and the routed balance brings each
spine to within one to two delay steps below the latest register branch. No ungated root gains delay for a
spine.

The far write pins of the end banks (``u_bank0`` and ``u_bank3`` of the west
column and their east twins) are the structural limit. Their path is the
column copy of the cube gate, its root at the hub, a spine at the column's
middle driving 1.7 mm to the port gate at the outer end of the end channel,
and the port gate: 2.9 to 3.0 ns at ss on the mission outline against 2.84 to
2.93 ns for the latest register. Three ways to make that path faster were
tried at the tree step and all were slower (mean arrival of the far spine at
ss on placement wires, against 2.754 ns)::

    spine at each gate's channel mouth instead of the column's middle   2.900
    a repeater at the channel mouth for gates over 600 um away           2.925
    a root for the write spines and one for the read spines (h7)         +0.05 routed

The gate copy then drove two roots and lost more than the spines gained.
Raising every register branch above the far write pins would be exactly the
delay ahead of ungated roots that the round removes, and it was not done.

Always-on trees (h7)
--------------------

In ARMED only the ungated ``clk_core`` branch and ``clk_fab`` run, and their
leaf buffers' own power is most of the clock figure. ``clk_fab``'s 218
registers took 35 leaves of about six. With leaves of 250 um half perimeter
on these trees alone, the compact outline's ARMED figure fell from 3.861 to
3.668 mW, all of it in those two trees::

    group                          h6 ARMED   h7 ARMED   leaf cells
    clock clk_core ungated, u_seq    0.446      0.337     12 -> 8
    clock clk_fab, u_seq             0.336      0.244     21 -> 14

The wider leaves also widen the ungated branch's spread (0.31 ns), whose
latest sink then set the compact outline's latest arrival.

Region
------

The region paid 0.30 mW at full load on the mission outline (h6 against h5)
and cost 0.62 mW on the compact one. The compact breakdown of h5 and h6 puts
the cost in the held words' wires to the banks (3.138 to 3.531 mW), the held
registers (1.402 to 1.623 mW) and the select wires (1.337 to 1.483 mW); on
that outline the placer already stood the held groups within about 100 um of
the engine's result registers. On the mission outline the placement without
the region was also the one whose routed tree met every clock margin (h5),
while on the compact outline the placement without it gave the worst tree of
the round (3.383 ns, 0.644 ns of skew and a write pin over its bound). The
release settings therefore keep the region off on the mission outline
(``held_region 0``) and on for the compact one, and give the wider always-on
leaves to the compact outline alone, whose ARMED bound needs them (commit
4051055).

Release settings (h9)
---------------------

Run h9 laid out commit 4051055 on both outlines. The mission outline built
the same routed DEF as h5 (sha256 ab4165709446...), since without the region
and with the mission's leaves its scripts run the same commands. Every target
of the round is met on both layouts::

    mission  PASS  standard cells at full load 41.262 mW (limit 43.80 mW)
             PASS  standard cells in ARMED 3.631 mW (limit 4.07 mW)
             pass  ss: clk_core latest sink 3.066 ns (release limit 3.10)
             pass  ss: clk_core skew 0.450 ns (release limit 0.50)
             pass  ss: latest SRAM write pin 3.027 ns against latest register 3.066 ns
    compact  PASS  standard cells at full load 40.137 mW (limit 42.10 mW)
             PASS  standard cells in ARMED 3.647 mW (limit 3.80 mW)
             pass  ss: clk_core latest sink 3.040 ns (release limit 3.10)
             pass  ss: clk_core skew 0.483 ns (release limit 0.50)
             pass  ss: latest SRAM write pin 2.831 ns against latest register 3.040 ns

The flow's timing on extracted wires gives setup +0.543 and +0.616 ns at ss
and hold +0.143 and +0.145 ns at ff. Sign-off's figures are those of the
release runs (run record 030).

Failed or not run
-----------------

* h8's power was not read, since its clocks were worse than h6's on both
  outlines.
* The idle check's netlist simulation of the unplaced synthesized netlist
  (run s22, run record 028) failed the workload. Sign-off's own netlist
  simulation of the same synthesis, ``signoff run --only gatesim`` on h4's
  build, passed every run on the synthesized and the final netlist, and the
  idle check passed on every routed netlist above. The failure comes from the
  kit's cell models with zero delay behind two gate levels, before the tree's
  buffers exist, and was not reproduced on any netlist that sign-off reads.
* The clock results above differ by up to 0.3 ns between placements of the
  same scripts. Each row is one run.
