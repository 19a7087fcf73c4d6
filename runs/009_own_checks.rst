Own checks on the layout of the RTL freeze
==========================================

The project's own checks were run on the final layout of commit 9efdc78
(``make gds``, 8 threads), which is the layout of the third whole sign-off
run (f4). Two targets are missed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (``check_floorplan.tcl``)
     - pass: 2 and 68 checks
   * - hold-buffer share (``check_hold_share.tcl``)
     - pass: 193 cells, 1,367.6 um2, 0.26% of 520,233 um2
   * - clock trees (``check_clocks.tcl``)
     - fail: 3 figures over their limits
   * - idle ratio (``idle_ratio.sh``)
     - fail: 18.48%

Clock trees at ss, in ns, from the flow's own parasitics (these read 0.06 to
0.1 ns lower than sign-off's, which sets via resistances that the flow's
extraction does not)::

   func  ss  clk_core all       7355 regs  16 SRAM pins  3.355  3.582  3.707  0.351  FAIL insertion over 3.5
   func  ss  clk_core branch u_eng_clkgate   1257          3.623  3.643  3.707  0.083
   func  ss  clk_fab  all        215                       3.434  3.444  3.452  0.018  pass
   func  ss  clk_adc  all        810                       2.591  2.614  2.788  0.196  pass
   shift ss  clk_scan tree u_core_clkmux                   3.670  3.896  3.973  0.303  FAIL insertion over 3.5
   pass  ss: clk_core mean 3.582 ns, clk_fab mean 3.444 ns, difference 0.138 ns (limit 0.3)

At tt and ff every tree passes (clk_core 2.047 and 1.344 ns latest). The
engine and CFAR branches are the latest at ss. The trunk from the south pins
to the root gates and the cluster buffers below them take about 3.3 ns before
the last level, so the next attempt moves the engine and CFAR gates closer to
their loads' centre of arrival and gives these two branches a planned spine
as the SRAM pins have.

Idle ratio at tt, standard cells only, activity from the workload simulated on
the final netlist (188,328 pins annotated)::

   idle               7.6810 mW   (SRAMs 0.1418 mW, left out)
   load              41.5608 mW   (SRAMs 35.4901 mW, left out)
   FAIL  idle ratio 18.48% over the limit of 15%

A breakdown on an earlier layout split the idle power into clock buffers,
gates and muxes (3.2 mW), registers of the ungated clk_core branch (2.5 mW),
clk_adc registers (1.3 mW), clk_fab registers (0.35 mW) and logic (0.4 mW).
The root gates alone do not reach the 15% target. Gating the ingress datapath
and the FIFO registers by their enables would stop most of the ungated branch
in ARMED, and needs an RTL change under the freeze rule.
