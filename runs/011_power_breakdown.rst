Idle power by clock branch, register group and unit
===================================================

The idle ratio misses its limit on the final layout of commit 13fee79, which
is the layout of the third whole sign-off run (row f4 of the run table):
7.681 mW of standard cells in ARMED against 41.561 mW at full load, 18.48%
against 15% (runs/009_own_checks.rst). This run splits both figures, so that
new clock gates go where the ARMED power is. Nothing in the design or the flow
was changed for it.

The files in ``build/flow/final`` were written at 08:36 and 08:37, after that
commit (08:34) and before the next one. Commit 13fee79 changed only run
records against 9efdc78, which run 009 names, so both name the same design.
The activity is the one that ``scripts/idle_ratio.sh`` simulated on this
netlist for run 009 (``build/power/idle.saif`` and ``load.saif``, written at
08:56). Its build sum still matches the netlist, the bench and the options, so
the workload was not simulated again. The run, 3 minutes on 4 threads::

   make power-breakdown GATE_CANDIDATES="storage=u_ingress.u_fifo.storage; \
       datapath=$DATAPATH; storage and datapath=u_ingress.u_fifo.storage $DATAPATH; \
       all ingress=u_ingress.*"

where ``DATAPATH`` lists the ingress pipeline registers on ``clk_core``:
``partial_high``, ``partial_middle``, ``partial_low``, ``request_samples``,
``held_samples``, ``operand_data``, ``beat_data``, ``operand_weight`` and the
four ``*_beat`` registers, each under ``u_ingress``.

Method
------

``scripts/power_breakdown.tcl`` loads the layout at tt with the tt
parasitics, as ``idle_power.tcl`` does, and reads each window's activity in
turn. Every instance is put in one group and its power is taken from the
timer, and the groups must add up to ``report_power``'s standard-cell total
within 1%.

* Clock cells are found by following each tree from its port through buffers
  and inverters. The root muxes and the three ``sdlclkp`` gates in
  ``u_clkrst`` form one group, and each gate starts its own branch. The buffer
  that drives the gates is the ``clk_core`` trunk. Buffers of the ungated
  trees are split by the units of the registers below them, and "shared" ones
  serve more than one unit.
* Registers are grouped by unit (instance name) and by the branch that clocks
  them. The clock pin's share is the internal power left when every other pin
  of the register is made quiet.
* A logic cell counts to the unit of the nearest register, SRAM or output port
  that it drives. Logic that drives SRAM pins therefore counts to ``u_cube``.
  Logic that drives only scan pins counts to "scan and other".
* A candidate set stops its registers and every clock buffer whose registers
  all belong to the set. Buffers that also serve other registers are not
  counted, so the savings are for the present tree, without a rebuild.

Report lines::

   idle: activity from simulation on 188328 pins, 0 pins without
   idle: groups sum to 7.6810 mW, report_power gives 7.6810 mW of standard cells
   load: groups sum to 41.5614 mW, report_power gives 41.5608 mW of standard cells
   ARMED over full load: 7.6810 mW over 41.5608 mW, 18.48%
   PASS  the groups hold every instance and sum to report_power's standard-cell total in both windows

ARMED
-----

In mW at tt. Every register's power here is its clock pin's own, within
0.001 mW.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
     - share of ARMED
   * - clock, root muxes and gates
     - 6
     - 0.020
     - 0.3%
   * - clock, ``clk_core`` trunk
     - 1
     - 0.104
     - 1.4%
   * - clock, ``clk_core`` ungated, shared
     - 17
     - 0.479
     - 6.2%
   * - clock, ``clk_core`` ungated, ``u_ingress`` leaves
     - 30
     - 0.996
     - 13.0%
   * - clock, ``clk_core`` ungated, ``u_seq`` leaves
     - 9
     - 0.300
     - 3.9%
   * - clock, ``clk_core`` ungated, lockup leaf
     - 1
     - 0.022
     - 0.3%
   * - clock, engine, cube and CFAR branches
     - 374
     - 0.000
     - 0.0%
   * - clock, ``clk_fab``
     - 24
     - 0.301
     - 3.9%
   * - clock, ``clk_adc``, shared
     - 10
     - 0.158
     - 2.1%
   * - clock, ``clk_adc``, ``u_ingress`` leaves
     - 38
     - 0.670
     - 8.7%
   * - clock, ``clk_adc`` lockup leaf and ``clk_scan`` port buffer
     - 2
     - 0.010
     - 0.1%
   * - registers, ``u_ingress`` on ``clk_core``
     - 550
     - 1.749
     - 22.8%
   * - registers, ``u_ingress`` on ``clk_adc`` (FIFO)
     - 805
     - 1.280
     - 16.7%
   * - registers, ``u_seq`` on ``clk_core``
     - 180
     - 0.572
     - 7.5%
   * - registers, ``u_seq`` on ``clk_fab``
     - 211
     - 0.339
     - 4.4%
   * - registers, ``u_clkrst`` and lockup latches
     - 19
     - 0.035
     - 0.5%
   * - registers, ``u_cfar``, ``u_engine``, ``u_xbar`` (gated)
     - 6,615
     - 0.001
     - 0.0%
   * - logic, ``u_ingress``
     - 5,199
     - 0.384
     - 5.0%
   * - logic, ``u_seq``
     - 1,151
     - 0.255
     - 3.3%
   * - logic, other units
     - 30,929
     - 0.006
     - 0.1%
   * - fill, tap, decap and diode cells
     - 428,671
     - 0.000
     - 0.0%
   * - standard cells
     -
     - 7.681
     - 100%

