Run s22 traced: a shoot-through in the netlist simulation
==========================================================

Run s22 (run record 028) simulated the unplaced synthesized netlist of commit
6702a44 in the idle check's netlist bench and failed the locked workload
(``BENCH FAIL workload: 146 errors``), while the RTL bench passed on the same
commit. We traced it to its first wrong value. The cause is the simulator's
model of the kit's flip-flops on this netlist, not the design. Nothing in the
design, the flow or the checks was changed for these runs.

Runs
----

Each netlist is ``make synth THREADS=4`` in a clean clone, written to DEF by
the router without placement, with a SPEF of one net, as in run s22. The idle
check (``scripts/idle_ratio.sh``, 4 threads) then ran on that folder.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - netlist
     - workload in the idle check's netlist bench
   * - s23
     - 6702a44, synthesized
     - ``BENCH FAIL workload: 146 errors``, as in s22
   * - s24
     - c7ee3f1 (release 2.2), synthesized
     - ``BENCH FAIL workload: 146 errors``, every ERROR line equal to s23's
   * - s25
     - a4c028a (release 2.1, no group gates), synthesized
     - ``BENCH FAIL workload: 146 errors``, every ERROR line equal to s23's

The RTL of 6702a44 passes the same workload in the same simulator with the
same cell and SRAM models (``BENCH PASS``). Two further netlist builds of
6702a44, one with a copy of the SRAM model that prints every captured write
and one with a waveform trace in place of the activity trace, gave the same
146 ERROR lines, so what follows was read on the failing model itself.

First wrong value
-----------------

We compared every SRAM write (bank, address, data, at each ``clk0`` edge) of
the RTL and netlist runs. All 4,096 ingress writes of the first snapshot agree
in address and data (the netlist runs them about one cycle earlier, from the
first beat on). The first difference is the engine's first write to each bank
in range stage 0, at write 512 of every bank::

    bank 4 write 512: RTL 55485 ns a=000 d=f19104b0 | netlist 55465 ns a=002 d=fa2efe3f
    bank 4 write 513: RTL 55505 ns a=002 d=0340f88c | netlist 55485 ns a=004 d=f568085d

From there the cube is wrong in every stage, and the detections and the window
readback after the snapshot fail.

The SRAM pins and the held groups were the first suspects, and on bank 4,
which we followed, they behave as in the RTL: the port captures the held
address and data that stood before its edge, and the held address register
takes the value on its D pin before the edge of its group gate. The wrong
value is already on that D pin. The crossbar's bank choice (``engine_choice``)
selects the second dispatch group of the stage in the cycle where the RTL
selects the first. Going back along the delay line, at the edge of 55,435 ns
in the netlist::

    55435 u_xbar.delay_bank[3][2] 0
    55435 u_xbar.delay_bank[4][2] 1
    55435 u_xbar.delay_bank[5][2] 1

``delay_bank[4][2]`` takes the value that ``delay_bank[3][2]`` held, as it
must, and ``delay_bank[5][2]`` takes the value that ``delay_bank[4][2]`` took
at that same edge. In the RTL these three rise a cycle apart (55,435, 55,445
and 55,455 ns), and in the netlist the stages before stage 5 keep that
spacing. The two cells are plain ``sky130_fd_sc_hd__dfxtp_1`` flops, both
clocked by the cube gate's output, with the Q of
``u_xbar.delay_bank[4][2]$_DFF_P_`` wired straight to the D of
``u_xbar.delay_bank[5][2]$_DFF_P_``. Nothing lies between them. The bank of a
butterfly therefore reaches ``engine_choice`` one cycle ahead of its valid
bit, and each write gets the next group's address and data.

Cause
-----

The simulator turns the kit's edge-sensitive flop table into a blocking update
of the flop's output, guarded by the level of its clock. Many flops are
evaluated where the simulator works out its clock triggers, presumably because
their outputs reach the enables of the gates on the cube branch, and there it
orders them like combinational logic, writer before reader. In the failing
model both flops are updated in one generated function, stage 4 first
(shortened)::

    if (delay_bank[3][2].buf_Q & _000515_) delay_bank[4][2].buf_Q = 1U;
    ...
    if (delay_bank[4][2].buf_Q & _000515_) delay_bank[5][2].buf_Q = 1U;

