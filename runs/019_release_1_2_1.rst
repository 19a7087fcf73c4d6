Release 1.2.1
=============

Release 1.2.1 adds the ``CAPPED`` interrupt (``IRQ_STATUS[4]``,
``IRQ_ENABLE[4]``, review row RL-2) to release 1.2 as a metal ECO (commit
63983ba). The sources and flow of release 1.2 rebuild its routed database,
``eco/capped_irq.patch`` changes a copy of the RTL, model and bench, and
``eco/capped_irq.tcl`` builds the change from spare cells on the routed
database.

The change
----------

The register file sets ``CAPPED`` in the cycle in which it takes the
``DONE`` event, when bits 26:14 of the core's ``LAST_RESULT`` are not zero.
The core takes the trailer into ``LAST_RESULT`` at the edge that raises the
event, so no new crossing and no core register is needed, and a core reset
clears the event and ``LAST_RESULT`` together. In gates the change is two
registers with synchronous reset, 29 gates and two buffers: the 13-bit OR of the dropped
count (four ``or4``), the decodes of ``IRQ_STATUS`` and ``IRQ_ENABLE`` from
the registered index, the clear and write terms, the ``irq`` term and the
read-back term ahead of the ``ahb_hrdata[4]`` port buffer, which keeps the
window's read data when a window access is active. The irq term and the
window select reach far spares from small base drivers, so each passes a
spare buffer near its driver; sign-off's first run of the change found
both drivers over their slew or capacitance limits without them (below).

The script finds the base nets from registers that synthesis keeps by their
RTL names (``reg_index``, ``reg_active``, ``reg_write_phase``,
``window_active``, ``irq_event[0]``, ``last_result[26:14]``, ``irq``), the
fabric reset at the test-mode mux behind its synchronizer, and the port nets
behind the ``ahb_hwdata[4]`` and ``ahb_hrdata[4]`` buffers, and stops if any is
missing or ambiguous. Each gate takes the free spare of its type nearest to
the cells that it connects. The two registers join the ``clk_fab`` leaf of
``IRQ_STATUS[0]``, in the ungated fabric branch.

.. list-table:: Spare cells taken, by cluster (gate names of the script)
   :header-rows: 1
   :widths: 20 10 70

   * - cluster
     - cells
     - gates
   * - ``spare_x02_y03``
     - 1
     - ``dropped_high``
   * - ``spare_x02_y04``
     - 13
     - ``write``, ``status_high_n``, ``status_low_n``, ``select_status``, ``enable_high_n``, ``enable_low_n``, ``write_status``, ``dropped_low``, ``capped_set``, ``capped_enable`` (register), ``fab_reset_low``, ``irq_repeat``, ``window_repeat`` (buffers)
   * - ``spare_x02_y05``
     - 8
     - ``capped_or``, ``capped_next``, ``capped`` (register), ``enable_next``, ``capped_irq_n``, ``capped_irq``, ``irq_or``, ``status_read``
   * - ``spare_x02_y06``
     - 4
     - ``clear_n``, ``capped_hold``, ``enable_mux``, ``read_or``
   * - ``spare_x02_y07``
     - 1
     - ``read_mux``
   * - ``spare_x03_y03``
     - 1
     - ``dropped_any``
   * - ``spare_x03_y04``
     - 5
     - ``select_enable``, ``dropped_mid``, ``write_enable``, ``enable_read``, ``capped_read``

The spare taken for a gate lay 7 to 365 um (Manhattan) from the middle of
the cells that it connects. The farthest are two ``or4`` of the dropped
count (365 and 358 um), since each cluster has one ``or4`` and the nearest
ones were taken first.

Routing
-------

The touched nets lose their wires and are routed again by the router. Four
trials on the layout of commit 789dc61 (the spare cells before the frozen
core was restored), compared with ``scripts/compare_def.py``, gave:

.. list-table::
   :header-rows: 1

   * - route
     - untouched nets whose wires changed
   * - full route
     - 2 (jogs on ``net927`` and ``_00523_`` moved to make way)
   * - full route, every untouched net held dont_touch
     - 2 (the same)
   * - router's first pass only
     - 1 (``net927``)
   * - first pass, every untouched net held dont_touch
     - 0

The script therefore holds every untouched net for the route, stops the
router after its first pass, and stops itself on any violation or antenna
fault left. The first pass left none. On the release layout one untouched
net, the ``clk_fab`` trunk, still comes back with one via point written
with ``TAPER`` (the same ``M3M4_PR`` via at the same place, beside the leaf
buffer whose output net the change touched). A via point's shapes come from
the via's definition, so this changes no shape; ``scripts/compare_def.py``
lists such nets apart and does not count them as changed.

