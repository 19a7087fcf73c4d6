Routed netlist one cycle early: a shoot-through in the synchronizers' simulation
================================================================================

The idle check's netlist bench runs release 2.2's routed netlist (run f14)
one ``clk_core`` cycle ahead of the RTL. The README's weaknesses put this
down, without a trace, to the plain flip-flops of the ingress FIFO's Gray
pointer synchronizers. We traced it to its first differing register. That
register is ``u_ingress.u_fifo.u_write_gray_sync0.second_stage``, which takes
the first stage's new value on the same edge. The cause is the way the
simulator models the kit's flip-flops. The design and the flow are not at
fault. Nothing in the design, the flow or the checks was changed for these
runs.

Where the cycle is seen
-----------------------

Only the idle check's Verilator bench on the netlist (``scripts/idle_ratio.sh``:
the kit's cell models with ``-DFUNCTIONAL -DUNIT_DELAY=``) shows it. Run
f14's ``power/workload.log`` against its RTL bench log
(``signoff/darter_rsp_100/bench/run.test=workload.log``)::

    netlist  NOTE 190905.0 ns processing took 13562 clk_core cycles
    RTL      NOTE 190915.0 ns processing took 13563 clk_core cycles
    netlist  NOTE 430925.0 ns processing took 13564 clk_core cycles
    RTL      NOTE 430935.0 ns processing took 13565 clk_core cycles
    netlist  FIGURE idle_start_ns 191905    RTL  FIGURE idle_start_ns 191915
    netlist  FIGURE load_end_ns 344481      RTL  FIGURE load_end_ns 344471

Both snapshots' trailers (DONE) come 10 ns earlier. ``idle_end_ns`` and
``load_start_ns`` are equal in both logs. ``idle_start_ns`` is DONE plus
1 us, and ``load_end_ns`` keeps the window's length, so those two move by
10 ns in opposite directions. Run record 031 saw the same lead in the
ingress SRAM writes of a synthesized netlist ("about one cycle earlier, from
the first beat on"). Sign-off's gate simulation of the same routed netlist
gives the RTL's figures. It runs Verilator with cells from Liberty and no delay
(``gatesim/final/run.test=workload.seed1.log``:
``NOTE 190915.0 ns processing took 13563 clk_core cycles``).
``tools/sim_bench.sh`` runs only the RTL, and ``scripts/scan_shift.sh`` has
no schedule to compare.

Runs
----

Each run is the idle check's bench (``darter_power_top`` around the bench,
``+verilator+seed+1 +test=workload +seed=1 +period_ns=10``). The sources are
those of c7ee3f1, and its ``rtl/`` and ``tb/`` equal 4051055's, which run f14
built. t1 to t4 use the idle check's Verilator options with
``--trace-fst --trace-underscore`` in place of ``--trace-saif`` (``-j 4``,
about 220 s a netlist build, 11.5 s a run). Traces were dumped with the
wrapper's ``+dump_file``, and the netlist was run as a copy of run f14's
``build/flow/final/darter_rsp.v`` (sha256 213b51f1…, the same bytes).

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - run
     - simulation
     - result
   * - t1
     - RTL, Verilator
     - 190915.0 ns / 13563 and 430935.0 ns / 13565 cycles, ``BENCH PASS``,
       as sign-off's bench
   * - t2
     - routed netlist, Verilator, kit models as the idle check has them
     - 190905.0 ns / 13562 and 430925.0 ns / 13564, ``BENCH PASS``, as f14's
       idle check. First flop to depart from t1: ``write_gray_sync0.second_stage``
       at 1105.000 ns
   * - t3
     - t2 with ``-DUNIT_DELAY=#1``
     - the same as t2. The generated C++ is byte for byte t2's: Verilator
       drops the delay on the primitive instances, and Q still moves on the
       edge. Not a test of a clock-to-q
   * - t4
     - t2 with a copy of ``primitives.v`` in which ``udp_dff$P`` and
       ``udp_dff$PR`` are modules with ``always @(posedge CLK) Q <= D``
     - the RTL's figures (190915.0 / 13563, 430935.0 / 13565, idle start
       191915). No flip-flop departs from t1 in 0 to 60 us (8,611 compared)
   * - t5
     - routed netlist in ``poppy sim`` (event-driven, four states), kit
       models, ``-nospecify``, zero delay
     - the RTL's figures. No flop with a known value departs from t1 in 0 to
       60 us (4,652 of the 8,611 stay unknown there)
   * - t6
     - t5 with ``-DUNIT_DELAY=#1``
     - first snapshot one cycle *later* (190925.0 / 13564), the second at
       the RTL's 430935.0 / 13565. See below
   * - t7
     - ``+test=framing`` and ``+test=burst`` (``+verilator+seed+2``) on the
       builds of t1, t2 and t4
     - framing: 274705.0 / 13563 (t1, t4), 274695.0 / 13562 (t2). burst:
       187935.0 / 13566 in all three