Stage 5 then reads the value that stage 4 has just taken. In the failing model
3,105 flops are placed in that region, among them the held registers, the read
slots, the delay line and registers of the engine and the CFAR lanes. Whether
any of them reads another flop's new value depends on the order that the
simulator picks. Release 2.1's synthesized netlist, which has no group gates,
places the same 3,105 flops there, updates stage 4 before stage 5 in the same
way, and fails with the same 146 errors (run s25). The group gates did not
bring the failure, and the second gate level named in run records 028 and 029
is not its cause. Small tests of flop pairs on the kit's clock gate and buffer
cells gave such shoot-throughs in this simulator, and in an event-driven
simulator at other pairs, on the same models.

Verdict: the simulation is at fault. The failing pair sits on one clock net, Q
to D, in a shift register that the RTL and the synthesized netlist both
contain, and that releases 2.1 and 2.2 share. In silicon that path needs only
hold, which static timing checks at every corner on the routed layout
(releases 2.2 and 3.2 signed off with hold at +0.128 and +0.136 ns), and
sign-off's own gate simulation of the round's synthesis passed (run record
029). Release 2.2's RTL shows exactly the same failure in the same simulation
(run s24), and release 2.2 is not affected in silicon or in sign-off.

Routed netlists
---------------

The idle check as released reads routed netlists, where every flop of the
delay line is a scan flop (``sdfxtp``). Its D passes the scan mux, whose
output is a variable of its own that the simulator computes before the flop
updates. In the idle check's last build of a routed netlist with the held
groups, in the main checkout's build folder, the same 3,105 flops are in the
trigger region and stage 4 is still updated before stage 5, but stage 5 reads
its mux output, which holds the value from before the edge::

    if (delay_bank[5][2].mux_out & <leaf of the cube gate>) delay_bank[5][2].buf_Q = 1U;

So the routed checks pass because of the order in which the simulator lowers
the scan cells. Nothing in the check proves that order. A routed netlist could
fail in the same way after an unrelated change, and a failure there would then
say nothing about the design either.

What should change
------------------

* The idle check's netlist bench should run only on the scan-stitched,
  routed netlist, which is what it is released for, and stop with a message
  on a netlist without scan flops. A run on an unplaced netlist then cannot
  be read as a design failure.
* Its model of the kit's flops should not depend on the simulator's order.
  Our suggestion is a run-time copy of the kit's primitives in which the
  sequential tables update their outputs with a nonblocking assignment, made
  beside the SRAM model copy that the check already writes. The check
  should then pass on the synthesized netlist of 6702a44 as a test of the
  copy. We have not tried this.
* Unit delays on the clock-gate cells alone would not remove this failure,
  because the failing pair shares one clock net.

Commands
--------

::

    git clone /work/main CLONE && git -C CLONE checkout 6702a44   # c7ee3f1, a4c028a
    make synth THREADS=4
    # the router: read_lef (tech, cells, SRAM), read_liberty (tt cells and SRAM),
    # read_verilog build/synth/darter_rsp.v, link_design darter_rsp, write_def
    POWER_FINAL=<folder> POWER_BUILD=<folder>/power POWER_THREADS=4 \
        POWER_SETTINGS=flow/outline_mission.tcl scripts/idle_ratio.sh

The RTL and waveform builds used the idle check's simulator options, with
``--trace-fst --trace-depth 6`` in place of the activity trace, the RTL files
in place of the netlist, or a copy of the SRAM model that prints each captured
write. Each ran ``+verilator+seed+1 +test=workload +seed=1 +period_ns=10``
from the clone's top folder, and the waveform runs dumped 55 to 56 us.

Not checked
-----------

* Release 2.0's synthesized netlist, which has no port gates, was not
  simulated.
* Why the netlist's ingress writes, and with them the whole schedule, come
  about one cycle earlier than in the RTL. The data written is equal, and the
  cause was not traced. It may be the same effect in a synchronizer.
* Sign-off's gate simulation was not run again. Its pass is that of run
  record 029.
* The suggested changes to the idle check were not made or tried.
