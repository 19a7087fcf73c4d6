Release 2.3's ECO: the placed change and five layouts
=====================================================

Release 2.3 is release 2.2 with ``MIN_RANGE``, built by
``flow/eco_near_range.tcl`` into release 2.2's routed database as make
rebuilds it (DEF sha256 ab4165709446..., the release DEF). The patched copy's
netlist has 45,415 cells against release 2.2's 45,287, but the change in the
layout is 14 scan flip-flops and the gates around them. We ran the ECO five
times (e1 to e5) before the layout and its own checks passed. Each run took
about seven minutes on 8 threads, most of it in the detailed router.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change
     - result
   * - e1
     - cones copied whole from the patched netlist down to shared registers
       and ports (14 registers, 89 gates); two earlier attempts stopped in
       the last step's chain trace (review row PR-28)
     - routed, 132 cells added. Setup at ss -0.310 ns (TNS -1.919 ns) on 7
       paths from ``u_clkrst.u_fifo_core_rst_sync.second_stage`` to
       ``u_seq.cfar_min_range[*]``. The placed estimate had said +0.41 ns
   * - e2
     - nets of the patched netlist that the layout already carries are read
       where they stand (found by simulation, below): 53 gates
     - setup +0.543 ns, hold +0.144 ns (ff). Sign-off could not read the
       netlist: the cell and the net ``eco_near_range_read_16`` had one name
   * - e3
     - names of cells and nets made distinct
     - sign-off FAIL on frozen (``rebuffer1708`` sized up by repair and
       moved 2.76 um), parasitics (55 nets partial), power and ir (a net not
       found), lvs (the SRAMs empty boxes in the GDS). ARMED 3.703 mW
   * - e4
     - new names escaped as the database keeps flattened names; every start
       cell held during repair; the GDS merge reads the SRAM view with
       antenna areas and fails on a missing input
     - every sign-off check passes but ``record`` (no rows yet). ARMED
       3.708 mW against 3.70
   * - e5
     - the register file's data muxes placed beside the bus's input buffers
     - ARMED 3.688 mW; 98 cells added, none moved or removed

Cause of e1's setup miss
------------------------

e1 copied the cone of each sequencer copy's data pin whole. That cone holds
the copy's enable, which synthesis builds from the ingress beat registers and
the core reset synchronizers. The copy ran from the ingress at the west edge
to the sequencer, in cells of the smallest drive::

    u_clkrst.u_fifo_core_rst_sync.second_stage$_DFF_P_/Q (sdfxtp_4)   4.25
    eco_near_range13/Y (nand3_1)                                      7.14
    eco_near_range20/Y (inv_1)                                       10.47
    u_seq.cfar_min_range[4]$_DFFE_PP_/D (sdfxtp_1)                   11.72
    slack (VIOLATED)                                                 -0.31

Release 2.2 already has that enable for the ``cfar_alpha`` copies beside the
new registers. From e2 on, ``scripts/eco_cones.py`` simulates the patched
netlist and release 2.2's routed netlist under 512 random values of the
registers and ports that both share, with the cells' functions from Liberty.
A net of the patched netlist whose values equal a net of the layout is read
from the layout, and only the rest is copied. The copies' data pins then take
the ``cfar_alpha`` enable nets, the register file's write decode and three of
the comparator's terms from the layout, and the cones fall from 89 gates to
53. Sign-off's equiv check proves the result (run e4), so a wrong match
cannot pass unseen.

Placed change of e5
-------------------

The script stops after placement and repair with ``ECO_STAGE=placed`` and
writes ``placed_cells.txt`` and the reports below. Every start cell is locked
while the new cells are legalized. Legalization moved the new cells 198.5 um
in all and 9.1 um at most, and the second legalization after repair moved
nothing.

* 14 ``sdfxtp_1``, each one site from its neighbour (``u_seq.u_regs.alpha[i]``
  and ``u_seq.cfar_alpha[i]``), on that neighbour's clock leaf and scan enable
* 14 ``a32o_1``, the data muxes of the new registers. The register file's
  seven stand beside the input buffers of ``ahb_hwdata[22:16]``
* 25 gates of the comparator ``range_open`` beside CFAR's position registers,
  the ``and2`` ahead of ``lane_test``, 7 ``and2`` for ``min_range_read`` and 7
  ``a21o`` ahead of the ``ahb_hrdata[22:16]`` port buffers with one inverter
* 31 buffers from repair, most on the long mux outputs to the register file