First differing register
------------------------

``tests/probes/netlist_sync_trace.py first`` compares every flip-flop of the
netlist trace with the RTL register of the same name and bit. It reports the
first flop whose value departs after the two had agreed. On t2 against t1,
from 0 to 2 us::

    8611 flip-flops compared, 120 without an RTL register (spares), 0 unknown throughout ...
      1105.000 ns  u_ingress.u_fifo.u_write_gray_sync0.second_stage$_DFF_P_  (dfxtp_1)  netlist 1  RTL 0
      1115.000 ns  u_ingress.beat_data[12]$_DFFE_PP_  (sdfxtp_1)  netlist 1  RTL 0
      1115.000 ns  u_ingress.beat_data[15]$_DFFE_PP_  (sdfxtp_1)  netlist 1  RTL 0

The first ADC beat's write pointer bit reaches the core side at 1105 ns. The
traces show both stages of the synchronizer changing on that one edge in the
netlist::

    RTL      write_gray_sync0.first_stage  1105.0 -> 1   second_stage  1115.0 -> 1
    netlist  write_gray_sync0.first_stage  1105.0 -> 1   second_stage  1105.0 -> 1

From there the read side sees every beat one cycle early. Between 1.1 and
59 us, 1,562 flops change exactly 10 ns before the RTL's, and 6,782 are the
same, among them the write side on ``clk_adc``. The other 267 are the read
pointer's synchronizers on ``clk_adc``, whose lead counts in that clock's
cycles, and the ingress registers around the coincident edge described
below.

