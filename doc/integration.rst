=============================
Darter-RSP integration notes
=============================

Darter-RSP is delivered as one hard block, ``darter_rsp``, on sky130hd.
Release 2.0 is the 100 MHz grade of the block. These notes give what the chip
level must provide and what it can expect from the block. Ports and their
behaviour are specified in Darter-RSP interface, and the design behind them in
Darter-RSP specification. Every figure names the run that measured it. Run
f10 is the whole sign-off run of commit 8b25eb9 and its own checks
(runs/021_release_2_0.rst), on the layout that ``make gds`` builds from that
commit and, unchanged, from the release 2.0 commit c658940 (run r5).

Views
=====

``make handoff`` writes the views into ``build/handoff/`` from the final
database. They read without the sign-off installation and without any other
file of the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``darter_rsp.gds``
     - the routed block with the cell and SRAM layouts merged, pin shapes on
       the pin datatype as well as the drawing datatype
   * - ``darter_rsp.lef``
     - abstract of the block, signal pins by edge, supply pins on met5
   * - ``darter_rsp_CORNER.lib``
     - functional timing view for each of ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
   * - ``darter_rsp.v``, ``darter_rsp_supplies.v``
     - the routed netlist with the scan chains stitched, without and with
       supply pins
   * - ``darter_rsp_CORNER.spef``
     - extracted parasitics for each corner
   * - ``darter_rsp_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift`` at each corner
   * - ``darter_rsp_clock_arrivals.csv``
     - mean clock arrival at the registers of each clock, mode and corner
   * - ``manifest.txt``
     - size and sha256 of every view, and the sha256 of the layout and of the
       constraints that they came from

The constraints are written by the timer from the final database, one session
for each mode and corner. The block's own constraints measure the AHB,
detection and scan budgets from the mean clock arrival at the registers. In
the hand-off files each such delay names the register nearest that mean as its
``-reference_pin``, which is how sign-off times it. A plain delay from the
mean alone read input hold up to 0.13 ns better than sign-off.

Each timing view is written in a session of its own with only its corner's
cell library loaded, from that corner's functional constraints without
``set_driving_cell``. The views hold no OCV derate, so the chip applies its
own. The model writer applies an exception that starts at an input and leaves
out one that names only its end. ``make check-handoff-exceptions`` traces
every exception of both modes to the ports that it reaches:

* The FIFO pointer and word bounds reach no port.
* The reset and ``scan_in`` bounds (10 ns, no hold) reach those inputs. The
  views carry setup arcs for them and no hold arc.
* The ``scan_out`` bound reaches ``scan_out``. Its early arcs are taken out
  of the views. The late arcs include the clock insertion, so they are longer
  than the bound's path.
* The shift exceptions are carried in the shift constraints only, since no
  shift timing view is written.

Integrator's checks
-------------------

``make check-handoff`` reads only the views, the kit's Liberty and the SRAM's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - what it holds the views to
   * - ``check-handoff-netlist``
     - the netlist has the cells and connections of the routed DEF, and eight
       chains run from ``scan_in[i]`` to ``scan_out[i]`` through every scan
       flip-flop once, balanced to within 5%
   * - ``check-handoff-timing``
     - a fresh timing session for each mode and corner reads the netlist, the
       SPEF and the hand-off constraints, and the worst setup and hold slack of
       both modes at ss and ff lie within 2% of the mode's period of
       sign-off's
   * - ``check-handoff-ports``
     - the LEF and Liberty in a wrapper (``tests/cases/darter_rsp_wrapper.v``)
       at each corner, timed against the port budgets with 5% OCV
   * - ``check-handoff-exceptions``
     - the exception list above; an exception that reaches a port and is not
       carried fails
   * - ``check-handoff-corners``
     - every delay arc of every output, read at zero input slew and 10 fF,
       is faster at tt than at ss and faster at ff than at tt, so that no
       view carries a slower corner's clock-to-output

