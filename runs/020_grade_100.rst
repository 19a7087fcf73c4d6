The 100 MHz grade: first layouts at 10 ns
=========================================

Release 2.0 runs the RTL of release 1.2.1 (the ``CAPPED`` interrupt now in
``rtl/``) at ``clk_core`` 10 ns and ``clk_fab`` 20 ns. The grade's limits
expected two classes of path from the 80 MHz netlist to miss 10 ns by 1 to
1.7 ns: the butterfly's add, rounding and scaling (cycle 4) and the CFAR lane
sums. The constraints moved to the grade's periods and to 10 ns bounds on the
crossings first, and the RTL was run through placement before any RTL change,
with scan flip-flops, clock gates, 5% OCV and 0.4 ns of uncertainty.

Placement at 10 ns (run p10)
----------------------------

``make place THREADS=8`` on the working tree of commit 534e0dc. Synthesis took
the 10 ns clock from the constraints and gave 44,241 standard cells and eight
SRAMs, against 42,071 for the same RTL at 12.5 ns (release 1.2.1) and the
plan's 38,000. The placed timing at ss, with ideal clocks
(``build/flow/reports/timing_summary.txt``)::

   clock        worst_ns       tns_ns    failing
   clk_adc         2.473        0.000          0
   clk_core        0.562        0.000          0
   clk_fab         2.046        0.000          0

No path failed. The worst ``clk_core`` paths were a scan lockup latch into
``u_ingress.beat_data`` (+0.56 ns, a shift-only path), the squarer of cycle 5
(``scaled_q`` to ``q_high_square``, +0.72 ns) and the twiddle products
(``slot_data`` and ``weight`` to ``br_wr_low``, ``br_wr_high``, +0.72 to
+0.79 ns). The butterfly's cycle-4 path and the lane sums were not among the
20 worst. Synthesis builds the carry network of each sum for the time that it
has, so at 10 ns it built wider adders than at 12.5 ns, for 5% more cells. Its
own estimate at 12.5 ns had found about 4 ns that a build for speed would
free, and had traded them for area (Tools, section Notes).
With no failing path there was no report to justify an RTL change, and the
RTL stayed as it was.

First layouts (runs g10a and g10b)
----------------------------------

Run g10a took the same netlist through the clock tree, routing and the ECO
step (``make gds THREADS=8``, about 10 minutes). Its timing on the flow's
extraction was met at every corner in both modes (setup +0.416 ns at ss, hold
+0.074 ns at ff in shift, 354 hold buffers of 0.56%). The new drop-in check
then compared its placed DEF with release 1.2.1's and failed::

   pin    reference   210  layout   210
   only in reference: pin 2 adc_data[0] + NET adc_data[0] ... + PLACED ( 400 1023060 ) N
   only in layout:    pin 2 adc_data[0] + NET adc_data[0] ... + PLACED ( 400 1095140 ) N
   DROPIN FAIL: 314 lines differ from the reference

The pin placer had moved 123 of the 210 pins within their edge ranges,
because it places pins by the netlist's connections. The floorplan now gives
every signal pin the layer and box of release 1.2.1's routed DEF
(``flow/pin_places.tcl``, commit 4dc89f0). Run g10b is the same flow with the
fixed pins. The drop-in check passes on it, and its timing summary
(``build/flow/final/timing_summary.txt``) reads::

   scene      setup_wns  setup_tns   hold_wns   hold_tns
   ss             0.271      0.000      0.327      0.000
   ss_shift      15.108      0.000      0.285      0.000
   tt             1.312      0.000      0.123      0.000
   tt_shift      16.896      0.000      0.111      0.000
   ff             1.595      0.000      0.047      0.000
   ff_shift      17.626      0.000      0.047      0.000
   hold buffers 450, 3746.1 um2, 0.69% of 544804 um2 of standard cells

Worst paths by class
--------------------

``make path-classes`` on run g10b, ss with the flow's extraction, the
functional constraints after the tree::

   class                                     slack_ns  start -> end
   butterfly add, rounding and scaling          0.632  ...gen_bfly[1].u_bfly.t_imag[0] -> ...scaled_p[31]
   butterfly, every stage                       0.369  ...gen_bfly[0].u_bfly.scaled_p[7] -> ...p_cross[13]
   CFAR lane sums from the lane controls        0.628  u_cfar.gen_lane[3].mask_upper -> ...upper_sum[33]
   CFAR lanes, every path in                    0.395  ...gen_lane[2].u_lane.shift_log2[1] -> ...detect
   SRAM read data                               0.457  u_cube.u_bank6.u_sram/dout1[12] -> u_xbar.slot_data[108]
   SRAM read into slot 0, the window's          0.728  u_cube.u_bank6.u_sram/dout1[13] -> u_xbar.slot_data[13]
   window read data into the bridge             5.705  u_xbar.slot_data[26] -> ...u_window_bridge.reply_data[26]
   SRAM address, data and controls              0.272  u_ingress.request_beat[3] -> u_cube.u_bank0.u_sram/addr1[1]
   detection outputs                            1.869  u_cfar.det_data[7] -> det_data[7]
   det_ready                                    0.660  det_ready -> u_cfar.head_sent[0]
   AHB inputs                                   1.998  ahb_haddr[8] -> u_seq.u_ahb_slave.reg_index[2]
   AHB outputs and irq                          3.140  u_seq.u_ahb_slave.reg_index[0] -> ahb_hrdata[9]
   clk_core to clk_fab                          2.490  scan_lockup_7_1 -> u_clkrst.u_core_rst_notice.second_stage/SCD
   clk_fab to clk_core                          2.768  u_seq.u_window_bridge.request_wdata[19] -> u_xbar.over_first

The SRAM read register keeps 0.457 ns of its half cycle on the flow's
extraction, so the pin buffer, wire, read mux and setup use about 3 ns of the
3.5 ns that review row DR-13 estimates. Sign-off reads the same path at
+0.293 ns, and it is the block's worst setup path there (run record 021). On
the flow's extraction the tightest class is the ingress write address into
the SRAM pins at the end of a full cycle.

Sign-off's timing on g10b
-------------------------

``signoff run signoff/darter_rsp_100.toml --only
slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics`` (run
q10, 8 jobs, about 4 minutes)::

   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  exceptions   3 of 3 items passed
   figures: period_ns=10 setup_slack_ns=0.29322 hold_slack_ns=0.046425 ... max_delays_ns=50

The own clock check passed at every corner (``clk_core`` mean 2.751 ns and
``clk_fab`` 2.661 ns at ss, 0.090 ns apart), and the hold-buffer share was
0.69%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1, 12.5 ns (run f9)
     - run g10b, 10 ns
   * - synthesized standard cells
     - 42,071
     - 44,241
   * - setup slack at ss, sign-off (ns)
     - +1.062
     - +0.293
   * - hold slack, sign-off (ns)
     - +0.068
     - +0.046
   * - hold buffers, share of standard-cell area
     - 0.09%
     - 0.69%

Not checked in these runs: DRC, LVS, antennas, power and IR drop, gate-level
simulation, equivalence and the other own checks. The whole sign-off of the
grade is run record 021.