``syncs`` counts, over 0 to 60 us of t2, the second-stage changes that fall
on a first-stage change: 1024 of 1024 on ``write_gray_sync0``, and all of
them on each of the ten Gray pointer bits (five on ``clk_core``, five on
``clk_adc``). None falls there on the six reset synchronizers, whose second
stages are scan flops (the overflow flag's never changes). In t1, t4 and t5
none falls there at all.

One more lead comes from the same ordering. At 13005.000 ns a ``clk_adc``
edge and a ``clk_core`` edge coincide, and t2's first stage takes the write
pointer that is written at that instant (the RTL and t5 take the old one).
That one beat gains a second cycle, which the next beat gives back.

Cause
-----

Verilator turns the kit's ``udp_dff$P`` table into a blocking update guarded
by the level of the clock, and for these flops it does so where it computes
its clock triggers, as run record 031 found for the crossbar's delay line. In
t2's model both stages are updated in one function, the first stage first
(``Vdarter_power_top___024root__16.cpp``, ``act_sequent__TOP__53``,
shortened)::

    if (write_gray[0].buf_Q & u_core_clkmux.mux_2to10_out_X) write_gray_sync0.first_stage.buf_Q = 1U;   // line 5085
    ...
    if (write_gray_sync0.first_stage.buf_Q & u_core_clkmux.mux_2to10_out_X) write_gray_sync0.second_stage.buf_Q = 1U;   // line 6565

The guard is the clock mux's output. The seven buffers of the clock tree
between that mux and the two flops are gone in the model, so no clock-tree
delta is involved. Both stages sit on one evaluated clock, and the second
reads the value that the first has just taken. The six reset synchronizers
do not shoot through. Their second stages are scan flops, whose D passes a
mux variable that is computed before the update (run record 031). The Gray
pointer stages are plain (``dfxtp_1``). Release 2.2's 147 plain flops are
these 20, the 7 other first stages and 120 spare flops.
With nonblocking flops (t4) the same netlist gives every RTL value. An
event-driven simulator with the kit's unchanged models (t5) does the same.

The netlist and the flow were checked against the other candidates:

* Stages: the RTL has 17 ``darter_sync2`` instances, and the routed netlist
  has all 34 of their flops, named ``first_stage`` and ``second_stage``. Each
  second stage's D is its first stage's Q, through a wire or, in
  ``write_gray_sync2`` to ``4`` and ``fifo_core_rst_sync``, one hold buffer
  (``clkbuf_1``). Nothing is merged or removed. Sign-off's equivalence check
  of run f14: ``8648 of 8648 registers' next states proved equal to the
  synthesised netlist`` and ``8613 of 8613 registers' clocks and edges
  proved equal``.
* Scan and lockup: the 20 Gray pointer flops are not on a scan chain, and no
  lockup latch is near them (the 23 ``dlxtn`` are all ``scan_lockup_*``).
* Clock tree: both stages of each pair reach the same clock mux through the
  same number of buffers (seven, or nine on ``clk_fab``). In 12 of the 17
  pairs both stages sit on one leaf net (``clk_core_ungated6174_leaf6786``
  for ``write_gray_sync0``), and in the others on leaves of equal depth. At
  ff the path meets hold (``final/hold_ff.txt``)::

      1.01 ^ u_ingress.u_fifo.u_write_gray_sync0.first_stage$_DFF_P_/CLK
      1.19 ^ u_ingress.u_fifo.u_write_gray_sync0.second_stage$_DFF_P_/D
      1.06 ^ u_ingress.u_fifo.u_write_gray_sync0.second_stage$_DFF_P_/CLK
      0.15   slack (MET)

  The seven Gray pointer paths among each report's 30 worst have +0.15 to
  +0.16 ns at ff, +0.28 to +0.29 ns at tt and +0.61 to +0.63 ns at ss.

Verdict: the simulation is at fault, not the netlist. The design and the flow
keep both stages of every synchronizer, one clock edge apart, and the
routed layout meets hold on them at every corner. Two simulations that
respect the edge (t4, t5), and sign-off's gate simulation, run the routed
netlist on the RTL's schedule. The one-cycle lead is an artefact of the idle
check's model of the plain flops. It touches only the times of that check's
windows, and the check still passes.

The unit delay
--------------

A ``#1`` clock-to-q in the flop models is no test in Verilator (t3). In
poppy (t6) it does stop the shoot-through (no synchronizer's two stages
change together), but it adds a coincidence of its own. The bench's
``clk_adc`` edges fall at whole nanoseconds such as 3004.000 ns, so the write
pointer, now 1 ns late, changes at 3005.000 ns, on a ``clk_core`` edge, and
the first stage keeps the old value::

    3005.000 ns  u_ingress.u_fifo.u_write_gray_sync0.first_stage$_DFF_P_  (dfxtp_1)  netlist 0  RTL 1

That is a late arrival made by the unit delay, and a synchronizer may resolve
it either way by one cycle. Here it makes t6's first snapshot one cycle
later, not earlier. It says nothing about the netlist.

What should change
------------------

* The idle check's netlist bench should simulate the kit's flip-flops with
  nonblocking updates: a run-time copy of ``primitives.v``, written beside
  the SRAM model copy, as ``netlist_sync_trace.py nba-primitives`` writes it
  (t4). Its build took 248 s against 218 s, and its run the same 11.4 s.
  The check's windows then fall where the RTL's do (ARMED from 191915 ns).
  Its power figures were not recomputed.
* With that copy the check need not stop on a netlist without scan flops.
  Run record 031's synthesized-netlist failure was not rerun with it.
* The comment in ``scripts/scan_shift.sh`` that ``-DUNIT_DELAY=#1`` moves
  every Q one time unit after its edge does not hold for the idle check's
  build in this Verilator (t3). The generated code of run f14's scan shift
  build has 16 delays of 1 ns, not one for each flip-flop, so the delay
  seems to be dropped there too.

Commands
--------

::

    git archive c7ee3f1 | tar -x -C SRC      # sources; the netlist copied from f14-build/flow/final
    # t1, t2, t3, t4 (t1: the design.json files in place of the netlist; t3: -DUNIT_DELAY=#1;
    # t4: OUT.v from tests/probes/netlist_sync_trace.py nba-primitives OUT.v in place of primitives.v)
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
        --x-assign unique --trace-fst --trace-underscore --trace-depth 4 --top-module darter_power_top \
        -Itb --Mdir OBJ -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v SRAM_COPY.v darter_rsp.v tb/*.sv tests/power/darter_power_top.sv
    OBJ/bench +verilator+seed+1 +test=workload +seed=1 +period_ns=10 \
        [+dump_file=w.fst +dump_from_ns=0 +dump_to_ns=60000]
    # t5, t6: the same files and defines in a file list, no trace options
    poppy sim -f net.f -nospecify [-DUNIT_DELAY=#1] --top darter_power_top --seed 1 --threads 4 \
        +test=workload +seed=1 +period_ns=10 [+dump_file=w.vcd +dump_from_ns=0 +dump_to_ns=60000]
    python3 -m pip install pywellen
    python3 tests/probes/netlist_sync_trace.py first RTL.fst NET.fst darter_rsp.v --to 1999
    python3 tests/probes/netlist_sync_trace.py syncs NET.fst darter_rsp.v

t1 was built with ``--trace-depth 9`` so that the RTL registers are traced.
The trace-depth-4 builds gave the same workload figures as f14's SAIF build.

Not checked
-----------

* The idle check's power figures with the nonblocking copy, and the
  synthesized netlist of run record 031 with it.
* Why ``+test=burst`` shows no lead in t2. Its trailer comes at the same
  time in all three builds, though the synchronizers shoot through there as
  well (the same generated code).
* The routed netlists of releases 3.2 and 4.0 were not simulated. Their
  Gray pointer stages come from the same RTL.
* The gate simulation of sign-off was not rerun. Its figures are those of run
  f14's logs.
* Whether ``scripts/scan_shift.sh``'s pass depends on the order in which
  Verilator lowers the scan mux, now that its unit delay seems to be
  dropped.