Each check was seen to fail on a damaged view: a SPEF without one net, a
missing SPEF, a sign-off report without its hold figure, a doubled
clock-to-output arc on ``det_valid``, an early arc put back on ``scan_out``,
and a scan input moved to another flip-flop. The corner check failed on a
fast view copied from the slow one, on one ``irq`` arc of the fast view
raised to the slow view's value, on a missing view and on an unreadable
number.

On the views of release 2.0 (run f10) the corner check compared 292 delay
tables of each view. The largest ratio was 0.535 from ss to tt and 0.656 from
tt to ff (both at ``scan_out[2]``).

On the released layout (run f10) the timing check read the functional setup
and every hold figure within 0.025 ns of sign-off at ss and ff (func ss setup,
0.272 against 0.293 ns) and the shift setup within 0.165 ns, against 0.2 ns
in func and 0.8 ns in shift, and the wrapper passed every port at every corner, the tightest
being AHB input hold at ff (0.208 ns at ``ahb_haddr[3]``).

Outline, pins and supply
========================

The die is 2,849.24 x 2,143.36 um (6,106,947 um2), with a core of 2,829.0 x
2,121.6 um at 45% starting utilization and the eight SRAMs in two columns
against the west and east edges. The die, the bank places, every pin's layer
and box, the order of the pins in the DEF and the spare cells are those of
release 1.2.1 (``make check-dropin`` on the final layout, run f10), so release
2.0 drops into its place. Pin positions in um from the lower left corner of
the die, all on met2 or met3 at the die edge:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - ports
     - position
   * - west
     - ``adc_valid``, ``adc_first``, ``adc_data[47:0]``
     - y 1,023 to 1,122, the middle west channel
   * - east
     - ``det_valid``, ``det_ready``, ``det_last``, ``det_data[31:0]``
     - y 1,076 to 1,122, the middle east channel
   * - north
     - AHB-Lite ports and ``irq``
     - x 744 to 2,105, most of them at x 1,210 to 1,447
   * - south
     - clocks, resets, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - x 1,275 to 1,575, the clocks at x 1,276 to 1,281
   * - west and east
     - ``VPWR``, ``VGND``
     - ends of the met5 straps

The block uses met1 to met5 for signals and met4 and met5 for its grid. The
chip grid joins the block at the met5 strap ends and routes no signal over it.
There is one supply pair at 1.8 V.

Clocks
======

``clk_core`` (100 MHz) and ``clk_fab`` (50 MHz) come from one PLL with their
rising edges aligned at the block's pins, because paths between them are timed
as single-cycle paths. ``clk_adc`` (40 MHz) is asynchronous to both.
``clk_scan`` (25 MHz) is used in shift only and drives every tree through the
scan muxes. Release 1.2.1 and earlier ran ``clk_core`` at 80 MHz and
``clk_fab`` at 40 MHz.

The chip's clock generator balances its branches against the insertion delay
of each tree, from the pin to the registers. The table gives the mean and the
latest register or SRAM clock pin of each tree (own clock check, run f10, flow
extraction).

.. list-table::
   :header-rows: 1

   * - tree
     - ss mean, latest
     - tt mean, latest
     - ff mean, latest
   * - ``clk_core``
     - 2.751, 2.905
     - 1.479, 1.572
     - 0.973, 1.033
   * - ``clk_fab``
     - 2.661, 2.804
     - 1.424, 1.497
     - 0.936, 0.984
   * - ``clk_adc``
     - 2.600, 2.648
     - 1.400, 1.426
     - 0.922, 0.940
   * - ``clk_scan`` (shift, ``clk_core`` tree)
     - 2.965, 3.119
     - 1.596, 1.689
     - 1.049, 1.110

The ``clk_core`` and ``clk_fab`` means lie 0.090 ns apart at ss, 0.056 ns at
tt and 0.037 ns at ff, and every tree meets the specification's 3.5 ns at
every corner. With sign-off's own extraction the mean arrival at the
port registers at ss is 2.764 ns on ``clk_core`` and 2.684 ns on ``clk_fab``
(run f10).