The new paths, with release 2.2's extracted wires around them and estimates
on the new nets (``placed_setup_ss.txt``, ``placed_hold_ff.txt``,
``placed_read_ss.txt``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - setup at ss
     - hold at ff
   * - CFAR position and ``test_from`` to ``lane_test``
     - +2.16 ns
     - +0.44 ns
   * - reset synchronizer and enable to ``cfar_min_range`` (the copy)
     - +2.80 ns
     - +0.37 ns (its own hold loop)
   * - ``ahb_hwdata`` to ``u_regs.min_range``
     - (port budget)
     - +0.39 ns
   * - ``reg_index`` to ``ahb_hrdata[20]``
     - +0.95 ns
     -

On the routed layout of e5 (extracted, all three corners loaded):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - setup at ss
     - hold at ff
   * - ``u_regs.min_range`` (``clk_fab``) to ``cfar_min_range`` (``clk_core``),
       the 2:1 copy
     - +6.51 ns
     - +0.45 ns
   * - to ``lane_test``
     - +2.18 ns
     - +0.42 ns
   * - to ``ahb_hrdata[20]``
     - +0.78 ns
     -
   * - scan shift into the new flip-flops' SCD (``ff_shift``)
     - 
     - +0.25 ns

The worst setup of the whole block stays release 2.2's path into
``u_engine.gen_bfly[1].u_bfly.bi_wr_low[23]`` (+0.542 ns at ss), and hold
+0.143 ns at ff. The flow's figures come from its three corners in one
session; sign-off's single-corner figures are in run record 039.

Sign-off on e4
--------------

``signoff run signoff/darter_rsp_eco.toml -j 8`` on e4's layout passed 30
checks and failed ``record`` alone, whose rows did not exist yet::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        cells_added 74 (at most 300), cells_moved 0, cells_removed 0
    SIGNOFF FAIL darter_rsp_eco (not signed off): 30 passed; failed: record

e5 differs from e4 in the places of 7 gates and the repair after them.

ARMED power
-----------

The idle check on e4 gave 3.708 mW in ARMED against 3.70 (release 2.2:
3.631). Per-instance power on the idle window, against release 2.2's:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - where
     - added in ARMED
   * - 7 ``cfar_min_range`` flip-flops on ``clk_core`` (3.98 uW each)
     - 27.9 uW
   * - 7 ``u_regs.min_range`` flip-flops on ``clk_fab`` (1.99 uW each)
     - 13.9 uW
   * - the input buffers of ``ahb_hwdata[22:16]`` (``input4796`` to
       ``input4803``)
     - 21.7 uW
   * - clock leaves and middles of the two branches
     - 9.0 uW

The bench drives the write data bus in ARMED, and e4 had put the register
file's new muxes at the centre of their fan-in, so each bus bit drove a new
wire across the register file. In e5 the muxes stand beside the input
buffers, and the wire hangs on the mux output, which changes only on a write
of ``CFAR_CFG``. ARMED fell to 3.688 mW, 12 uW under the bound, which the
specification derives with no margin of its own (review row PR-31).

Checks of the bounds
--------------------

The own checks were run once with bounds below their figures (clocks on e5,
power on e4's activity), from
copies of ``flow/outline_eco.tcl`` outside the project:

* clocks, ``clk_core`` at 3.0 ns and 0.40 ns:
  ``FAIL  ss: clk_core latest sink 3.058 ns (release limit 3.00)`` and
  ``FAIL  ss: clk_core skew 0.447 ns (release limit 0.40)``, exit 2
* power, 41.0 and 3.60 mW on e4's activity:
  ``FAIL  standard cells at full load 41.357 mW over the limit of 41.00 mW``
  and ``FAIL  standard cells in ARMED 3.708 mW over the limit of 3.60 mW``,
  exit 1
* ``tests/eco/negative.sh``: the cone extractor on a small pair of netlists
  passes, and fails on no new register, a missing kept net, a layout without
  Liberty, an undriven cone and an unknown cell
* ``scripts/merge_gds.py`` with a missing LEF: ``merge_gds: missing input
  /nonexistent.lef``, exit 1
* ``scripts/scan_shift.sh`` on a copy of e5's netlist with one scan
  flip-flop more, on no chain: ``FAIL  1 scan flip-flops on no chain:
  extra_flop``, exit 1. On e5's own netlist it passes all 8 chains (chain 7
  with 1,087 flip-flops and 19 lockup latches) and prints ``every scan
  flip-flop is on a chain``

The other own checks on e5 in the working tree passed: clocks (``clk_core``
3.058 ns latest and 0.447 ns skew at ss, 0.042 and 0.053 ns inside release
2.2's kept margins), hold share 0.24%, drop-in against release 2.2, spares,
xcheck and the final netlist's proof against the patched RTL (``Verdict:
EQUIVALENT``).

Not checked here: the clean-checkout run and the release run (run record
039), and any ECO on the compact or short outline, which release 2.3 does not
touch.
