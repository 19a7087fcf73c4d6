Release 2.0
===========

Release 2.0 is the 100 MHz grade of the block (run record 020 for the first
layouts at 10 ns). This record holds its whole sign-off runs.

Clean-checkout sign-off (run f10)
---------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit
8b25eb9, with ``build/`` empty. The flow took about 7 minutes from synthesis
to GDS and the sign-off run 28 minutes on 8 jobs, DRC most of it. The clone
stood in a folder without the locked files beside it, so the lock check was
not applicable in this run (the release run r5 compares them). The routed DEF
is the one of run g10b (sha256 ``88cabf66cc43...``). Report lines::

   PASS  size         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_processing_cycles=13565 ... synth_cells=44241 die_area_um2=6.1069e+06 core_area_um2=6.002e+06
   cell_area_um2=5.448e+05 wire_length_um=3.3076e+06 power_mw=106.91 period_ns=10 setup_slack_ns=0.29322
   hold_slack_ns=0.046425 timed_endpoints=34513 exceptions=22 excepted_endpoints=4842 max_delays_ns=50
   SIGNOFF PASS darter_rsp_100: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Worst paths, from the run's slack items:

* Setup, func ss: ``u_cube.u_bank6.u_sram/dout1[12]`` to
  ``u_xbar.slot_data[108]``, +0.293 ns. This is the half-cycle SRAM read of
  review row DR-13, and it is the block's worst setup path at 10 ns.
* Hold, func and shift ff: ``u_cfar.gen_lane[1].u_lane.magnitude[6]`` to the
  scan input of ``u_cfar.u_queue.entries[2][72]``, +0.046 ns.
* IR drop: 0.046% (0.831 mV) on VPWR at bank 5, 0.044% on VGND, with 5 mW
  for each SRAM.
* Coverage 98.7% of lines and 97.1% of branches. Mutants 27 of 30 and 16 of
  20 with the locked bench.

Every own check passed in the same run, and make exited 0: the bench (12
passed), the floorplan and scan check, the spare-cell check (farthest register
or pin buffer 188.6 um, none in use), the drop-in check against release 1.2.1,
the clock check (``clk_core`` mean 2.751 ns and latest 2.905 ns at ss, 0.090 ns
from ``clk_fab``), the hold-buffer share (0.69%), the idle ratio (8.35%), the
scan shift (8 passed), the four-state reset check (34 passed), the placed and
routed equivalence proofs (EQUIVALENT) and the hand-off checks. The hand-off
timing check read the functional setup within 0.021 ns and hold within
0.025 ns of sign-off at ss and ff, and shift setup within 0.165 ns, against
2% of each mode's period (0.2 and 0.8 ns). The wrapper passed every port budget at every
corner, the tightest being AHB input hold at ff (0.208 ns at
``ahb_haddr[3]``). The corner check compared 292 output arcs of each view,
with the largest ratios 0.535 from ss to tt and 0.656 from tt to ff
(``scan_out[2]``).

Mutant survivors at 10 ns
-------------------------

The mutants that survived the locked bench were 1, 25 and 30 (all) and 91,
93, 96 and 100 (control). At 12.5 ns only 25, 91 and 93 survived. An extra
bench (``tests/extra/darter_extra_tb.sv``, written from the interface and the
specification by an author other than the RTL's) adds the run
``+test=core_reset_beats``. It writes a marker word into the cells of two
beats through the window, sends the beats with constant data and drops
``rst_core_n`` at 24 steps of 1.3 ns around the second beat's write. Each beat
must then read back either whole or not written at all (Darter-RSP interface,
section Where requests meet), and the sweep must produce both outcomes. It
passes on the RTL (beat written in 9 attempts, dropped in 15) and kills
mutant 1 (``BENCH FAIL beat 5 has one word written and the other not``). The
mutants check with the extra bench then read::

   mutants 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Mutants 30, 96 and 100 change the ingress pipeline only while its spare
request register holds a beat. That register fills only when two FIFO words
are popped in consecutive ``clk_core`` cycles behind a refused request. At
10 ns a pushed word reaches the core side at most one a cycle (pushes come
25 ns apart), a window write refuses ingress for one cycle only, and window
accesses are at least 10 cycles apart, so the refused request is always taken
in the next cycle. A probe in a scratch build, not part of any bench, counted
no cycle with the register full over a 2,048-beat burst with 400 window
writes across it. At 12.5 ns a 100 ppm fast ADC clock does give consecutive
pops, which is how the locked bench killed these mutants at 80 MHz. Sign-off
runs every bench at the signed-off period, so no test at the ports can reach
this logic at 10 ns, and the three stay survivors. The coverage report agrees:
the ingress pipeline never stalls (the branches without ``advance`` at
``rtl/darter_ingress.v`` lines 76, 143, 149, 171 and 177 are not reached), and
the branches of the full spare register (lines 226 to 240) are not reached
either. The register stays in the RTL, since the 80 MHz grade uses it.

Release commit (run r5)
-----------------------

Release 2.0 is commit c658940. It differs from 8b25eb9 in documents, run
records, pictures and the extra bench, which sign-off leaves out at a
release. ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a clean
clone of it with ``build/`` empty, in a folder with the locked files beside
it. It took 46 minutes, built the same DEF as runs f10 and g10b
(``88cabf66cc43...``), and make exited 0::

   PASS  lock         3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   figures: ... synth_cells=44241 ... power_mw=106.91 period_ns=10 setup_slack_ns=0.29322 hold_slack_ns=0.046425 ...
   SIGNOFF PASS darter_rsp_100: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed again with the figures of run f10, and ``make
handoff`` wrote the views and their manifest within the run (GDS sha256
``3b7c95502a5a...``). The mutants check counted the locked bench alone, 27 of
30 and 16 of 20.

A new user's try in another clean clone of c658940, with an empty HOME, ran
the README's commands in order: ``make model``, ``bench``, ``gds``,
``check-dropin``, ``path-classes`` and ``handoff`` passed with the same DEF,
and ``make check-handoff`` stopped for want of sign-off's report, as the
README says. CI (``.ci/run``) passed on c658940 in 608 s with a whole
sign-off run beside it, and its mutants check, with the extra bench, caught
28 of 30 and 16 of 20.