The hand-off constraints carry the mean arrival at the registers that the
port budgets count from, written by the timer for each mode and corner
(``darter_rsp_clock_arrivals.csv``, run f10):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - ss
     - tt
     - ff
   * - ``clk_core``, func
     - 2.753
     - 1.480
     - 0.972
   * - ``clk_fab``, func
     - 2.663
     - 1.424
     - 0.935
   * - ``clk_adc``, func
     - 2.603
     - 1.400
     - 0.921
   * - ``clk_scan``, shift
     - 2.950
     - 1.587
     - 1.044

Against the arrivals that the notes of release 1.2.1 carried (run f8 of
release 1.2, whose tree release 1.2.1 kept) the ``clk_core`` and ``clk_fab``
means moved by 0.03 ns at most at ss (``clk_core`` 2.723 to 2.753 ns,
``clk_fab`` 2.632 to 2.663 ns). The ``clk_adc`` mean moved from 2.286 to 2.603 ns at ss, and a chip
that times the AFE's clock against the block's registers must take the new
figure.

Port budgets
============

The budgets below come from Darter-RSP interface. The AHB and detection
budgets count from the mean clock arrival at the block's registers, so the
chip's clock generator must deliver the clock to the pin that much earlier
than to its own registers, or the budget shrinks by the difference. The ADC
budget counts from ``clk_adc`` at the pin, because the AFE sends its clock
with the data. The block's constraints drive every input with a
``sky130_fd_sc_hd__buf_4`` and load every output with 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - ADC
     - ``clk_adc`` at the pin
     - 11 ns, 1.5 ns
     -
   * - AHB-Lite and ``irq``
     - ``clk_fab``, mean arrival
     - 12 ns, 0 ns
     - 11 ns, 0 ns
   * - detections
     - ``clk_core``, mean arrival
     - ``det_ready`` 5.5 ns, 0 ns
     - 5 ns, 0 ns
   * - ``scan_in``, ``scan_out`` in shift
     - ``clk_scan``, mean arrival
     - 16 ns, 0 ns
     - 16 ns, 0 ns

Resets
======

Each reset pin is active low and may fall and rise at any time. It must be
held low for at least 200 ns with every functional clock running (Darter-RSP
specification, section Reset). At power-up all three are held low together.
A reset of one domain alone does this at the ports:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - at the ports
   * - ``rst_core_n``
     - ``det_valid`` falls within 4 ``clk_core`` edges and stays low until the
       next snapshot reaches CFAR; ADC beats are dropped; window accesses get
       ERROR; registers stay served and ``STATUS.CORE_RESET`` reads 1
   * - ``rst_fab_n``
     - from the third or fourth ``clk_fab`` edge after the pin falls until the
       second or third after it rises, every AHB transfer gets the two-cycle
       ERROR with no effect, and a window access in flight ends with it; the
       fabric registers return to their reset values and ``irq`` falls within
       4 edges; a snapshot in flight finishes
   * - ``rst_adc_n``
     - ADC beats are dropped; a partial snapshot in ACQUIRE is dropped and
       counted, with ``irq`` if enabled

A snapshot cut by ``rst_core_n`` in CFAR leaves the words already sent
without a trailer. The detection receiver is therefore reset with
``rst_core_n``, or drops the words ahead of each trailer beyond the trailer's
count of sent detections.

Where ``rst_fab_n`` is the bus reset (HRESETn), the manager is in reset too
and none of these transfers occurs. The AHB outputs are known from the first
``clk_fab`` edge with ``ahb_hready`` high.

Power
=====

Sign-off feeds each rail at the met5 strap ends on the west and east edges,
with 5 mW for each SRAM, and finds a static drop of 0.046% (0.831 mV) on VPWR
and 0.044% on VGND (run f10). The block so uses about 1.5% of the 3% limit, and
the chip grid's drop up to the strap ends may take the rest. The workload
draws 106.9 mW at 10 ns (run f10).

Hold buffers take 0.69% of the standard-cell area (450 cells, 3,746 um2),
against a limit of 8% (own check, run f10).

