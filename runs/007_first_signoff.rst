First whole sign-off run
========================

The first whole run of ``signoff run signoff/darter_rsp.toml`` was made on
commit 3836ec8 and its layout (flow run b5 repeated in ``build/flow``), in
both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. It took 58 minutes
with 8 cores, most of it in DRC. Verdict: SIGNOFF FAIL.

Every check that the layout reaches passed its own items: lock, design, size,
bench, coverage, gatesim, equiv, rtl, structure, crossings, placement, macros,
grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks,
sdc, constrained and exceptions. Most of them still failed on the pending
list, whose rows had been written before any layout existed and now covered
nothing. The real misses were these::

   OPEN  electrical   16 of 19 items passed
     fail slew/func/ss_100C_1v60: 32 pins over; worst rebuffer96/A 2.445 ns (at most 1.5)
     fail port_buffers: 41 ports meet logic with no buffer or pad between: adc_data[24], ahb_haddr[0] ...
   OPEN  drc          3 of 4 items passed
     fail rule/npc.2: 3 of 'npc.2 : min. npc spacing ...' at (2036.04, 839.38) ...
   FAIL  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught

Main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func ss
     - +1.235 ns
   * - hold slack, worst (func ff)
     - +0.125 ns
   * - clk_core insertion at ss (mean at registers)
     - 3.443 ns
   * - clk_fab insertion at ss
     - 3.240 ns
   * - power, workload
     - 87.2 mW (58.4 mW of it SRAMs, an estimate)
   * - static IR drop
     - 0.036%
   * - router violations
     - 0
   * - lines and branches covered
     - 98.7% and 93.9%

Causes and fixes:

* The 41 ports met logic directly because the flow buffered no port. The
  repair stage now runs ``buffer_ports`` first.
* The slew misses were on long nets that the placement estimates judged
  short. Design repair now keeps a margin of 20% on slew and capacitance, and
  the ECO stage repairs the design on the extracted wires as well. A trial
  that only added buffers at the root gates' test-enable pins moved the miss
  one cell upstream and was dropped.
* The npc.2 markers were each an and2_0 abutting a small cell. and2_0 is now
  kept out of synthesis and repair.
* The mutant figure came from the bench of commit 3836ec8. The tests of
  commit 6aa4bd3 catch 28 of 30 and 17 of 20.
