Third whole sign-off run
========================

The third whole run (f4) was made on commit 13fee79 with ``--record``, on the
layout that ``make gds`` builds from it, in both modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95. It took 49 minutes on 8 cores. The figures it
recorded are in ``runs/signoff.csv``. Report lines::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... synth_cells=41027 cell_area_um2=5.2023e+05 power_mw=87.229 setup_slack_ns=1.0015 hold_slack_ns=0.091102
   SIGNOFF PASS darter_rsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths, from the run's timing reports:

* Setup, func ss: ``u_ingress.operand_weight[3]`` to
  ``u_ingress.partial_middle[16]`` (window multiply), arrival 14.311 ns, slack
  +1.002 ns.
* Hold, func ff: ``u_ingress.u_fifo.u_read_gray_sync1.first_stage`` (clk_adc),
  slack +0.150 ns; the worst func figure over all corners is +0.128 ns.
* Hold, shift ff: ``scan_in[7]`` to ``u_ingress.held_samples[18]`` on
  clk_scan, slack +0.091 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run f2
     - run f4
   * - electrical misses (pins over 1.5 ns at ss)
     - 250
     - 0
   * - setup slack (ns)
     - +0.700
     - +1.001
   * - hold slack (ns)
     - +0.082
     - +0.091
   * - standard-cell area (um2)
     - 523,521
     - 520,233
   * - power, workload (mW, SRAMs estimated)
     - 87.4
     - 87.2

Sign-off passes, but the project's own checks on the same layout still miss
the clock insertion and idle power targets (runs/009_own_checks.rst), so the
design is not signed off.