Five root clock gates stop the engine, the cube, CFAR, the ingress pipeline
and the FIFO write side when they have no work; the layout copies the CFAR
and engine gates once for each of their units. While the block is ARMED
between snapshots, standard cells draw 8.35% of their full-load power at tt
with the testbench's workload at 10 ns (4.07 mW against 48.76 mW, own check,
run f10), against the specification's 15%. The figure includes the leakage of
the spare cells.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - pin
     - shift
     - capture
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk_scan``
     - 25 MHz, on every tree
     - 25 MHz, on every tree
   * - ``rst_core_n``, ``rst_fab_n``, ``rst_adc_n``
     - held high
     - drive each domain directly, synchronizers bypassed

In functional use ``scan_mode`` and ``scan_en`` are tied low. In shift every
clock gate is open through its test enable and the SRAMs are deselected.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Synchronizer first
stages and the FIFO's Gray pointer synchronizers are not scanned.

.. list-table::
   :header-rows: 1

   * - chain
     - scan flip-flops
     - lockup latches
   * - 0, 4
     - 1,045 each
     - 0, 1
   * - 1, 2, 3, 5, 6, 7
     - 1,046 each
     - 0, 0, 0, 1, 1, 4

A lockup latch (``sky130_fd_sc_hd__dlxtn``) stands wherever a chain changes
tree or gated branch of the RTL; the layout's copies of one root gate count as
one branch (own hand-off netlist check, run f10). The two registers of
``CAPPED`` are scan flip-flops in the chains.

Spare cells
===========

From release 1.2 the block holds 60 clusters of spare cells (1,020 cells and
240 tie cells, 1.94% of the standard-cell area), 40 over the central band and
20 in the channels beside the banks, with every register and SRAM pin buffer
within 189 um of one (own spare-cell check, run f10). Release 2.0 uses none
of them, and they stand where release 1.2.1 has them. Their inputs are tied
low and their outputs are open, and they are not in the scan chains. A late
change of the block's function can then be made in its metal and via layers
only, which leaves the block's outline, pins and cell placement as they are. The kit and its rules are in Darter-RSP
specification, section Spare cells.

Release 2.0 after release 1.2.1
===============================

A chip that integrated release 1.2.1 takes release 2.0 in the same place:

* ``clk_core`` runs at 10 ns and ``clk_fab`` at 20 ns. The port budgets in
  ns, the reset length of 200 ns and the scan clock stay as they were.
* The outline, the pins, their order and the supply straps are those of
  release 1.2.1, and the LEF abstract is written from them.
* ``CAPPED`` (``IRQ_STATUS[4]`` and ``IRQ_ENABLE[4]``) behaves as in release
  1.2.1 (Darter-RSP interface, section Interrupt). Its two registers are now
  ordinary flip-flops of the register file and stand in the scan chains, so
  the chain lengths differ from release 1.2.1's.
* A snapshot period of 24,000 ``clk_core`` cycles is now 240 us (300 us at
  80 MHz), and processing ends within 16,000 cycles, 160 us, of the last
  sample. Acquisition of 2,048 beats at 40 MHz takes 5,120 cycles.
* The workload draws 106.9 mW (84.1 mW at 80 MHz), with 5 mW for each SRAM
  in place of 4 mW, and the static drop is 0.046% per rail.
* The block's worst hold slack is +0.046 ns (+0.068 ns in release 1.2.1),
  and hold buffers take 0.69% of the standard-cell area (0.09%).
* The ``clk_adc`` mean arrival at ss is 2.603 ns (2.286 ns), and the other
  trees moved by 0.03 ns at most.
* Every view is new: GDS, netlist, timing views, SPEF and constraints come
  from the release 2.0 layout, and the manifest gives the sha256 of each.
  The clock insertion figures above replace release 1.2.1's.

Compact outline (release 3.0)
=============================