No register output changes in the ARMED window. The simulator counts a signal
that is high when the dump starts as one transition, so the script counts a
register as toggling only from two transitions up, and none reaches that. The
only data activity comes from the testbench, which drives new random values
on the idle buses every cycle while ``adc_valid`` and ``ahb_htrans`` stay
idle:

.. list-table::
   :header-rows: 1

   * - input
     - bits
     - transitions in ARMED (74.3 us)
   * - ``adc_data``
     - 48
     - 70,925
   * - ``ahb_hwdata``
     - 32
     - 47,333
   * - ``ahb_haddr``
     - 16
     - 23,775
   * - ``ahb_hsize``
     - 3
     - 4,416
   * - ``adc_first``
     - 1
     - 1,495
   * - ``ahb_hwrite``
     - 1
     - 1,456

These inputs account for the logic of ``u_ingress`` and ``u_seq`` in ARMED
(0.64 mW, much of it in the port buffers). No clock gate removes it.

Full load
---------

In mW at tt. The full-load window covers the range, azimuth and elevation
passes, so the CFAR branch does not run in it either.

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - of which clock pins
     - share of full load
   * - clock, root muxes, gates and trunk
     - 0.138
     -
     - 0.3%
   * - clock, ``clk_core`` ungated
     - 1.797
     -
     - 4.3%
   * - clock, engine branch
     - 2.658
     -
     - 6.4%
   * - clock, cube branch
     - 1.866
     -
     - 4.5%
   * - clock, ``clk_fab``, ``clk_adc`` and ``clk_scan``
     - 1.139
     -
     - 2.7%
   * - registers, ``u_engine``
     - 7.321
     - 3.994
     - 17.6%
   * - registers, ``u_xbar``
     - 2.051
     - 1.408
     - 4.9%
   * - registers, ``u_ingress`` (both clocks)
     - 3.029
     - 3.029
     - 7.3%
   * - registers, ``u_seq`` (both clocks)
     - 0.912
     - 0.911
     - 2.2%
   * - registers, others
     - 0.042
     - 0.040
     - 0.1%
   * - logic, ``u_cube`` (SRAM pin drivers)
     - 9.011
     -
     - 21.7%
   * - logic, ``u_engine``
     - 8.035
     -
     - 19.3%
   * - logic, ``u_cfar``
     - 1.817
     -
     - 4.4%
   * - logic, ``u_xbar``
     - 1.059
     -
     - 2.5%
   * - logic, ``u_ingress``, ``u_seq`` and scan
     - 0.690
     -
     - 1.7%
   * - standard cells
     - 41.561
     -
     - 100%

The SRAMs add 35.49 mW at full load and 0.14 mW in ARMED. They are not
standard cells and are left out of the ratio. Their figures rest on the
typical-only SRAM model, so they are estimates.

Conclusion
----------

Everything that runs in ARMED is clock: the ungated ``clk_core`` branch, the
``clk_adc`` and ``clk_fab`` trees and the registers on them. The ingress unit
alone draws 4.70 mW of the 7.68 mW (registers and the buffers that serve only
them). For a ratio of 13% or less, ARMED must lose at least 2.28 mW if full
load stays as it is, and 2.62 mW if the same cells also stop in the full-load
window, where ingress is idle as well. Ratios from the script's candidate
sets:

.. list-table::
   :header-rows: 1

   * - stopped in ARMED
     - registers
     - clock buffers
     - mW saved in ARMED
     - ratio, ARMED only
     - ratio, both windows
   * - FIFO storage (``clk_adc``)
     - 784
     - 31
     - 1.790
     - 14.17%
     - 14.81%
   * - ingress pipeline (``clk_core``)
     - 508
     - 23
     - 2.374
     - 12.77%
     - 13.54%
   * - both of the above
     - 1,292
     - 54
     - 4.165
     - 8.46%
     - 9.40%
   * - every ``u_ingress`` register
     - 1,355
     - 68
     - 4.695
     - 7.18%
     - 8.10%

Neither gate alone reaches 13%. The FIFO storage on ``clk_adc`` and the
ingress pipeline on ``clk_core`` must both stop in ARMED, which gives about
8.5% to 9.4%. That leaves the FIFO pointers, the synchronizers, ``u_seq``, the
trunk and the shared buffers running, as they must to see the first beat and
serve the registers. Stopping the whole unit, pointers and synchronizers
included, would give only about one point more. Gating ``u_seq`` (1.40 mW with
its leaves) is not needed.

Not checked
-----------

* The savings count only buffers whose registers all stop. A tree rebuilt
  under the new gates will stop part of the 0.48 mW of shared ``clk_core``
  buffers and 0.16 mW of shared ``clk_adc`` buffers as well. It will also add
  the new gates' own power, which is small (the three muxes and three gates
  draw 0.020 mW together in ARMED).
* The ARMED logic power follows the testbench's random idle buses. An AFE that
  holds ``adc_data`` while ``adc_valid`` is low would lower it. That was not
  simulated.
* The clock pin share assumes that a register's other pins, quiet at their
  own duty, draw nothing. The cell views give no separate clock pin figure.

The check was seen to fail. With the ARMED activity cut to its first 13 MB
(``build/breakdown/negative/idle_truncated.saif``) it stopped with
``FAIL  idle activity could not be read: STA-0169`` and exit code 1, and with a
missing full-load file it stopped with ``FAIL  missing input``. The run table
gets no row, because it records flow runs and this run built no layout.
