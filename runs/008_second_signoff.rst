Second whole sign-off run
=========================

The second whole run was made on commit b0855f6, with the fixes of the first
run in the flow, and with ``--record``. It took 57 minutes on 8 cores.
Verdict: SIGNOFF FAIL, with 28 checks passed and one failed::

   FAIL  electrical   13 of 19 items passed
     fail slew/func/ss_100C_1v60: 250 pins over; worst rebuffer5/A 4.667 ns (at most 1.5)
     fail slew/func/tt_025C_1v80: 16 pins over; worst rebuffer5/A 2.873 ns (at most 1.5)
     fail slew/func/ff_n40C_1v95: 9 pins over; worst rebuffer5/A 1.985 ns (at most 1.5)

DRC is now clean (the and2_0 fix), the port buffers are in, and mutants pass
with the new tests. Figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func ss)
     - +0.700 ns
   * - hold slack, worst
     - +0.082 ns
   * - clk_core mean insertion at ss
     - 3.654 ns
   * - clk_fab mean insertion at ss
     - 3.512 ns
   * - clock slew at tt
     - 106.8 ps
   * - DRC and router violations
     - 0 and 0
   * - static IR drop
     - 0.036%
   * - power, workload (SRAMs estimated)
     - 87.4 mW
   * - lines, branches covered
     - 99.4%, 98.7%
   * - mutants caught, all and control
     - 93.3%, 85%

Cause and fix. Every failing pin lay on the trees of ``scan_en`` and
``scan_mode``. Both are held by case analysis in the functional constraints
that the flow reads, so design repair took them as constant and left them to
chains of minimum-size inverters, which the first fix (a 20% slew margin)
could not reach. Their case analysis is now lifted around design repair, at
placement and in the ECO (commit 9efdc78).

A partial run on the rebuilt layout (``--only electrical,slack,clocks``, in a
separate build folder from the same scripts) then passed all three checks,
with setup slack +1.002 ns and hold slack +0.091 ns. The rebuilt layout has
not been through a whole run yet at the time of this record.

The mean clk_core insertion rose from 3.443 ns in the first run to 3.654 ns,
over the 3.5 ns target, which sign-off does not bar and the project's clock
check does. It is listed as pending.