Release 3.0 is the same block on a compact outline, for a chip with less room
than the mission's, and release 2.0 stays the part for the mission's outline.
Both are built from the same sources and the same synthesis, and the make
variable ``OUTLINE`` chooses between them. ``make handoff OUTLINE=compact``
writes the views of the compact layout into ``build/compact/handoff/``, with
the names and contents of section Views, and ``make check-handoff
OUTLINE=compact`` runs the integrator's checks on them. The compact outline
departs from the mission's 4:3 outline at 45% starting utilization by design
(Darter-RSP specification, section Compact outline).

These stay as in release 2.0:

* the ports, their names and behaviour (Darter-RSP interface), and the port
  budgets in ns
* the clocks (``clk_core`` 100 MHz, ``clk_fab`` 50 MHz, ``clk_adc`` 40 MHz,
  ``clk_scan`` 25 MHz), the timing targets, the reset length of 200 ns and
  the test pins
* the edge of every pin and the order of the pins along each edge
* one supply pair at 1.8 V, fed at the met5 strap ends on the west and east
  edges, with signals on met1 to met5 and the grid on met4 and met5

These differ:

* The die is 2,036.42 x 1,936.64 um (3,943,812 um2) with a core of 2,016.18 x
  1,914.88 um at 70.2% starting utilization. The bank columns stand 25 um in
  from the core edges and are pressed together.
* The pins are placed by region at an even pitch, in release 2.0's order, so
  their places differ from release 2.0's. The block is not a drop-in for
  release 2.0.
* The LEF abstract is written in the same way, with every layer in use
  blocked over the whole die, so the chip connects only at the signal pins
  and the met5 strap ends. Its outline and pin boxes are those of the compact
  layout.
* There are 70 met5 straps a rail, against 78.
* Every view is new. The clock arrivals, hold, power and IR-drop figures of
  the compact layout come from its own views
  (``build/compact/handoff/darter_rsp_clock_arrivals.csv``) and its own
  sign-off run with ``signoff/darter_rsp_compact.toml``. The figures in the
  other sections of these notes are release 2.0's.

Pin places of the compact outline, in um from the lower left corner of the
die:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - ports
     - position
   * - west
     - ``adc_valid``, ``adc_first``, ``adc_data[47:0]``
     - y 953.0 to 986.3 on met3, centred on the middle west channel (banks 1
       and 2)
   * - east
     - ``det_valid``, ``det_ready``, ``det_last``, ``det_data[31:0]``
     - y 946.2 to 992.5 on met3, centred on the middle east channel (banks 5
       and 6)
   * - north
     - AHB-Lite ports and ``irq``
     - x 973.6 to 1,062.8 on met2, over the middle of the central band
   * - south
     - clocks, resets, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - x 869.2 to 1,168.2 on met2, the clocks at x 870.1 to 874.7
   * - west and east
     - ``VPWR``, ``VGND``
     - ends of the met5 straps

The figures are pin centres. ``make check-pin-order
OUTLINE=compact`` holds the edges and the order of the pins to release 2.0's.

Estimates
=========

The SRAM has a typical-only Liberty view, which the block uses at every
corner with a 10% derate on its delays and checks. Every figure that involves
an SRAM arc at ss and ff (read and write paths, hold into the SRAM pins) is
therefore an estimate, and so are the power figures, which take 5 mW for
each SRAM at full load at 100 MHz.

Power recovery (releases 2.1 and 3.1)
=====================================

Releases 2.1 and 3.1 are releases 2.0 and 3.0 with less power, each a drop-in
for the release before it on its own outline. ``make`` builds them from main,
and releases 2.0 and 3.0 are built from their commits (c658940 and 264cfdf).
The design changes are those of Darter-RSP specification, section Power
recovery.

These stay:

* the ports, their behaviour cycle for cycle, the port budgets, the clocks,
  the reset length and the test pins
* the die, the bank places, every pin's edge, layer and order (``make check-
  dropin`` on the mission outline, ``make check-pin-order`` on the compact
  one) and the spare-cell kit
* one supply pair at 1.8 V fed at the met5 strap ends, signals on met1 to
  met5, and the hand-off views with their names and checks

These differ:

