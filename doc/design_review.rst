=============
Design review
=============

The design plan was checked before any design work by working concrete cases
through it, and the faults below are those that could be shown with a failing
case. Each fix is now part of Darter-RSP specification and Darter-RSP
interface. Rows SR-1 to SR-5 come from the same check of the later changes to
the reset scheme and the cube window. Rows LR-1 to LR-3 are faults of the plan that
synthesis, layout and the project's own checks showed later. Rows CR-1 to
CR-5 come from the check of the two ingress clock gates and the AHB front end
without reset, made on the requirements, the specification and the change
alone. Rows CT-1 to CT-7 come from the same kind of check of the clock tree
of release 1.1 (gate copies, clock hub, routed balance, placement blockage),
made on the requirements, the specification and the change. Row RL-1 is the
change of release 1.2 after the freeze, from run record 016, and row RL-2
the change of function of release 1.2.1 with the cases that it must
survive. Rows DR-12 to DR-16 come from the check of the 100 MHz grade, made on
the requirements, the specification's section on the grade, the grade's
limits and the specification, against the budgets at 10 ns. Rows DR-17 to
DR-20 come from the check of the compact derivative's plan against its
budgets (area and channels, placement, pins, the project's own checks and CI),
made on the requirements and that plan. The compact outline departs from the
mission's 4:3 outline at 45% starting utilization by design, and release 2.0
stays the part on the mission's outline. Rows DR-21 to DR-23 come from the
check of the power recovery plan (releases 2.1 and 3.1) against the measured
breakdown, made on the requirements and that plan, and rows PR-1 to PR-12
from a second check of the specification's section Power recovery by a
reviewer who took no part in it, each with the fix that was made. Rows DR-24
to DR-27 come from the check of the second power round (releases 2.2 and
3.2), made on the requirements and that plan across ordinary operation, mode
changes and the budgets. Each of them stays open until the runs that cover it
have passed. Rows PR-13 to PR-24 come from a second check of that round, by a
reviewer who took no part in it, made on the specification's subsection on
the second round and on the RTL, flow and check changes that it describes.
They stay open until the run or test named beside them has passed. Rows
DR-28 to DR-31 come from the check of the short-range derivative's plan
(release 4.0), made on the requirements and that plan across ordinary
operation, limits and mode changes, and the budgets. Each names the run or
test that now covers it. Rows PR-25 to PR-27 come from a check of the specification's section
on the short-range derivative and of the RTL as it stood, by a reviewer who
took no part in that section. Rows DR-32 to DR-36 come from the check of
the near-range gate's plan (release 2.3, an ECO on release 2.2's routed
layout), made on the requirements and that plan across ordinary operation,
limits and mode changes, and the budgets. Rows PR-28 to PR-33 come from a
check of the specification's section on the gate, the patch, the ECO script
and its make and sign-off files, by a reviewer who took no part in them. Rows
BR-1 and BR-2 were found while the testbench was written from the
specification. A high fault gives wrong data or a hang
in normal use, a medium one does so in a corner case or fails a sign-off
check, and a low one leaves an outcome undefined. Bench runs are named by
their ``+test=NAME`` option.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The cube clock gate was closed in IDLE and ARMED while the window was
       open there. A window read in ARMED got no SRAM clock edge and returned
       stale data with OKAY, and a window write was lost.
     - high
     - The cube gate is open from ACQUIRE to the end of CFAR, while an ingress
       beat is in flight and while a window request is pending. The request
       is registered a cycle ahead, because the gate passes its first edge a
       cycle after the enable rises.
     - ``+test=window`` (write and read back in IDLE, ARMED and ACQUIRE),
       ``+test=workload`` (first beat after ARMED reaches the cube)
   * - DR-2
     - An empty snapshot never raised ``det_last``, and a single early
       detection could not know it was the last. The sequencer stayed in CFAR
       and ``processing_cycles`` had no end.
     - high
     - Every snapshot ends with one trailer word, the only word with
       ``det_last``, holding the sent and dropped counts and the exponent.
     - ``+test=edge_cases`` (``empty``, ``single``), ``+test=backpressure``
       (cap 0)
   * - DR-3
     - The bank map was open, and a natural loop order conflicts. With span
       8 the butterflies (r0, r8) and (r1, r9) both need banks 0 and 1. With
       three butterflies no fixed loop order is free of conflicts.
     - high
     - ``g`` and ``h`` are fixed. Each stage is dispatched in groups of four
       butterflies that cover all eight banks, and with ``NUM_BFLY = 3`` the
       butterflies whose bank pair is still pending from the previous group
       go last.
     - reference model check of every cycle for ``NUM_BFLY`` 2 and 3, RTL
       bank assertions in every run, the bench on the RTL with
       ``NUM_BFLY = 3``
   * - DR-4
     - The 16-bit magnitude could not carry a 31-bit power. With bits
       [31:16] a return 40 dB under a strong one reads 0, and with bits
       [15:0] the strong one wraps.
     - medium
     - The field is a 16-bit floating value, a 5-bit position of the highest
       set bit and an 11-bit mantissa.
     - ``+test=edge_cases`` (``strong_weak``)
   * - DR-5
     - Window accesses raced the sequencer. A write accepted against a stale
       copy of the state landed after RANGE had read the cell, and a window
       read that met an ingress write of one word returned an unknown value.
     - medium
     - Grant or ERROR is decided in ``clk_core`` and returned with the data,
       the step from ACQUIRE to RANGE waits for a granted access, and a read
       of the word that ingress writes in the same cycle waits one cycle.
     - ``+test=window`` (last ACQUIRE cycles, same-word read)
   * - DR-6
     - Clearing the two FIFO sides by separate synchronized requests tore the
       Gray pointers. After ``rst_adc_n`` alone the core side could compare
       pointer 2 against 13, pop 21 invalid words or start a phantom ACQUIRE.
     - high
     - One FIFO reset for both sides and both pointer synchronizers, taken
       from either reset and synchronized into each domain.
     - ``+test=reset_adc``, ``+test=reset_core``, ``+test=reset_all``,
       ``+test=reset_sweep``
   * - DR-7
     - A one-sided reset broke the single-cycle paths between ``clk_core``
       and ``clk_fab``. ``rst_fab_n`` falling between ``clk_core`` edges
       changed the CFAR settings under the registers of the core that sample
       them.
     - high
     - Bridge registers are reset synchronously on their own clock, each side
       sees the other's reset through a synchronizer and holds its bridge
       idle, the window handshake is four-phase, and the core copies the
       settings on the step from ARMED to ACQUIRE.
     - ``+test=reset_fab``, ``+test=reset_core``, ``+test=reset_sweep``
   * - DR-8
     - The ARMED time was put at 6,000 cycles. It is about 5,250 at the worst
       case of the budget and 3,904 at the limit at 80 MHz (4,230 and 2,880
       at 100 MHz, where acquisition takes 5,120 cycles). Under long back-pressure
       ingress wrote during CFAR, which overwrote unread cells or spliced two
       snapshots.
     - medium
     - Outside ARMED and ACQUIRE ingress discards beats, and an
       ``adc_first`` there counts an overrun and raises ``irq``. An
       ``adc_first`` inside ACQUIRE restarts acquisition and counts the drop.
     - ``+test=backpressure``, ``+test=framing``
   * - DR-9
     - The pipeline let a read share the capture edge of a write to the same
       word, which is a race in the SRAM model, and had no cycles for the
       squared magnitude (about 9.7 ns at ss on its own).
     - medium
     - Two magnitude cycles were added. The write leaves in cycle 7 and the
       first dependent read comes in cycle 8, within the limit of 9.
     - RTL assertion that no read and write meet on one word at one edge,
       placed timing at ss
   * - DR-10
     - R0 and MX in both columns put the port-1 address pins of the east
       column against the die edge and ``addr1[8:7]`` at the outer end of a
       write channel. The 40 um gaps would get tap rows and fill with cells.
       Bank 3's ``clk0`` is 3.4 mm of wire from the clock pins.
     - medium
     - The east column uses MY and R180, so both columns turn port 1 to the
       central band. The outer gaps are hard blockages, and the clock trunk
       is planned for 3.4 mm.
     - floorplan check script in CI (orientation, blockages, pin sides),
       clock script (insertion at ss)
   * - DR-11
     - The SRAM Liberty limits address and mask pins to 0.04 ns of
       transition, which no sky130hd buffer meets at ss (``buf_8`` gives
       about 0.044 ns into 6.89 fF). Repair stops on it and the electrical
       check fails.
     - medium
     - A strong buffer at each pin, a run-time copy of the view without that
       limit for the flow, and the pins listed under
       ``[[timing.macro_pin]]`` with the SDC's limit and the reason.
     - sign-off electrical check at ss, the ``macro_pin`` list matching the
       176 pins
   * - DR-12
     - The butterfly's cycle-4 path (+1.06 ns at 12.5 ns) and the CFAR lane
       sums (+0.84 to +1.54 ns) fail at 10 ns by 1.0 to 1.7 ns. The plan
       claimed a spare cycle in the engine loop, but all nine cycles are used
       and the squarer of cycles 5 and 6 is timed in every stage.
     - high
     - The spare-cycle claim is gone. Cycle 4's work may move to cycle 3 or 5
       within the 9-cycle loop, with the squarer timed, and each lane's sum
       may take a register outside the loop. Synthesized for 10 ns, the RTL
       of release 1.2.1 met 10 ns at placement (+0.562 ns at ss), so neither
       change was made (specification, section 100 MHz grade).
     - placed and routed timing at ss by path class (``make path-classes``,
       run record 020: cycle 4 +0.632 ns, lane sums +0.628 ns); the loop
       assertion in ``darter_xbar`` (a write exactly ``DELAY`` cycles after
       its read) in every bench run
   * - DR-13
     - The SRAM read budget was given as 4.6 ns. The half cycle also carries
       the macro's 0.4 to 0.6 ns to data, the later SRAM clock and the root
       mux's slower falling edge, which leaves about 3.5 ns for the pin
       buffer, wire, read mux and setup.
     - medium
     - The specification gives about 3.5 ns (section Engine pipeline) and
       lists the read path and the window read among the path classes.
     - routed timing at ss of the read registers (+0.457 ns) and of read
       slot 0, which the window read takes (+0.728 ns), run record 020;
       sign-off slack, whose worst setup path is this read (+0.293 ns, run
       record 021)
   * - DR-14
     - The functional SDC bounds the Gray pointers, FIFO words, reset pins and
       scan ports at 12.5 ns. The read pointer can change every 10 ns, so two
       counts can be caught at once and the writer misjudge full.
     - high
     - The bounds are one ``clk_core`` period, 10 ns, with their reason in
       the constraints and the specification (section Clocking).
     - ``constraints/func.sdc``; sign-off's sdc, constrained and exceptions
       checks (its recorded figure ``max_delays_ns`` went from 52.5 to 50)
   * - DR-15
     - The drop-in rests on the die area only: another shape or moved pins
       pass that goal.
     - medium
     - The floorplan takes every pin's layer and box from release 1.2.1's
       routed DEF, and ``scripts/dropin.py`` compares the die, the pins in
       file order, the bank places and the spare cells with a reference
       written from that DEF. The pin placer had moved 123 of 210 pins on the
       first 10 ns layout, which the check found.
     - ``make check-dropin`` in ``make signoff`` and on the placed layout in
       CI; ``tests/dropin/negative.sh`` (a moved pin, two pins swapped, a
       wider die, a moved bank, a moved spare cell, no pins)
   * - DR-16
     - ``cells = 76000`` lets sign-off accept 1.5 times that, 114,000 cells,
       three times the plan, so repair at 10 ns could grow the netlist unseen.
     - medium
     - The grade's limits set ``size_ratio = 1.0``, a ceiling of 76,000.
     - sign-off's size check (43,973 cells without buffers and ties, of
       44,241 synthesized cells)
   * - DR-17
     - The first sketch of the compact outline already had a die of 2,075 x
       1,930 um (4,004,750 um2), over the goal of 4,000,000 um2, and counted
       met1 as free in the channels, where the pin buffers, SRAM hold buffers
       and spare clusters stand. Sized on met3 and the free met5 tracks as
       release 2.0's channels were, with the ADC bus in the middle west
       channel and 40 um outer gaps, the channels came to 279 um and the die
       to 4,064,500 um2.
     - high
     - Each channel is sized from its track count, 48 nets a write edge and
       35 a read edge. The channels are sized without the ADC and detection
       buses, which have room on met5 over banks 1 and 5 (the router took the
       middle west channel for the ADC bus, which routed clean), and the
       outer gaps are 25 um. The channels are 35,
       51, 70, 51 and 35 um, and the die 2,036.42 x 1,936.64 um (3,943,812
       um2), frozen in whole sites and rows.
     - the derivation in the specification, section Compact outline;
       global-route overflow and sign-off's die-area goal on the compact
       layout (run record 023)
   * - DR-18
     - Release 2.0's placement settings, a hard blockage over the northern 35%
       of the band and a density of 0.45, leave about 722,000 um2 of the
       compact band for about 444,000 um2 of cells at global placement, 62%
       against 0.45. The placer stops or pushes registers into the channels.
     - high
     - Placement blockage and density are settings of each outline. The
       compact band has no blockage and a density of 0.55, and the mission's
       outline keeps 35% and 0.45.
     - the compact placement run and its congestion map; release 2.0's DEF
       rebuilt from main unchanged (run record 023)
   * - DR-19
     - Release 2.0's pin places scaled to the compact die put eight AHB pins
       over banks 3 and 7, where met1 to met3 and most of met4 are blocked,
       and spread the 50 ADC pins over 89 um, more than the 70 um of their
       channel.
     - high
     - Pins are placed by region in release 2.0's order along each edge, at
       an even pitch: AHB pins centred over the band, ADC and detection pins
       on the mouths of the middle channels, clocks, resets and scan within
       150 um of the south centre. The comparison checks edge and order, not
       places.
     - ``make check-pin-order OUTLINE=compact``, seen to fail on swapped pins
       by ``tests/pin_order/negative.sh``; routing and DRC of the compact
       layout
   * - DR-20
     - The own checks knew only the mission's outline. The floorplan check
       demanded 45% and 4:3, the drop-in check release 1.2.1's die, and a
       spare pitch of 275 um gives 41 clusters (1.3% of the cell area) on the
       compact grid. Every own check fails on the compact outline or the kit
       shrinks, and a change of the shared flow that breaks one outline shows
       only in a whole sign-off of it.
     - high
     - One settings file per outline (die limit, aspect range, frozen core
       and utilization, outer gap, channel heights, pin plan, blockage and
       density, spare pitch), read by the floorplan, placement and spare-cell
       scripts and the floorplan check. The drop-in check runs on the
       mission's outline only, the compact spare pitch of 200 um keeps the
       kit's 60 clusters, and CI lays out both outlines from one synthesis.
       The departure from 4:3 at 45% is stated in the specification and
       above this table.
     - CI on both outlines; ``scripts/check_floorplan.tcl`` and
       ``scripts/check_spares.tcl`` on the compact layout
   * - DR-21
     - A clock gate put in front of each SRAM clock pin, after the tap, costs
       0.37 to 0.40 ns at ss and makes the SRAM pins the latest ``clk_core``
       sinks (about 3.5 ns in shift on the mission's outline and 3.62 ns on
       the compact one, against 3.5). The balance step then delays every
       other branch, the ungated one too, which runs in ARMED. The tree
       script finds the cube gate by its SRAM loads, the balance walk follows
       a cell's last input (a gate's ``SCE``), and the clock check refuses a
       branch with SRAM pins and no register, so all three stop.
     - medium
     - The port gates are a planned stage of the SRAM tree in the place of
       the taps, fed from the spines, and no SRAM clock pin may arrive later
       than in the release. They are closed in shift. The tree script finds
       the cube gate through them, the balance walk follows a gate's clock
       pin, and the clock check counts a port gate's SRAM pin with the cube
       branch. No ungated root gains delay from the balance. Clock headroom
       for cause 4 is taken after cause 1, and the double-width long clock
       nets stay.
     - ``scripts/check_clocks.tcl`` at ss, tt and ff in both modes; the idle
       check's ARMED bound; the port-gate probes of ``make bench``; CI's
       placed flow
   * - DR-22
     - Holding an idle port's inputs by another select saves nothing on the
       data pins. The engine's result registers load in every cycle, so a
       write port used in cycles n and n + 2 shows d1, d', d2, which moves
       as many bits as d1, 0, d2. Only a held copy gives d1, d1, d2, and it
       must load at the end of cycle 6. That moves the write select behind
       the squarer's adders, or adds a cycle to the 9-cycle loop.
     - medium
     - Another select is credited with the address bits only. The write
       data and address are held in registers loaded in cycle 6, which is
       timed at ss before its saving counts, and the loop does not grow.
     - the path classes at ss on the placed and the routed layout (cycle 6);
       the loop and the processing cycles in the locked bench; the power
       breakdown before and after; the extra bench's held-inputs run
   * - DR-23
     - Causes 4 and 5 cannot be judged at placement. The placed database has
       no clock buffer, SRAM pin buffer, repair or hold cell, and the
       release's full-load figure is a routed one.
     - medium
     - Causes 1 to 3 are judged at placement, as differences from the
       release's placed design under the same workload. Causes 4 and 5 and
       the tree side of cause 1 are judged after clock tree synthesis against
       the same stage of the release, before routing
       (``make stage-power POWER_STAGE=place`` or ``cts``).
     - the run record of each change, stage against stage
   * - DR-24
     - A write select in a group that is clocked only before a write can
       only ever load "selected". After a bank's first write ``csb0`` stays
       low, the port gate passes every edge and the macro writes the held
       word again in every cycle. A window write in ARMED is overwritten a
       cycle later, a read of the same word meets the write, block scaling
       sees a stale word, and a core reset leaves the select stuck. The
       write ports' clock edges alone would cost about 17 mW on the
       workload again (2.76 mW a port at 100 MHz, eight ports, the cube gate
       open 77% of the time).
     - high
     - Fixed. The eight write selects and the window's ownership flags load
       in every cycle on the cube branch, so a port is deselected in the
       cycle after its write and in reset. Only the held address and data
       stand behind the group gates. The covering runs passed in runs f14
       and f15, and a select moved behind the address gate fails
       ``window_write_armed`` and ``core_reset_write_pending`` in ``make
       extra-negative``.
     - the extra bench's ``engine_write_gap``, ``window_write_armed`` and
       ``core_reset_write_pending``; the port-gate and group-gate probes of
       ``make bench``; the SRAM clock edges in the power split and the idle
       check
   * - DR-25
     - A group gate built as a gated branch behind the cube gate, with a
       root of its own, adds a gate and a buffer level (0.4 to 0.5 ns at
       ss). On release 2.0's mission tree the held registers would arrive
       at about 3.2 to 3.3 ns with 0.65 to 0.8 ns of skew, and the balance
       would raise every other branch, as in release 2.1.
     - high
     - Fixed. Each group gate takes the place of the middle level of the
       crossbar's tree, on a second root beside the crossbar's gate at the
       hub. The column copies of the cube gate go, and the tree, balance and
       clock-check scripts find the group gates by query. The clock check
       passed at the release margins in runs f14 and f15 (run records 029
       and 030).
     - the own clock check (``make check-clocks``) at ss, tt and ff in both
       modes against the release margins of the outline settings file; the
       extra bench's ``shift_gates_closed``; the group-gate probes of
       ``make bench``
   * - DR-26
     - With the port gates and spines as they are, the far SRAM write pins
       stay 0.1 to 0.15 ns late. With each spine a branch root, the balance
       puts a 0.21 ns delay buffer ahead of every branch a whole step below
       the latest, the ungated root among them, which runs in ARMED. The
       compact outline is already 0.061 mW over its ARMED bound (3.861
       against 3.80 mW).
     - medium
     - Fixed. The balance takes its aim from the register branches only,
       and the routed balance brings each SRAM spine to a step below that
       aim. In runs f14 and f15 the latest write pins arrive at 3.027 and
       2.831 ns at ss, under releases 2.1 and 3.1 (3.249 and 3.065 ns), and
       a register is the latest sink on both outlines. On other placements
       of this round the far write pins came latest (run record 029), so the
       rule holds for these layouts and is checked on every later one.
     - the own clock check (``make check-clocks``) at ss, tt and ff in both
       modes against the release margins of the outline settings file, with
       its SRAM pin arrivals; the ARMED figure of the power split and the
       idle check
   * - DR-27
     - The data of a window write cannot enter a held group a cycle ahead.
       The fabric register that holds it loads at the edge that starts the
       write, so the group would store the data of the previous transfer.
     - medium
     - Fixed. The window data keeps its own select after the held data
       register, and a window write updates the held address only. After it
       the data pins return to the held word. The path from the held
       registers to the pins has +4.011 ns at ss on the mission layout of
       run h6 (``make path-classes``), and the window runs passed in runs f14
       and f15.
     - ``+test=window``; the extra bench's ``window_write_armed`` and
       ``ingress_window_adjacent``; ``make path-classes`` (the held-data
       class at ss to a far bank's pins)
   * - DR-28
     - The plan put the range-bin define into the bench, whose files were
       locked for the power rounds. Any edit fails the lock check on every
       configuration, and the unedited bench assumes 2,048 beats, chirps of
       512 beats, snapshots 24,000 cycles apart and the 16,000-cycle bound,
       so the derivative would have no bench, coverage or mutants. Release
       2.2's workload rule of more than 4,000 ARMED cycles before the second
       snapshot also leaves only about 2,800 cycles at a 12,000-cycle period.
     - high
     - The bench lock is lifted, since the power rounds are closed. The
       128-bin runs keep every check, stimulus and figure of release 2.2's
       bench, and the 64-bin runs are written from the specification by a
       developer who did not write the RTL. The workload's spacing, ARMED
       stretch and idle-check windows are derived again for 12,000 cycles
       (specification, section Short-range derivative, Workload): more than
       2,000 closed cycles and an ARMED window of at least 18,000 ns.
     - the twelve 64-bin runs with coverage (96.3% of lines, 91.1% of
       branches) and mutants (28 of 30, 16 of 20) in sign-off; the 128-bin
       bench's figures equal to release 2.2's (processing 13,565 cycles);
       the review of the bench's difference from release 2.2's
       (runs/032_short_bench.rst)
   * - DR-29
     - The plan gave the azimuth and elevation twiddles as every 8th and 16th
       ``W128`` entry. Those are ``W16`` and ``W8``: the last azimuth stage
       would use half of its phases and the last elevation stage
       ``e^(-j pi/4)`` in place of ``-j``, and a model written from the plan
       would agree with the RTL.
     - high
     - Every 16th and 32nd entry, as in release 2.2. Only the 64-point range
       pass takes every second entry, and the index formula of the
       specification serves both sizes unchanged. The model's floating-point
       comparison runs on the 64-bin configuration.
     - ``make model`` (the schedule check and the floating-point check of
       both sizes, which fail with every 8th and 16th entry); the 64-bin
       bench runs against the model's vectors
   * - DR-30
     - The sketch's band of 620 um of placeable width and its die of 1,630 x
       1,860 um disagree. With 620 um between the halos the die is about
       1,670 x 1,858 um, 3.10 mm2, at or over the goal.
     - medium
     - Release 3.2's band of 600 um between the macros (580 um between the
       halos) at a density of about 0.55. The core is 1,610 x 1,836 um on the
       grid (1,829 um of banks and channels) and the die 1,630.24 x 1,857.76
       um (3,028,595 um2, 2.3% under the goal), derived in the
       specification.
     - sign-off's die-area goal on the short outline (3,028,595 um2); the
       placement congestion map and trial route of run n1
       (runs/033_short_floorplan.rst)
   * - DR-31
     - An AFE left at 128 samples is not reported by the 64-bin part. The
       part takes the first 1,024 beats as the snapshot, drops beats 1,024
       to 2,047 in RANGE without a count, and the next ``adc_first`` lands
       in ARMED.
     - low
     - In the 64-bin configuration every beat that ingress discards in
       RANGE, AZIMUTH, ELEVATION or CFAR counts one overrun
       (``OVERRUN_COUNT``, saturating, and ``IRQ_STATUS.OVERRUN``), and a
       beat with ``adc_first`` there counts once. The 128-bin logic is
       unchanged.
     - the 64-bin run ``+test=framing``, whose 128-sample chirps expect
       1,024 overruns a snapshot and the interrupt, and whose trials after
       beat 1,023 expect one overrun a beat
   * - DR-32
     - The ECO copied only the cones of new and changed registers, but the
       register read data reaches ``ahb_hrdata`` through a combinational mux
       with no register. The routed netlist would keep release 2.2's read
       mux: a write of 0x00084012 to ``CFAR_CFG`` would read back
       0x00004012, the version probe would report release 2.2, and the
       equivalence check would fail on ``ahb_hrdata[22:16]``.
     - high
     - The ECO also builds the cone of every output port whose function
       changed. ``ahb_hrdata[22:16]`` each take an OR of the old net and
       ``min_range_read`` ahead of the kept port buffer.
     - sign-off's equiv on the routed netlist of run e5; ``+test=registers``
       (read-back of 0x00084012) in sign-off's gate simulation of that
       netlist
   * - DR-33
     - Sweeping the gates that a replaced cone leaves dead removes start
       cells, which the frozen placement keep counts, while the plan excepted
       only the added flip-flops and set a goal of no cell removed, so
       SIGNOFF PASS could not be reached.
     - high
     - Gates are added ahead of a changed D pin or port buffer and the old
       cones stay whole. The goals read no cell moved, none removed and at
       most 300 added. The ECO of run e5 removes no cell.
     - sign-off's frozen check and goals on run e5 (cells added, removed,
       moved, nets rerouted)
   * - DR-34
     - A fourth lane flag beside the mask flags acts at the read, four edges
       before the lane's result. At N 4, G 1 and ``MIN_RANGE`` 8 bins 4 to 7
       are sent, and at 127 bin 123 is sent and bin 127 blocked. Gating at
       the lanes' detect registers or the detection queue instead replaces
       cones of hundreds of cells.
     - medium
     - The gate folds into CFAR's test flag as ``memory_position >=
       test_from + MIN_RANGE`` (at most 149 in the 8-bit position), which
       travels with the results to the queue and the cap. No lane flag is
       added.
     - ``+test=edge_cases``, targets at bins ``MIN_RANGE`` - 1 and
       ``MIN_RANGE`` for 1, 8 and 127 against the model;
       ``+test=near_range_cap`` of the extra bench
   * - DR-35
     - The ARMED bound of release 2.2 plus 1% leaves 36 uW, less than the
       clock power of the 14 new flip-flops on ungated ``clk_fab`` and
       ``clk_core`` leaves (about 46 uW before leaf wire), so ARMED would
       reach about 3.68 mW.
     - medium
     - ARMED at most 3.70 mW (release 2.2's 3.631 mW plus the estimate for
       14 ungated flip-flops with their leaf wire), full load at most
       41.675 mW, idle ratio at most 15%.
     - the idle check on the routed layout of run e5
   * - DR-36
     - The own checks read their bounds from the mission outline's settings
       file, which holds 43.8 and 4.07 mW and 3.1 and 0.50 ns, so a release
       2.3 that missed the ECO's bounds would pass, and changing that file
       would edit release 2.2's frozen scripts.
     - medium
     - ``flow/outline_eco.tcl`` takes the mission outline's settings and
       overrides only the ECO's bounds. make passes it to the own checks of
       ``build/eco/``.
     - the own checks of runs e4 and e5, each seen to fail once on a bound set
       below its figure (run record 038)
   * - PR-1
     - A port gate's latch samples its enable while the clock is low, and
       the gate's clock arrives earlier than the SRAM pin's. The read
       select is formed in cycle 0 without a register, so its enable could
       miss the gate's setup at ss while the SRAM's own select still meets
       its pin.
     - medium
     - Measured instead of redesigned. After the tree, on placement wires at
       ss, the worst read-gate enable has +1.67 ns (through the window
       request) and the worst write-gate enable +1.74 ns. The read selects
       are far from the address pins' class.
     - sign-off setup at ss (the gate's setup arc); the class "SRAM port
       gate enables" of ``make path-classes``
   * - PR-2
     - A gate in the place of a tap drives the long wire to a far ``clk0``
       pin with a 0.6 ns edge. Every ``clk0`` pin then comes about 0.3 ns
       after release 2.0's, which is the failing case of DR-21 again.
     - medium
     - Each gate stands beside its pin, and a spine drives each gate. The
       cube gate has a copy for each column with a root beside it. On
       placement wires at ss the read pins come no later than in the
       release and the far write pins 0.1 to 0.15 ns later, which stays
       open (section Power recovery).
     - ``scripts/check_clocks.tcl`` at every corner in both modes; the
       per-pin arrivals in run record 026
   * - PR-3
     - The ARMED bound of the mission's outline, 4.07 mW, is under release
       2.0's own 4.0708 mW, and no cause lowers ARMED power. A later SRAM
       branch would also move the ``clk_core`` mean and pull delay into
       the ``clk_fab`` root, which runs in ARMED.
     - medium
     - The bounds stay as specified (4.07 and 3.80 mW), since they are the
       targets, and the ARMED figure of each layout is measured against
       them. The mission outline meets its bound and the compact one misses
       it by 0.06 mW, from a larger ungated tree after the ECO's balance.
     - the idle check on both layouts
   * - PR-4
     - The write select behind the squarer's adders may miss cycle 6 at ss,
       and the full-load target leans on cause 2.
     - medium
     - The select is a registered one-hot choice of four engine results,
       decoded in cycle 5, so cycle 6 gains an AND-OR. Cycle 6 is timed at
       placement, after the tree and after routing before its saving is
       counted. If it failed, the engine would send both the squared and
       the passed word and the magnitude select would join the choice.
     - the class "held SRAM write inputs (cycle 6)" of ``make path-classes``
   * - PR-5
     - Causes 2 and 3 judged on the placed design alone can show savings in
       nets that repair and the pin buffers change later.
     - medium
     - Each of causes 1 to 3 is judged at placement. The three together
       were judged again after the tree and its repair
       (``POWER_STAGE=cts``) against the same stage of the release, and on
       the routed layout, where most of the placed saving did not survive.
     - run record 026
   * - PR-6
     - The SRAM model drives ``dout1`` unknown 1 ns after every ``clk1``
       edge, and the simulator turns the unknown into values, so in the
       release every ``dout1`` bit and the read mux behind it toggled twice
       a cycle. Port gates stop that, and part of the standard-cell saving
       is then the model's and not the silicon's.
     - medium
     - Measured. The logic driven by ``dout1`` is a group of its own in
       ``make power-breakdown``: 0.509, 0.594, 0.899 and 0.644 mW at full
       load on releases 2.0, 2.1, 3.0 and 3.1 (run record 028) and the
       figures of releases 2.2 and 3.2 in run record 030. The power analysis
       leaves part of the pins behind ``dout1`` without activity, so these
       are lower bounds (row PR-23).
     - ``make power-breakdown``; run records 028 and 030
   * - PR-7
     - With the held copy, ingress requests enter the bank registers a cycle
       early. A window read compared with the ingress request of the same
       cycle would now meet the write at the macro's edge.
     - medium
     - The ingress and window requests load the copy one cycle ahead, so
       the macro writes in the same cycle as before, and the read collision
       test is unchanged.
     - every SRAM access (cycle, bank, address, data) of the twelve bench
       runs compared with the release's, equal; the collision count of
       ``scripts/run_bench.sh``
   * - PR-8
     - Block scaling on held data registers would see a stale word of an
       earlier stage and shift the next stage where the model does not.
     - low
     - The over-limit test looks only at banks whose held select is low in
       cycle 7.
     - the workload and ``edge_cases`` runs against the model
   * - PR-9
     - If the CFAR hold fell with the last read request, the last power
       words of a round would arrive as zero.
     - low
     - Each lane's power word passes an AND with a register of its own,
       loaded from the pass-active state in every cycle, so the words in
       flight at the end of a round still arrive.
     - every CFAR run of the bench against the model
   * - PR-10
     - The read-address hold was left to what cycle 0 allows.
     - low
     - A register per bank follows the address pins, and a mux after the
       select takes it when no reader selects the bank. That is one gate
       level in cycle 0, timed with the SRAM pin class.
     - the class "SRAM address, data and controls" of ``make path-classes``
   * - PR-11
     - The held registers drive the SRAM pins without the select's delay,
       and the write pins' clocks come later, so hold at the SRAM inputs at
       ff gets thinner on a typical-only view.
     - medium
     - Hold repair keeps its margin at every corner, and the hold-buffer
       share is measured.
     - sign-off hold at ff; ``scripts/check_hold_share.tcl``
   * - PR-12
     - The rows of run record 025's breakdown table did not add up to the
       totals (0.24 mW at full load, 0.20 mW in ARMED).
     - low
     - The record names the remaining groups. The breakdown script already
       fails when its groups differ from the timer's total by more than 1%.
     - run record 025
   * - PR-13
     - The synthesized netlist of commit 6702a44 fails the locked workload
       in the idle check's simulation (run s22, ``BENCH FAIL workload: 146
       errors``, wrong detections and cube words from the first snapshot),
       while the RTL passes ``make bench``. The cause was not found, and the
       section goes on to the layout without it. Until it is found, wrong
       data in silicon cannot be ruled out, and sign-off's bench on the
       netlists, the idle check and the scan shift simulation all run on
       such a netlist.
     - high
     - Settled as a fault of that simulation, not of the design, and traced
       in runs/031_s22_trace.rst (runs s23 to s25). The first wrong value is
       a flop of the crossbar's delay line (``u_xbar.delay_bank[5][2]``)
       that takes its neighbour's new value: the simulator updates the kit's
       flop model blockingly, writer first, for two plain flops on one clock
       net. The synthesized netlists of release 2.1 and release 2.2 fail the
       same way, without any group gate. On routed netlists every flop is a
       scan flop whose mux output is computed before the update, so the same
       order reads the old value. Static timing covers the path in silicon
       (hold at sign-off +0.128 and +0.136 ns). The idle check now stops on
       a netlist without scan flip-flops.
     - the locked workload on the synthesized and routed netlists (sign-off
       bench on netlists, ``scripts/idle_ratio.sh``);
       ``scripts/scan_shift.sh``; equivalence of the routed netlist
   * - PR-14
     - The section gives the leaves of the trees that run in ARMED a box of
       250 um, but ``flow/cts.tcl`` keeps ``leaf_span`` at 150 um for every
       tree. Run record 028 puts the compact outline's ARMED excess in the
       ungated ``clk_core`` tree (0.158 mW more than release 3.0), and no
       other change of the round touches that tree, so the compact ARMED
       bound (3.80 mW) has no fix in the repository. The claim that a leaf
       of 24 registers over 250 um stays well under 100 fF is an estimate
       too. The same script says 150 um keeps a leaf near 100 fF, and 24
       clock pins with about 430 um of wire for a 250 um box give about 110
       to 130 fF. Leaves of 600 um reached 225 ps against 150 ps at tt (run
       record 015), and wider ``clk_fab`` leaves also move its insertion
       against the 0.3 ns difference to ``clk_core``.
     - medium
     - Fixed on the compact outline, whose ARMED bound needed it. Its
       always-on trees take leaves of 250 um (``always_on_leaf_span``), which
       took ARMED from 3.861 to 3.668 mW (runs h6 and h7) and to 3.647 mW
       in run f15. Sign-off's slew and the clock check's ``clk_core`` to
       ``clk_fab`` difference passed in run f15. The leaves' load was not
       measured apart, and the mission outline keeps 150 um.
     - the idle check's ARMED figure on the compact layout; sign-off's slew
       at register clock pins at tt; ``make check-clocks`` (``clk_core`` to
       ``clk_fab``) at every corner
   * - PR-15
     - Figures of the round have no run. Section Further attempts cites run
       record 029, which is not in ``runs/``, and the figures in the commit
       messages (held clock tree 1.58 to 0.56 mW, delay cells 50 to 12,
       standard cells 45.25 to 40.96 and 44.65 to 40.31 mW) have no row in
       ``runs/runs.csv``. The misses stated there, about 1 and 1.7 mW,
       disagree with those figures, which give 1.45 mW (45.25 against 43.8)
       and 2.55 mW (44.65 against 42.1).
     - medium
     - Fixed. Run record 029 with runs h1 to h9 in ``runs/runs.csv``. The
       misses of about 1.0 and 1.7 mW are those of run h3, the layout on
       which the further attempts were decided.
     - run record 029 and its rows in ``runs/runs.csv``
   * - PR-16
     - The squarer's AND is driven by ``magnitude``, one register in
       ``u_engine`` that now reaches 64 AND gates ahead of the 18-bit
       signed products of cycle 5 in each butterfly, besides the 64 result
       muxes of cycle 6. With two butterflies that is about 256 loads
       through a buffer tree, then the AND and the squarer, in one cycle at
       10 ns. The section counts one gate, and nothing has timed it. Repair
       on this path would upsize the squarer whose power the change
       removes. The register only changes at ``stage_start``, but no
       exception has a written reason.
     - medium
     - Timed. The class "squarer, magnitude stage (cycle 5)" of ``make
       path-classes`` reads +0.516 ns at ss on run h6's mission layout, and
       sign-off's setup at ss passed in runs f14 and f15 (+0.602 and +0.537
       ns) with no exception on the path.
     - the class "butterfly, every stage" of ``make path-classes``;
       sign-off setup at ss on the routed layouts
   * - PR-17
     - The squarer saving is measured in the idle check's full-load window,
       which starts 1,000 ns after the second snapshot's last beat and lasts
       as long as the ARMED window, about 5,000 cycles. It therefore lies
       in the range stages, where the squarer now does nothing, and stage
       11, where it still runs, is never in the window. The 4.3 mW is the
       figure of the range stages, not of processing as a whole.
     - low
     - Accepted. Run record 029 states the saving as that of the idle
       check's full-load window. Over the whole workload sign-off's
       ``power_mw`` fell from 83.475 to 80.618 mW (mission) and from 82.520 to
       79.410 mW (compact), runs f14 and f15. Where the window lies among
       the passes was not checked.
     - run record 029; sign-off ``power_mw`` on both routed layouts
   * - PR-18
     - Cause 2 rests on a premise that run record 028 does not bear out.
       The engine result wires did not grow from release 2.0 to 2.1 (0.918
       to 0.896 mW, and 1.021 to 0.950 mW on the compact outline), the
       select and keep logic takes 2.58 mW, 1.89 mW of it on its own nets,
       whose place was not measured, and about 1.0 mW of the crossbar
       logic's rise is the engine's own result logic counted to the
       crossbar. The section still credits the +3.96 mW to results running
       to groups beside the banks and expects about 2 mW from the region.
       Its table cites run records 026 and 027 only and says that only the
       mission outline was split, while runs d30 and d31 split the compact
       one.
     - medium
     - Settled by measurement. The region paid 0.30 mW on the mission
       outline and cost 0.62 mW on the compact one (run record 029), and the
       held-to-pin wires, not the engine result wires, carry the difference.
       It is a setting of each outline: off on the mission outline, on for
       the compact one for the sake of its clock tree.
     - ``make power-breakdown`` (held write path) on the routed layouts of
       releases 2.2 and 3.2 against runs d21 and d31
   * - PR-19
     - Each group gate is a register branch root, so the group branches set
       the balance's aim. A group gate is 0.1 to 0.15 ns slower at ss than
       the middle buffer that it replaces, so on a placement where a data
       group is the latest register branch, the tree step and the routed
       balance delay every other root towards it, the ungated ``clk_core``
       root included, which runs in ARMED. That is the failing case of
       DR-25 by another branch. The section says that no ungated root gains
       delay on account of a gated branch, but the scripts aim at every
       register branch, and no check bounds the delay cells ahead of the
       ungated roots. The power breakdown only reports them.
     - medium
     - Open. No check bounds the delay cells ahead of the ungated roots. In
       run f14 the ungated ``clk_core`` root has three, as in release 2.1,
       and the ARMED figures pass on both outlines.
     - the balance logs; the delay cells per root in ``make
       power-breakdown``; the idle check's ARMED figure
   * - PR-20
     - The group leaves have no span limit. ``plan_leaves`` cuts a group by
       count alone, not by the 150 um box that ``plan_tree`` keeps. The
       held region is sized for 35% fill, about 160 um on a side for 328
       registers and 16 gates, and it is removed after global placement,
       so a data leaf of 16 registers can span 300 um of half perimeter or
       more on another placement. Slew at the register clock pins and the
       skew are then left to chance.
     - medium
     - Open. Group leaves are still cut by count alone. Sign-off's slew at
       the register clock pins passed in runs f14 and f15.
     - sign-off's slew at register clock pins at tt; ``make check-clocks``
       skew at every corner
   * - PR-21
     - Tests that would pass on a broken design. In ``engine_write_gap`` as
       described, a select stuck low in cycle n + 1 makes the macro write
       the held word at the held address again, which leaves the cube as
       it was. The port-gate probe compares the port clock with that same
       select, so it passes too. A group-gate probe that takes "written in
       the next cycle" from ``write_next`` or ``data_write_next`` checks the
       gate against its own enable. The squarer's AND and a group enable
       stuck open change only the power, so a mutant that removes either
       survives every run, and nothing checks that the squarer's operands
       are zero outside stage 11.
     - medium
     - Partly covered. The port-gate probes check each port clock against
       the select of the next cycle, and a write select moved behind the
       address gate or left without reset fails ``window_write_armed`` and
       ``core_reset_write_pending`` in ``make extra-negative``. Sign-off
       replaces a mutant that changes only power when a proof shows it. The
       one mutant of run f14's draw on the squarer's AND (an operand bit
       stuck at 1) also changes stage 11 and was caught. Nothing checks that
       the squarer's operands are zero outside stage 11 (README).
     - the extra bench's ``engine_write_gap``; the group-gate probes of
       ``make bench``; the mutant draw on the new RTL
   * - PR-22
     - Statements that disagree with the scripts. The section gives the
       write and read spines of a column a root buffer each, but
       ``flow/cts.tcl`` has one ``clk_cube_sram_root`` per column for all
       eight spines. Section Checks names classes for the group gate
       enables and the held data to a far bank's pins, but
       ``scripts/path_classes.tcl`` has neither, and its port-gate group
       takes only the gates in ``u_cube``. The ingress term of a group
       enable runs from the crossbar's ready to ingress on the west side
       and back, and it is seen only in sign-off's setup at ss. The routed
       balance brings a spine to between one and two delay steps below the
       register aim, not to one.
     - low
     - Fixed. The root for each port's spines was tried (run h7) and taken
       out, and the text says so. ``make path-classes`` has the classes of
       the group gate enables, the held registers to the pins and the
       squarer, and the routed balance is described as one to two steps.
     - ``make path-classes`` on the routed layouts; sign-off setup at ss
   * - PR-23
     - Run record 028 shows that the power analysis gives the ``dout1`` nets
       no activity and leaves 1,518 to 1,623 input pins behind them without
       any. The standard-cell saving with and without the logic behind
       ``dout1``, which the README is to give, therefore rests on a lower
       bound of the model's share, and the section does not say so.
     - low
     - Accepted. Run record 030 and the README give the ``dout1`` figures as
       lower bounds.
     - runs d20, d21, d30 and d31; the README's power table
   * - PR-24
     - The clock check holds the release margins and the SRAM rule at ss in
       function only, and only on ``clk0`` pins. A ``clk1`` pin raised by
       the routed balance with its nominal 0.21 ns step can become the
       latest sink, which only the total latest and skew would catch. On
       the mission outline the write-pin bound (3.249 ns) lies above the
       latest-sink limit (3.1 ns), so it never binds there.
     - low
     - Fixed. The clock check holds every SRAM clock pin of either port
       below the latest register at ss, and it fails on release 2.1's layout
       on bank 5's ``clk1`` (3.322 ns against 3.155 ns). The write pin bound
       stays the release's own figure, as the round asks.
     - ``make check-clocks`` on the routed layouts of releases 2.2 and 3.2
   * - PR-25
     - The 64-bin level had no reset sweep. The short-range runs left out
       ``reset_sweep``, so no 64-bin run released ``rst_core_n`` or
       ``rst_adc_n`` in each cycle of a FIFO pointer transfer, a window
       handshake or a fabric notice, while the 64-bin RTL changes the beat
       count and adds a discard count in the FIFO read side's reset domain.
       The specification's table of short-range runs named only two of the
       four reset runs.
     - medium
     - Fixed in the bench. The 64-bin ``reset_sweep`` runs the 128-bin
       sweep at 64-bin sizes and adds ``rst_adc_n`` in 24 phases of a pointer
       transfer while beats are discarded in RANGE. It fails on an RTL that
       no longer counts the discarded beats (runs/032_short_bench.rst).
     - ``+test=reset_sweep`` on ``darter_rsp_short``
   * - PR-26
     - The channel sizing counts 47 nets at a write edge, but the 256x32
       bank brings ``addr1[7:4]`` out on its write edge about 64 um from the
       band, so every cut between them and the channel mouth carries 51. By
       the specification's own rule the end and middle channels would need
       38 and 75 um, against 35 and 69 um. The placed south channel is
       34.15 um, since the floorplan scales the heights to the core and puts
       each bank top on the 6.9 um grid.
     - low
     - No change to the outline. The channel heights in the settings file
       are weights that the floorplan scales and snaps. The global route of
       run n1 ended with 51 tracks over on 44 gcell edges, half of release
       3.2's 102, and the detailed router finished with no violation
       (runs/035_short_layout.rst).
     - the routed layout of run n1 and sign-off's routing check
   * - PR-27
     - Found outside the section under review. The interface said that the
       reset value of ``CFAR_CFG`` gives a threshold factor of 12.0, but its
       ``ALPHA`` of 0x40 in unsigned Q4.4 is 4.0, which is what the RTL
       resets to and what the model uses. A bench written from the text
       would expect far fewer detections.
     - low
     - Fixed in the interface: a factor of 4.0 (``ALPHA`` 0x40).
     - none (text); the workload runs of both configurations use the reset
       value against the model
   * - PR-28
     - The ECO's last step followed each scan chain only through SCD pins
       and lockup latches. Every chain of release 2.2 passes through input
       buffers, hold delay cells and inverter pairs, so the trace stopped at
       ``scan_in[0]`` and no database was written.
     - medium
     - Fixed in the ECO script: the trace and the search for a neighbour's
       next link follow buffers, delay cells and inverters, as the scan
       check does.
     - runs e1 to e5 (eight chains traced, chain 7 with 1,087 flip-flops)
   * - PR-29
     - With ``OUTLINE=eco`` the hold-share check read a clock-tree DEF that
       the ECO never writes, the floorplan check and the final proof laid out
       the patched netlist again from scratch, and the pin check compared the
       pin order with release 2.0 in place of the drop-in check.
     - medium
     - Fixed in make: the hold share counts from release 2.2's clock-tree
       DEF, the final proof no longer needs a placed proof, the floorplan
       check stays release 2.2's (the frozen check holds outline and
       places), and the drop-in check runs against release 2.2.
     - the own checks of run e5
   * - PR-30
     - The integration notes said every chain grows by up to 7 flip-flops.
       All 14 neighbours are on chain 7, which grows from 1,073 to 1,087,
       and release 2.2's scan patterns no longer apply.
     - low
     - Fixed in the integration notes.
     - the chain report of run e5; ``scripts/scan_shift.sh``
   * - PR-31
     - The ARMED bound of 3.70 mW sits at its own estimate (3.631 + 0.070 =
       3.701 mW), and the tt Liberty gives about 4.6 uW a scan flip-flop at
       100 MHz before any wire.
     - low
     - The specification says that the bound holds no margin over the
       estimate. The bound stays as planned.
     - the idle check on run e5
   * - PR-32
     - A restart in ACQUIRE keeps the copy taken on the step from ARMED, so
       a ``MIN_RANGE`` written during ACQUIRE does not gate the restarted
       snapshot. The specification did not say so, and the interface rows
       read as if it should.
     - low
     - Fixed in the specification and the interface: a restart keeps the
       copy, as for the other fields.
     - ``+test=edge_cases`` (a write 200 beats before a restart)
   * - PR-33
     - The specification said repair works on the changed nets, but the
       script repaired the whole design. On release 2.2's own wires it sized
       one inverter and added a buffer on nets the change does not touch.
     - low
     - Fixed in the ECO script: every net whose pins the change left alone
       is held (``dont_touch``) while repair runs.
     - run e5 (54,007 nets held, no cell outside the change resized)
   * - SR-1
     - ``rst_adc_n`` cleared the FIFO registers asynchronously. The clear
       landed between ``clk_core`` edges under core logic that was not in
       reset, so the sequencer could see a half-cleared pointer, and a
       release near an edge left pointer bits out of step.
     - high
     - Fixed. The FIFO reset is synchronized into each domain. The ADC side
       blocks pushes before it clears its pointer, the core side blocks pops
       within 3 cycles, and every clear is synchronous.
     - ``+test=reset_adc``, ``+test=reset_sweep``
   * - SR-2
     - An AHB transfer at or just after the end of ``rst_fab_n`` was lost
       with OKAY. The slave stayed in its synchronized reset for 2 to 3
       cycles after the pin rose, with ``hreadyout`` high, so a write in that
       tail completed without effect.
     - medium
     - Fixed. The front end is cleared only by the raw pin and works from the
       first ``clk_fab`` edge after it rises. A transfer taken while the
       fabric is still in reset is held and answered with ERROR.
     - ``+test=reset_fab`` (transfer at the first edge after the reset)
   * - SR-3
     - Bridge registers with a synchronous reset sampled registers that were
       cleared asynchronously, so a reset between clock edges could violate
       their setup and capture a torn value.
     - high
     - Fixed. Every register of ``clk_core`` and ``clk_fab`` resets
       synchronously from the synchronized reset of its own domain.
     - ``+test=reset_sweep``, ``+test=reset_all``
   * - SR-4
     - A window read of the word that ingress writes in the same cycle had
       no defined result.
     - low
     - Settled. The read is made one cycle later and returns the ingress
       word, within the fixed 5-cycle data phase.
     - ``+test=window`` (same-word read)
   * - SR-5
     - A window write in ACQUIRE bypassed block scaling. A full-scale word
       (0x7FFF7FFF) written into a quiet scene left stage 0 without a shift,
       and its butterflies wrapped.
     - medium
     - Fixed. Window writes accepted in ACQUIRE count in the maximum that
       sets the shift of stage 0.
     - ``+test=window`` (``window_write``)
   * - LR-1
     - Found at the first synthesis. The plan sized CFAR at 5,000 cells, but
       four lanes with delay lines of up to 23 powers of 32 bits (N = 8,
       G = 3) take about 17,000, which moved the design from 34,000 to
       41,000 instances.
     - low
     - None in the design. ``NUM_BFLY = 2`` is still the count nearest
       38,000, and no function was cut.
     - run p1 (runs/001_first_synthesis.rst)
   * - LR-2
     - Found in the second whole sign-off run. The plan estimated clk_core
       insertion to the farthest SRAM at about 2.9 ns at ss. The measured
       tree reaches 3.58 ns mean and 3.71 ns latest at ss, on the engine and
       CFAR branches, over the 3.5 ns target.
     - medium
     - Fixed in release 1.1. Three clock tree plans had left the CFAR branch
       at 3.79 ns latest (runs/012_clock_insertion.rst). A gate copy for
       each unit, the gates at a hub, planned trees of three levels, a
       balance on the routed extraction and the cells moved toward the clock
       pins bring the latest sink to about 2.9 ns (run records 014 to 016).
     - ``scripts/check_clocks.tcl`` (runs/008_second_signoff.rst)
   * - LR-3
     - Found by the idle power check. The plan assumed that ARMED costs
       little because three gates are closed, but the ungated clk_core
       branch, the clk_adc tree and their registers keep toggling, and
       ARMED draws 18.48% of full-load standard-cell power at tt.
     - medium
     - Fixed. Root gates for the ingress pipeline (``clk_ingress``) and the
       FIFO write side (``clk_adc_write``), from the breakdown in
       runs/011_power_breakdown.rst.
     - ``scripts/idle_ratio.sh``
   * - CR-1
     - The specification let transfers see the fabric reset from the second
       ``clk_fab`` edge after ``rst_fab_n`` falls. A pin that falls inside the
       setup window of edge 1 and resolves high is seen only after edge 3,
       so a register write at edge 3 is served with OKAY.
     - low
     - Fixed in the interface. The fabric is in reset from the third or
       fourth edge, and an address phase sees the state from before its
       edge.
     - ``+test=reset_fab`` (pin falling at random phase, transfers at edges
       1 to 5)
   * - CR-2
     - The port table gave ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 during
       reset. A transfer in the fabric reset gets ERROR, a window read in
       flight can hold ``ahb_hreadyout`` low for four cycles with the pin
       low, and both are unknown until the first ``clk_fab`` edge.
     - low
     - Fixed in the interface (note 1 of the AHB port table).
     - ``+test=reset_fab``; four-state reset simulation
   * - CR-3
     - The interface allowed a window access ended by a fabric reset to take
       2 to 5 cycles, where the RTL gives 3 to 5, so a bench written to it
       would pass a window cut after one cycle.
     - low
     - Fixed in the interface: 3 to 5 cycles.
     - ``+test=reset_fab`` (window read in each data-phase cycle)
   * - CR-4
     - The Units table still named three root gates and two clocks for
       ``u_ingress``, and the Clocking section said the beat register loads at
       every passed edge, which it does only with a word shown.
     - low
     - Fixed in the specification.
     - none (text)
   * - CR-5
     - A fabric reset seen at the edge that ends data-phase cycle 4 of a window
       read cleared the bridge's read-data register, while the front end
       ended the read with OKAY in cycle 5, so the manager took 0 as data.
     - high
     - Fixed. The read-data register has no reset.
     - ``+test=reset_fab`` (read data checked with every OKAY)
   * - CT-1
     - Chains are stitched before the clock tree, so they pass from one copy
       of the CFAR or engine gate to another with no lockup latch (134 such
       hops counted on the earlier placement), while the specification asks
       for a latch wherever a chain moves to another gated branch.
     - medium
     - No latch added. The copies count as one gated branch with their RTL
       gate: they share the trunk to the hub and the routed balance keeps
       them within one 0.21 ns step, so shift hold on these hops is closed
       by the hold repair at all corners. The specification now says so
       (section Scan).
     - sign-off hold in ``shift`` at ss, tt and ff; ``scripts/scan_shift.sh``
   * - CT-2
     - The route step held the long clock nets to met4 and met5 with a
       command that only the router has, so the step stopped under OpenROAD.
     - medium
     - Fixed. The command moved into a router hook in ``tools/``; without it
       the nets keep their wide rule and the router picks their layers.
     - none (script)
   * - CT-3
     - The integration notes still gave the clock arrivals of release 1.0
       (3.656 ns mean at ss). A chip balanced against them would clock the
       block about 1 ns early and take that from hold at the AHB and
       detection inputs, whose minimum input delay is 0 ns.
     - medium
     - Fixed. The notes and the README give the arrivals of the released
       layout (release 2.0, run f10), which the hand-off constraints also
       carry.
     - ``make handoff``, ``scripts/check_handoff_timing.tcl``
   * - CT-4
     - The run records named by the change and the run table rows were
       missing, the figures came from the flow's extraction only, and the
       pending row was removed before a whole sign-off run, with no
       equivalence run on a netlist with gate copies.
     - medium
     - Fixed. Run records 014 to 016 and the run table hold the figures;
       the whole sign-off run and the own checks, routed equivalence
       included, ran on the release layout.
     - ``make signoff`` (runs/017_release_1_1.rst)
   * - CT-5
     - Registers outside the units join the nearest unit bit by bit, so
       counters and buses of ``u_cfar`` are split over two or three copies,
       and registers read by every lane sit on one copy.
     - low
     - No change. Paths between copies are timed like any other, and the
       copies lie within one balance step; setup and hold are met at every
       corner in sign-off.
     - sign-off slack, hold at ff
   * - CT-6
     - The specification gave ``clk_core`` ten gates; with NUM_BFLY = 2 there
       are nine.
     - low
     - Fixed in the specification.
     - none (text)
   * - CT-7
     - The Floorplan section still put the AHB slave at the north edge,
       which the placement blockage no longer allows.
     - low
     - Fixed in the specification, with the AHB budgets that cover the
       distance.
     - sign-off port timing
   * - BR-1
     - The interface gave ``CFAR_CFG`` a reset value of 0x0000C012, while the
       reference model's default and the RTL use 0x00004012 (``ALPHA`` 4.0),
       so a bench written to the interface failed its register check.
     - low
     - Fixed in the interface: 0x00004012. The scenes of the test cases set
       0x0000C012 themselves.
     - ``+test=registers`` (reset values)
   * - BR-2
     - The interface's register map, which the short-range part shares, gave
       ``CFAR_CFG`` the field ``MIN_RANGE`` of release 2.3, while release 4.0
       is not changed and reads 0 there. A 64-bin bench written from the text
       would expect the field.
     - low
     - Fixed in the interface: the short-range part has no ``MIN_RANGE``.
     - 64-bin ``+test=registers`` (field mask without bits 22:16)
   * - RL-1
     - The CFAR window controls (``mask_upper``, ``lane_first`` and the
       others) had one copy for all four lanes. It was placed near the clock
       hub, so launch and capture of the 11 ns lane adder paths parted at the
       root of the tree, and their setup at ss moved between +0.21 and
       +1.27 ns with the leaf cuts alone.
     - medium
     - Fixed in the specification (section CFAR) and the RTL: each lane
       registers its own copy, under the lane's own gate copy.
     - every bench run with CFAR; sign-off equiv and rtl; the setup of these
       paths on two layouts that differ only in the leaf cuts (run record 018)
   * - RL-2
     - Software learns that a snapshot's detections were capped only by
       reading ``LAST_RESULT`` after every ``DONE``. ``CAPPED``
       (``IRQ_STATUS[4]``, ``IRQ_ENABLE[4]``) must be set with ``DONE`` when
       the trailer counts dropped detections and never without it, must
       clear on ``rst_fab_n`` while set, must give ``DONE`` and ``CAPPED``
       both or neither when ``rst_core_n`` falls between the trailer and the
       fabric edge that takes its event, and must stay set when a write of 1
       meets the edge that sets it.
     - medium
     - Added in the interface (sections Registers, Interrupt and Where
       requests meet) and, as a metal ECO of release 1.2, in a patch of the
       register file; in release 2.0 it is ordinary RTL. The register file reads the dropped count from the
       core's ``LAST_RESULT``, which takes the trailer at the edge that raises
       the ``DONE`` event, and a core reset clears both together.
     - ``+test=registers`` (cap of 1 on the dense case, a snapshot at its cap,
       ``rst_fab_n`` with ``CAPPED`` set, ``rst_core_n`` 1.5 ns after the
       trailer and 1.5 ns before the fabric edge, a write of 1 at the setting
       edge and one edge later); every other run checks ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` with bit 4 against the testbench's model
