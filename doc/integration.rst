=============================
Darter-RSP integration notes
=============================

Darter-RSP is delivered as one hard block, ``darter_rsp``, on sky130hd. These
notes give what the chip level must provide and what it can expect from the
block. Ports and their behaviour are specified in Darter-RSP interface, and
the design behind them in Darter-RSP specification.

Views
=====

``make handoff`` writes the views into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the routed block with the cell and SRAM layouts merged, pin shapes on
       the pin datatype as well as the drawing datatype
   * - LEF
     - abstract of the block, signal pins by edge, supply pins on met5
   * - Liberty
     - one timing view for each of ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, written one corner per session in functional mode
   * - netlist
     - Verilog with and without supply pins, scan chains stitched
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - ``func.sdc`` and ``shift.sdc``, the block's own constraints by mode

The timing views rest on the SRAM's typical-only Liberty for the macro arcs,
with a 10% derate on the macros, so the SRAM-related figures at ss and ff are
estimates.

Outline and pins
================

The die is about 2,849 x 2,143 um, a 4:3 core at 45% starting utilization with
the eight SRAMs in two columns against the west and east edges. Pins are
grouped by interface:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - edge
     - ports
     - position
   * - west
     - ``adc_valid``, ``adc_first``, ``adc_data[47:0]``
     - middle west channel, between banks 1 and 2
   * - east
     - ``det_valid``, ``det_data[31:0]``, ``det_last``, ``det_ready``
     - middle east channel, between banks 5 and 6
   * - north
     - AHB-Lite ports and ``irq``
     - over the central band
   * - south
     - clocks, resets, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - near the centre
   * - west and east
     - ``VPWR``, ``VGND``
     - ends of the met5 straps

Signals route on met1 to met5. The block uses met5 for its own grid, so the
chip grid should join it at the met5 strap ends and route no signal over it.

Clocks
======

``clk_core`` (80 MHz) and ``clk_fab`` (40 MHz) must come from one PLL with
their rising edges aligned at the block's pins, because paths between them are
timed as single-cycle paths. ``clk_adc`` (40 MHz) is asynchronous to both.
``clk_scan`` (25 MHz) is used in shift mode only and drives every tree through
the scan muxes.

The block's trees are balanced so that ``clk_core`` and ``clk_fab`` have the
same insertion delay within 0.3 ns, at most 3.5 ns at every corner, to match
the clock generator's branches. The measured figures are in the README, with
the run that made them. Port budgets of the AHB and detection interfaces count
from the mean clock arrival at the block's registers. The ADC budget counts
from ``clk_adc`` at the pin, because the AFE sends its clock with the data.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay (max, min)
     - output delay (max)
   * - ADC
     - ``clk_adc`` at the pin
     - 11 ns, 1.5 ns
     - none
   * - AHB-Lite and ``irq``
     - ``clk_fab``, mean arrival
     - 12 ns, 0 ns
     - 11 ns
   * - detections
     - ``clk_core``, mean arrival
     - ``det_ready`` 5.5 ns, 0 ns
     - 5 ns

Resets
======

Each reset is active low and may be asserted at any time. It must be held low
for at least 200 ns with every clock running, because the synchronizers, the
FIFO's four-stage chain and the other domain's notice all need their clock
edges. ``rst_fab_n`` is the AHB reset and must be released just after a rising
``clk_fab`` edge, as the AHB protocol requires, since the AHB front end is
cleared by the pin itself. A manager must not address the block while
``rst_fab_n`` is low. What each reset alone does is given in Darter-RSP
interface, section Reset.

Test
====

With ``scan_mode`` and ``scan_en`` high, ``clk_scan`` drives every tree, all
clock gates are open, the reset synchronizers are bypassed by the reset pins
and the SRAMs are deselected. Eight chains of 1,043 or 1,044 flip-flops run
from ``scan_in[i]`` to ``scan_out[i]``, with lockup latches where a chain
changes tree or gated branch. Synchronizer first stages and the FIFO's Gray
pointer synchronizers are not scanned. In functional use both scan inputs
must be tied low.

Power
=====

One supply pair, ``VPWR`` and ``VGND``, at 1.8 V. The static IR drop limit of
3% per rail is met inside the block by sign-off with each rail fed at its met5
strap ends, so the chip grid's own drop adds to it and must be budgeted at
the chip level. The block is idle most of the time. In ARMED only ingress, the
sequencer, the fabric logic and the ungated ``clk_core`` tree toggle.