.. list-table:: Worst slack of the paths through the new nets, flow extraction (ns)
   :header-rows: 1

   * - scene
     - setup
     - hold
   * - func ss
     - 3.13
     - 1.68
   * - func tt
     - 7.91
     - 0.79
   * - func ff
     - 9.47
     - 0.49
   * - shift ss
     - 30.63
     - 1.81
   * - shift tt
     - 35.41
     - 0.89
   * - shift ff
     - 36.97
     - 0.52

The tightest setup path runs from ``last_result`` through the ``or4`` tree
into the new ``CAPPED`` register, with 3.13 ns to spare at ss on the 25 ns
``clk_fab`` cycle. The tightest hold, 0.49 ns at ff, is from
``ahb_hwdata[4]`` into the new registers. No spare buffer was needed for
hold. The block's worst slack at every scene moved by 1 ps at most
(``timing_after_eco.txt`` of the ECO step against release 1.2's timing
summary).

Checks of the ECO
-----------------

Every check below ran on the release 1.2.1 layout that ``make eco-gds``
builds from commit 94b8479 (DEF sha256 ``af1eb97d8348...``, the same in the
working tree and in the clean clone of run f9), against the release 1.2
layout that the same commit rebuilds (``eedeab37ece1...``, checked by
``make base-check`` in every build).

``make eco-compare``, DEF (``scripts/compare_def.py`` with the script's list
of touched nets)::

   components: identical (474618)
   nets: 50801 in base, 50834 in new
   nets added: 33
   nets with changed connections: 41
   nets with changed routing: 41
   nets whose routing differs only in TAPER on a via point (no shape changes): 1
   nets: only the 74 touched nets changed or were added
   compare_def: PASS die, rows, pins, special nets and components identical; only the touched nets changed

The nets added are the 33 outputs of the spare cells taken. The nets with
changed connections are the base nets that the change reads or rewires
(the index, write and window registers, ``irq_event[0]``, the 13 dropped-count
bits, the fabric reset, the port nets of ``ahb_hwdata[4]`` and
``ahb_hrdata[4]``, the D net of ``irq``, the ``clk_fab`` leaf and the tie
nets of the spares taken). On the first version of the change (31 spare
cells, before the two buffers), the same comparison with a list of one
touched net failed (``39 nets changed that the ECO did not touch, 31 nets
added that the ECO did not list``, exit 1).

``make eco-compare``, GDS (``scripts/compare_gds.py``): all 32 layers below
the first metal are identical (wells, diffusion, tap, poly, implants,
licon1, li1 with their pin and label datatypes, the area and boundary
markers), and ten layers changed:

.. list-table:: Changed layers, release 1.2.1 against release 1.2
   :header-rows: 1

   * - layer
     - GDS layer
     - changed area (XOR, um2)
   * - mcon
     - 67/44
     - 3.8
   * - met1
     - 68/20
     - 404.8
   * - via
     - 68/44
     - 6.8
   * - met2
     - 69/20
     - 626.0
   * - via2
     - 69/44
     - 8.4
   * - met3
     - 70/20
     - 1,002.7
   * - via3
     - 70/44
     - 5.2
   * - met4
     - 71/20
     - 1,861.6
   * - via4
     - 71/44
     - 5.1
   * - met5
     - 72/20
     - 20.5

The masks that change are therefore mcon, met1 to met5 and via to via4.
``tests/compare/negative.sh`` was run on a build of the spare-cell layout of
the working tree (before the frozen core was restored). Both scripts passed
each layout against itself, and failed on a component moved by one site, on
a master swapped, on a component removed (DEF, exit 1), on a truncated or
missing DEF (exit 2), on a poly box added to the top cell and an li1 shape
moved by 0.17 um in one cell (GDS, exit 1), and on a missing top cell or file
(exit 2); a met2 box added passed as a metal change. Stub scripts that print
PASS failed the test with 10 faults.

``make equivalence-final`` proves the routed 1.2.1 netlist equal to the
patched RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one)

The same proof of the release 1.2 netlist against the patched RTL ended in
``NOT-EQUIVALENT (exit 1)``, at ``ahb_hrdata[4]`` (read-back of
``IRQ_ENABLE[4]``) and at the data of the ``irq`` register.