* Each SRAM clock pin is behind a clock gate of its own that passes only the
  edges of an access on its port. The gates are inside the block, so nothing
  changes at the chip level. In shift the gates are closed, so the SRAMs see
  no clock in scan shift, as they were already deselected there.
* The block draws 83.48 mW (release 2.1, run f12) and 82.52 mW (release 3.1)
  on the workload at tt by sign-off's estimate, against 106.91 and 104.95 mW.
  22.8 mW of the saving is SRAM clock power on the macro's typical-only
  Liberty view, which charges a deselected edge like a selected one. A chip
  power budget should take that part as an estimate until the macro's power is
  characterized per port.
* The static IR drop falls with the SRAM current, from 0.831 mV to 0.575 mV on both
  outlines (runs f12 and f13). Sign-off feeds every met5 strap of the block over its
  length, because each is a block pin, so the figure is the drop from the
  straps to the banks' supply pins and does not include the chip grid.
* Every view is new, and the clock arrivals, hold, timing and IR figures come
  from the new layouts' own runs. The Liberty views carry timing only, as
  before.

Second power round (releases 2.2 and 3.2)
=========================================

Releases 2.2 and 3.2 are releases 2.1 and 3.1 with less standard-cell power,
each a drop-in for the release before it on its own outline. ``make`` builds
them from main, and releases 2.1 and 3.1 are built from commit a4c028a. The
design changes are those of Darter-RSP specification, section Power
recovery, subsection Second round.

These stay:

* the ports, their behaviour cycle for cycle, the port budgets, the clocks,
  the reset length and the test pins
* the die, the bank places, every pin's edge, layer and order (``make
  check-dropin`` on the mission outline, ``make check-pin-order`` on the
  compact one) and the spare-cell kit
* the SRAM port gates, one supply pair at 1.8 V fed at the met5 strap ends,
  signals on met1 to met5, and the hand-off views with their names and checks

These differ:

* The block draws 80.62 mW (release 2.2, run f14) and 79.41 mW (release 3.2,
  run f15) on the workload at tt by sign-off's estimate, against 83.48 and
  82.52 mW. The standard cells at full load draw 41.26 and 40.14 mW and in
  ARMED 3.63 and 3.65 mW.
* The held write address and data of each bank load through clock gates of
  their own, and the butterflies' squarer is held at zero outside the
  magnitude stage. Both are inside the block. The 16 new gates pass the scan
  clock in shift. The scan ports stay, with 8 chains of 1,073 flip-flops
  (run f14).
* ``clk_core`` reaches its latest sink at 3.066 ns (mission) and 3.040 ns
  (compact) at ss with 0.450 and 0.483 ns of skew, against 3.322 and 3.065 ns
  in releases 2.1 and 3.1, which leaves 0.4 ns of insertion and 0.1 ns of
  skew under the limits for a later metal-only change. The clock arrivals
  that the hand-off constraints carry are the new layouts' own.
* Every view is new. The timing, hold and IR figures come from runs r9 and
  r10 on the release commit, and the Liberty views carry timing only, as
  before.

Short-range part (release 4.0)
==============================

Release 4.0 is a derivative for chips with less room: a short-range sensor
for rooms, whose AFE sends 64 samples per receiver per chirp. It is delivered
as its own hard block, ``darter_rsp_short``, so that it can stand in one
library beside ``darter_rsp``. Both are built from the same sources: the
define ``DARTER_SHORT_RANGE`` selects the 64-bin configuration, and ``make
... OUTLINE=short`` builds it into ``build/short/``. ``make handoff
OUTLINE=short`` writes its views into ``build/short/handoff/`` under the top's
name (``darter_rsp_short.gds``, ``.lef``, ``_<corner>.lib`` and so on), and
``make check-handoff OUTLINE=short`` runs the integrator's checks on them with
the wrapper ``tests/cases/darter_rsp_short_wrapper.v``.

These stay as in release 3.2:

* the ports, their names, widths, edges and the order of the pins along each
  edge (``make check-pin-order OUTLINE=short`` against release 3.2), the port
  budgets in ns, the register map and reset values except the ID
