Where the held write copy's power goes
======================================

Releases 2.1 and 3.1 hold each bank's write address, data and select in
registers of the crossbar, which load in every cycle on a copy of the cube
gate for each column. Run records 026 and 027 showed that the held copy
saved power on the SRAM pin nets and gave much of it back in the crossbar,
by unit only.
Before the RTL of the second power round is judged, we split that cost by
the parts of the write path, on the routed layouts of all four releases and
with the idle check's own activity. Nothing in the design or the flow was
changed for these runs.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - run
     - release, outline
     - routed layout (DEF sha256)
     - activity
   * - d20
     - 2.0, mission
     - f10 (88cabf66cc43...)
     - the idle check of f10's build
   * - d21
     - 2.1, mission
     - f12 (be4eaf19e640...)
     - the idle check of f12's build
   * - d30
     - 3.0, compact
     - r6 (88148406295a...)
     - the idle check of r6's build
   * - d31
     - 3.1, compact
     - f13 (365084df591f...)
     - the idle check of f13's build

Each activity pair was simulated on the netlist of its own layout (the idle
check's log names that netlist, with the same date as the DEF and SPEF), its
files are newer than the layout, all pins are annotated, and the standard-cell
totals are those of run records 025 and 027 to the microwatt. Every breakdown
is ``make power-breakdown`` at tt with ``FINAL_LAYOUT``, ``CHECK_DIR`` and
``BREAKDOWN_DIR`` set, ``HELD_WRITE=no`` for releases 2.0 and 3.0, on 4
threads. Each took under 2 minutes. The runs were made with the working tree
that became commit f6d1bd0, which differs from it in one comment, and run
d21 made again on the commit gave the same reports byte for byte.

Method
------

``scripts/power_breakdown.tcl`` now writes ``power_detail.rpt`` beside the
breakdown by unit. Every group is found by a walk of the netlist:

* Held registers: the crossbar's ``write_address``, ``write_data``,
  ``write_csb``, ``window_owns`` and ``engine_choice`` registers (376 on both
  outlines). Their clock pins are measured with every other pin quiet, as the
  breakdown already did for each register group.
* Held clock: every gate and buffer whose registers are all held registers
  (scan lockup latches aside). On releases 2.1 and 3.1 this finds the column
  copies ``u_cube_clkgate.u_cell_held_west`` and ``_held_east`` with their
  roots, middles and leaves (41 and 44 buffers). On the RTL of commit 6702a44
  it finds the 16 gates ``u_xbar.gen_held[B].u_address_clkgate`` and
  ``u_data_clkgate``.
* Select and keep logic: the logic in front of the held registers' data pins,
  and in front of the enables of their own gates. A cell counts here when its
  inputs reach back to a crossbar register or to more than one unit. The rest
  of that cone computes the engine results and the ingress and window values
  of the next cycle. Without held registers the same split is made in front
  of the SRAM write pins, which then includes the pin buffers.
* Wires: the switching power of the nets that leave a unit's result logic for
  the select logic (with the repeaters behind them), and of the nets from the
  held registers' outputs through the window's data select and the pin
  buffers to ``addr0``, ``din0`` and ``csb0``. Switching power counts the
  wire and the pins that it drives.
* Delay cells: each chain of ``clock_delay`` and ``routed_clock_delay`` cells
  is followed to the root that it delays.
* Read data: the logic that the SRAMs' ``dout1`` pins drive, up to the read
  registers (``slot_data``), with the rate on ``dout1`` read from the
  activity file.

The script stops on a layout without held registers unless ``HELD_WRITE=no``
is given, on held registers when it is, on a missing gate, select cone,
engine wire, SRAM pin or ``dout1`` pin, on a delay cell that drives more than
one pin, and on a ``dout1`` line of the activity file that it cannot read.

Full load
---------

The write path from the engine results to the SRAM write pins, standard
cells at tt in the idle check's full-load window, in mW. The row in italics
overlaps the wire row above it and is left out of the sum.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - part of the write path
     - 2.0 (f10, d20)
     - 2.1 (f12, d21)
     - 3.0 (r6, d30)
     - 3.1 (f13, d31)
   * - wires from the engine results, with repeaters
     - 0.918
     - 0.896
     - 1.021
     - 0.950
   * - *engine result logic in front of the select, cells and nets*
     - *0.332*
     - *1.364*
     - *0.358*
     - *1.397*
   * - select logic (2.0, 3.0: into the SRAM pins; 2.1, 3.1: select and
       keep), cells
     - 1.234
     - 0.689
     - 1.236
     - 0.699
   * - the same, wires
     - 8.321
     - 1.893
     - 6.704
     - 1.885
   * - held registers, all pins
     - none
     - 2.105
     - none
     - 2.042
   * - of which clock pins
     - none
     - 1.496
     - none
     - 1.496
   * - column copies of the cube gate
     - none
     - 0.020
     - none
     - 0.020
   * - clock tree below the copies
     - none
     - 1.582
     - none
     - 1.708
   * - delay cells ahead of the copies' roots
     - none
     - 0.030
     - none
     - 0.031
   * - wires from the held registers to the SRAM write pins
     - none
     - 3.868
     - none
     - 3.151
   * - window data select and pin buffers behind the held registers, cells
     - none
     - 0.520
     - none
     - 0.500
   * - write path in all
     - 10.472
     - 11.602
     - 8.961
     - 10.985
   * - standard cells in all
     - 48.758
     - 47.574
     - 46.853
     - 45.632

The wires from ingress and the window draw 0.0001 mW or less at full load,
where both are idle, and are left out. Against the releases before them:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - release 2.0 to 2.1 and 3.0 to 3.1, full load, mW
     - mission (f10 to f12)
     - compact (r6 to f13)
   * - saved on the SRAM pin side (select and pin wires against the held
       registers' pin wires and cells)
     - 5.17
     - 4.29
   * - given back: select and keep logic
     - 2.58
     - 2.58
   * - given back: held registers (clock pins 1.50)
     - 2.11
     - 2.04
   * - given back: column copies, their tree and delay cells
     - 1.63
     - 1.76
   * - write path, net
     - +1.13
     - +2.02

From ``power_detail.rpt`` of run d21::

    held registers, clock pins                                          376 clock        0.0000    1.4961
    held clock tree below the gates                                      41 total        0.0000    1.5818
    held select and keep logic, cells                                  2696 cell         0.0001    0.6890
    held select and keep logic, wires                                  2696 switching    0.0009    1.8928
    wires, u_engine to the held registers                               217 switching    0.0001    0.8524
    wires, held registers to the SRAM write pins                       1794 switching    0.0016    3.8682

By unit
-------

``make power-breakdown`` by unit, full load and ARMED, in mW. Logic counts to
the unit of the nearest register, SRAM or output that it drives.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group, full load
     - 2.0 (f10, d20)
     - 2.1 (f12, d21)
     - 3.0 (r6, d30)
     - 3.1 (f13, d31)
   * - logic into the SRAM pins (``u_cube``)
     - 11.525
     - 5.148
     - 9.594
     - 4.219
   * - engine logic
     - 10.399
     - 10.374
     - 10.634
     - 9.902
   * - engine registers
     - 9.282
     - 7.809
     - 9.186
     - 7.768
   * - crossbar logic
     - 1.015
     - 4.977
     - 1.404
     - 5.004
   * - crossbar registers
     - 2.692
     - 4.688
     - 2.824
     - 4.613
   * - clock, engine branch
     - 3.958
     - 4.306
     - 4.022
     - 3.998
   * - clock, cube branch
     - 3.055
     - 5.093
     - 2.797
     - 4.749
   * - clock, SRAM port gates
     - none
     - 0.145
     - none
     - 0.145
   * - CFAR logic, with the CFAR clocks stopped
     - 1.985
     - 0.914
     - 2.391
     - 0.998
   * - clock, ``clk_core`` trunk and ungated branch
     - 1.260
     - 1.048
     - 1.064
     - 1.222
   * - clock, ``clk_fab`` and ``clk_adc``
     - 0.836
     - 0.475
     - 0.634
     - 0.533
   * - sequencer and ingress registers
     - 1.252
     - 1.251
     - 1.251
     - 1.252
   * - ingress and sequencer logic
     - 0.626
     - 0.805
     - 0.752
     - 0.759
   * - other groups
     - 0.872
     - 0.540
     - 0.299
     - 0.470
   * - standard cells in all
     - 48.758
     - 47.574
     - 46.853
     - 45.632

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group, ARMED
     - 2.0 (f10, d20)
     - 2.1 (f12, d21)
     - 3.0 (r6, d30)
     - 3.1 (f13, d31)
   * - clock, ``clk_core`` trunk and ungated branch
     - 1.260
     - 1.048
     - 1.064
     - 1.222
   * - of which delay cells ahead of ungated roots
     - 0.036 (9)
     - 0.047 (12)
     - 0.045 (11)
     - 0.039 (10)
   * - clock, ``clk_fab`` and ``clk_adc``
     - 0.837
     - 0.475
     - 0.634
     - 0.533
   * - clock, root muxes and gates
     - 0.044
     - 0.055
     - 0.044
     - 0.055
   * - sequencer and ingress registers
     - 1.252
     - 1.251
     - 1.251
     - 1.252
   * - ingress and sequencer logic
     - 0.621
     - 0.683
     - 0.746
     - 0.742
   * - other groups
     - 0.057
     - 0.058
     - 0.057
     - 0.057
   * - standard cells in all
     - 4.071
     - 3.570
     - 3.796
     - 3.861

The delay cells count to the branch they delay, with the count of cells in
parentheses. In ARMED only the delay cells ahead of the ungated roots
(``clk_core_ungated``, ``clk_adc_ungated`` and the ``clk_fab`` trunk) run.
The write path draws 0.002 mW in ARMED in releases 2.0 and 3.0 and 0.008 mW
in releases 2.1 and 3.1, most of it the clock pins of the column copies,
which count to the root muxes and gates.

Delay cells of the balance
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - delay cells, cells and full-load mW
     - 2.0 (f10, d20)
     - 2.1 (f12, d21)
     - 3.0 (r6, d30)
     - 3.1 (f13, d31)
   * - ahead of ungated roots
     - 9, 0.036
     - 12, 0.047
     - 11, 0.045
     - 10, 0.039
   * - ahead of SRAM roots and spines
     - 1, 0.010
     - 28, 0.217
     - 2, 0.019
     - 31, 0.239
   * - ahead of the column copies' roots
     - none
     - 4, 0.030
     - none
     - 4, 0.031
   * - ahead of other gated roots
     - 5, 0.020
     - 6, 0.010
     - 6, 0.021
     - 3, 0.019
   * - in all
     - 15, 0.066
     - 50, 0.304
     - 19, 0.085
     - 48, 0.328

Read data behind ``dout1``
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - logic driven by ``dout1``, up to the read registers
     - 2.0 (f10, d20)
     - 2.1 (f12, d21)
     - 3.0 (r6, d30)
     - 3.1 (f13, d31)
   * - cells
     - 1,278
     - 1,248
     - 1,247
     - 1,169
   * - full load, mW
     - 0.509
     - 0.594
     - 0.899
     - 0.644
   * - share of the standard cells at full load
     - 1.04%
     - 1.25%
     - 1.92%
     - 1.41%
   * - ARMED, mW
     - 0.0001
     - 0.0001
     - 0.0002
     - 0.0001

::

    d20  load: dout1 0.496 transitions a pin a clk_core cycle in the file, read register data pins 1.063, 1623 input pins behind dout1 without activity
    d21  load: dout1 0.496 transitions a pin a clk_core cycle in the file, read register data pins 1.477, 1599 input pins behind dout1 without activity

The power analysis gives the ``dout1`` nets no activity, though the activity
file holds it (``dout1[0]`` of bank 0 has 2,442 transitions in the full-load
window of run d21), and neither ``set_power_activity`` nor an annotation of
the loads changed that. The cells behind ``dout1`` are therefore counted from
the second level on, and 1,518 to 1,623 of their input pins carry no
activity. The figures above are the ones the idle check counts, and they are
lower than the logic's real share by an amount that we did not measure.

What the figures say
--------------------

* The held copy gave back 6.3 mW at full load on the mission outline and 6.4
  mW on the compact one, not the 8 mW of the unit table, and it saved 5.2
  and 4.3 mW on the SRAM pin side. The write path as a whole costs 1.1 and
  2.0 mW more than in releases 2.0 and 3.0.
* Half of the give-back is clock: 1.50 mW in the held registers' clock pins,
  1.58 and 1.71 mW in the column copies' trees and 0.03 mW in their delay
  cells. This is the part that the gated groups of the next RTL address,
  whose registers are clocked only in the cycle before a write to their
  bank.
* The select and keep logic takes 2.58 mW on both outlines, 73% of it in the
  switching of its own nets (1.89 mW). The wires from the engine results do
  not grow (0.92 to 0.90 and 1.02 to 0.95 mW), so the cost of moving the
  results in every cycle lies behind the select, on the nets into the held
  registers and the keep path, and not on the engine's result nets.
* About 1.0 mW of the crossbar logic's rise in the unit table is the engine's
  own result logic (the squarer's final adders and the magnitude select,
  0.33 to 1.36 mW), which now drives crossbar registers because the
  butterflies' output registers went (engine registers 9.28 to 7.81 mW). The
  unit table counts it to the crossbar.
* The balance's delay cells cost 0.30 and 0.33 mW at full load in releases
  2.1 and 3.1, against 0.07 and 0.09 mW before, and 28 and 31 of them stand
  ahead of the SRAM spines. Ahead of the ungated roots, which run in ARMED,
  there are about as many as in releases 2.0 and 3.0 (0.047 against 0.036
  mW, 0.039 against 0.045 mW).
* The compact outline's ARMED excess over release 3.0 (0.065 mW) is therefore
  not in delay cells. The ungated ``clk_core`` tree draws 0.158 mW more, the
  ``clk_fab`` and ``clk_adc`` trees 0.101 mW less, and the column copies' own
  clock pins 0.011 mW more.

Check on the next RTL
---------------------

Run s22 is the script on the synthesized netlist of commit 6702a44 (``make
synth THREADS=4``), written to DEF without placement, with a SPEF of one net.
The idle check built its bench on that netlist and stopped at the workload
(below), so its two activity runs were made by hand with the check's own
arguments and windows::

    held clock gate u_xbar.gen_held[0].u_address_clkgate.u_cell
    ...
    held clock gate u_xbar.gen_held[7].u_data_clkgate.u_cell
    16 held clock gates and 0 buffers below them
    select logic: 1769 cells, source logic: 1140 cells, result wires: u_seq 30, u_ingress 242, ports 6, u_engine 191, u_clkrst 3
    PASS  the groups hold every instance and sum to report_power's standard-cell total in both windows

It shows that the groups are found on the new RTL. Its power figures have no
wires and no clock tree and are not a measurement of release 2.2. The
locked workload fails on that netlist in the idle check's simulation (``BENCH
FAIL workload: 146 errors``, wrong detections and cube words from the first
snapshot on), while ``make bench`` passes on the same RTL (12 passed). We did
not find the cause. The netlist has a second gate level in front of the held
registers, which a zero-delay simulation can order after the registers that
feed them, and that is where the release 2.2 layout's idle check should be
looked at first.

Negative runs
-------------

The script was seen to stop on each of these inputs:

::

    FAIL  missing input .../neg_nospef/darter_rsp_tt.spef
    FAIL  no u_xbar.write_address register, though POWER_HELD_WRITE is yes
    FAIL  POWER_HELD_WRITE is no, but the layout has 376 held write registers
    FAIL  .../neg_saif/load.saif: line not understood:       (dout1\[5\] (T0 311685000) (T1 32796000) (TZ 0) (TX 0) (TB 0))

They are a layout folder without its tt SPEF, release 2.0's layout (f10)
without ``HELD_WRITE=no``, release 2.1's (f12) with it, and f12's activity
with the transition count taken off one ``dout1`` line.

Not measured
------------

* The first cells behind ``dout1``, as above.
* Where the select and keep cells stand. The split between the nets from the
  select to the held registers and the keep path back from them was not made.
* Cells that feed both the held registers and other logic count fully to the
  select group.
* SRAM power. Every figure here is standard cells, from the macro's
  typical-only views and the idle check's windows, and is an estimate.