``make eco-spares`` (``scripts/check_spares.tcl`` with the ECO's list)
passes: the 33 cells taken are spare cells, and every other spare still has
all its inputs tied and its outputs open.

The scan chains are those of release 1.2: the new registers are plain
``dfxtp_2`` cells outside the chains, and the scan shift simulation passes
through all eight chains of the 1.2.1 netlist (1,045 and 1,046 flip-flops).

Run f9: whole sign-off from a clean checkout
--------------------------------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in a clean clone of commit
5bd7006, with ``build/`` empty. The base layout had release 1.2's DEF sha256
(``base-check``), the ECO took 33 spare cells and touched 74 nets, and
sign-off of ``signoff/darter_rsp_eco.toml`` took 26 minutes::

   PASS  equiv        6 of 6 items passed, 128 s
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  slack        36 of 36 items passed, 190 s
   PASS  frozen       6 of 6 items passed, 269 s
   PASS  lvs          10 of 10 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1574 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS darter_rsp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are in runs/signoff.csv under ``darter_rsp_eco``: setup +1.062 ns
(func ss), hold +0.068 ns (shift ff), power 84.1 mW, against +1.059, +0.068
and 84.1 for release 1.2. The own checks of ``make signoff`` passed: the
bench of the patched sources (12 passed), floorplan and scan (68 checks),
the base check, the spare cells (33 in use), the comparisons (DEF and GDS
above), clock trees (``clk_core`` 2.722 mean and 2.881 latest at ss,
``clk_fab`` 2.639 mean and 2.774 latest, 0.083 ns apart), hold share 0.09%,
idle ratio 8.16% (ARMED 3.12 mW against 38.22 mW), scan shift (8 passed),
the four-state reset check (34 checks) and the routed proof against the
patched RTL (EQUIVALENT), and the hand-off checks of the 1.2.1 views
(netlist, timing, ports, exceptions). ``make signoff`` exited 0.

Two clean runs came before it. On commit 63983ba the ``signoff`` target did
not build the patched sources, and every check but lock ended in ERROR
(``there is no file build/eco/design.json``); commit 94b8479 adds them. On
94b8479 sign-off failed electrical only::

   FAIL  electrical   15 of 19 items passed, 219 s
           fail slew/func/ss_100C_1v60: 6 pins over; worst spare_x02_y07_mux2_2_0/S 2.04 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_seq.u_ahb_slave.window_active$_DFFE_PP_/Q 140 fF (at most 102.5)

A buffer on that tap then left the irq term's base gate at 45.68 fF against
44.87 fF (``--only electrical`` run); commit 5bd7006 buffers both taps and
adds the ECO step's own slew and capacitance check, which stops the step
with 14 violations on the unbuffered change.

A new user's try in a clean clone of 94b8479, the README's commands in
order: ``make model``, ``make bench``, ``make gds``, ``make eco-gds``,
``make eco-compare`` and ``make handoff`` passed, with the same DEFs
(``eedeab37ece1...`` and ``af1eb97d8348...`` of that commit's ECO); ``make
check-handoff`` failed for want of sign-off's report, as the README says.
The try was repeated in a clean clone of 00d678f, the release commit below,
with the same commands and results. It built the same two DEFs as run f9
(``eedeab37ece1...`` for the base and ``d903593e7011...`` for the ECO), and
``make check-handoff`` again stopped for want of sign-off's report.

Release commit
--------------

Release 1.2.1 is commit 00d678f, which adds the hand-off lines of run f9 to
this record and differs from 5bd7006 in documents and records only. Run r4
is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of it
with ``build/`` empty. It took 53 minutes and built the same base and ECO
DEFs as run f9. The ECO GDS differs from f9's only in the dates of its
library and cell headers (BGNLIB and BGNSTR records), by a record-by-record
comparison. ``make handoff`` wrote the views within the run
(``build/handoff/manifest.txt`` names the ECO DEF), and every own check passed
again::

   PASS  equiv        6 of 6 items passed, 177 s
   PASS  frozen       6 of 6 items passed, 312 s
   PASS  lvs          10 of 10 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 1704 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darter_rsp_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal run f9's: setup +1.062 ns (func ss), hold +0.068 ns (shift
ff), 74 nets rerouted, no cell added, removed, moved or resized, idle ratio
8.16%. The log of ``make signoff`` ends with the hand-off checks and holds no
error line from make, so it exited 0.

Not checked here
----------------

The two new registers are not in the scan chains. Scan neither loads nor
captures them, so the stuck-at faults on their pins and in their input cones
(about 30 gates) are tested only through the paths that they feed, and no
fault coverage figure was computed for them. The ECO was made once on the
release layout; no second change was tried on the clusters that it left.