* the clocks (``clk_core`` 100 MHz, ``clk_fab`` 50 MHz, ``clk_adc`` 40 MHz,
  ``clk_scan`` 25 MHz), the reset length of 200 ns and the test pins, with 8
  scan chains
* one supply pair at 1.8 V fed at the met5 strap ends on the west and east
  edges, signals on met1 to met5 and the grid on met4 and met5

These differ:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 3.2 (``darter_rsp``)
     - release 4.0 (``darter_rsp_short``)
   * - samples per receiver per chirp
     - 128
     - 64
   * - beats per chirp and per snapshot
     - 512 and 2,048
     - 256 and 1,024
   * - snapshot period the part is built for
     - 24,000 ``clk_core`` cycles (240 us)
     - 12,000 ``clk_core`` cycles (120 us)
   * - processing, last beat to trailer
     - at most 16,000 cycles
     - at most 8,000 cycles
   * - ``ID`` register
     - 0x44525350
     - 0x44525353
   * - cube window
     - 0x4000 to 0x7FFF
     - 0x4000 to 0x5FFF, 0x6000 to 0x7FFF answer ERROR
   * - beats after the snapshot's last
     - dropped without a count
     - each counts one overrun and raises ``IRQ_STATUS.OVERRUN``
   * - bank macro
     - eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - die
     - 2,036.42 x 1,936.64 um, 3,943,812 um2
     - 1,630.24 x 1,857.76 um, 3,028,595 um2

Software tells the two parts apart by the ``ID`` register. An AFE left at 128
samples per chirp shows on the short-range part as a rising
``OVERRUN_COUNT``, one count for every beat after the 1,024th, with the
``OVERRUN`` interrupt. The pins are placed by region at an even pitch in
release 3.2's order, so their places differ from release 3.2's and the block
is not a drop-in for it:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - ports
     - position, in um from the lower left corner of the die
   * - west
     - ``adc_valid``, ``adc_first``, ``adc_data[47:0]``
     - y 910.9 to 943.5 on met3, centred on the middle west channel
   * - east
     - ``det_valid``, ``det_ready``, ``det_last``, ``det_data[31:0]``
     - y 903.4 to 949.6 on met3, centred on the middle east channel
   * - north
     - AHB-Lite ports and ``irq``
     - x 770.7 to 860.0 on met2, over the middle of the central band
   * - south
     - clocks, resets, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - x 665.9 to 964.9 on met2, the clocks at x 666.8 to 671.4
   * - west and east
     - ``VPWR``, ``VGND``
     - ends of the met5 straps

The figures are pin centres of run n1's layout. Every view is new. The clock
arrivals, hold, power and IR figures of the short-range part come from its
own views and its own sign-off run with ``signoff/darter_rsp_short.toml``
(Darter-RSP releases, section Release 4.0). The SRAM's views are typical only, as before,
so its power and the timing of paths through it are estimates.

Near-range gate (release 2.3)
=============================

Release 2.3 is release 2.2 with one register field more, ``MIN_RANGE`` in
``CFAR_CFG`` bits 22:16 (Darter-RSP interface, section Registers). A cell
below that range bin is never sent, which keeps the returns of the package,
the radome and the mounting out of the detection stream and from under the
cap. It is made as a change on release 2.2's routed layout, so it drops in
where release 2.2 stands:

* the same ports, pins, pin order, die, bank places and spare kit
  (``make check-dropin OUTLINE=eco`` against release 1.2.1, as for release
  2.2)
* the same clocks, modes, port budgets, resets, supplies and 8 scan chains.
  The 14 new flip-flops are on chain 7, which holds 1,087 in place of 1,073,
  so release 2.2's scan patterns must be generated again
* the same views under the same names, written by ``make handoff
  OUTLINE=eco`` into ``build/eco/handoff/``
* the same ``ID``, so software finds the field by writing it and reading it
  back (release 2.2 reads 0)

With ``MIN_RANGE`` at its reset value of 0 the block behaves as release 2.2
at every functional port, cycle for cycle. The timing and power figures of the views are
those of the release run named in the README.
