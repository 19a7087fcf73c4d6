Release 2.3 against release 2.2
===============================

Release 2.3 is release 2.2's routed layout with the near-range gate built in
by ``flow/eco_near_range.tcl`` (run record 038). Run f18 is ``make signoff
OUTLINE=eco SIGNOFF_ARGS=--record`` from a clean clone of commit 4dcbbc2. It
rebuilt release 2.2's routed DEF byte for byte (sha256 ab4165709446...), made
the ECO's DEF d265519bc25c... (as run e5), gave SIGNOFF PASS with 30 checks
and passed every own check, in 44 minutes on 8 threads. The figures below are
f18's, against run f14 of release 2.2.

The change
----------

Sign-off's frozen check compares f18's DEF with release 2.2's::

    PASS  frozen       7 of 7 items passed
          cells_added 98, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 352
    PASS  goals        6 of 6 items passed
          98 (at most 300), 0 (at most 0), 0 (at most 0)

The 98 cells are 14 ``sdfxtp_1``, 53 gates copied from the patched netlist
(25 of them the comparator ``range_open`` beside CFAR's position registers,
14 ``a32o`` data muxes, 7 ``and2`` for ``min_range_read``), the ``and2``
ahead of ``lane_test``, 7 ``a21o`` and one inverter ahead of the
``ahb_hrdata[22:16]`` port buffers, and 22 buffers from repair. They lie in
two places: beside CFAR and the sequencer in the middle of the core, and at
the north edge beside the bus's input buffers (``doc/pictures/eco_change.png``).
The 352 rerouted nets are the nets of the new cells, the nets whose loads
they joined, 14 scan links and the clock leaves of the new flip-flops.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (sign-off, one corner at a time)
     - release 2.3, f18
     - release 2.2, f14
   * - worst setup at ss, 5% OCV
     - +0.601 ns, ``u_cube.u_bank7.u_sram/dout1[2]`` to
       ``u_xbar.slot_data[34]``
     - +0.602 ns
   * - worst hold (ff)
     - +0.131 ns
     - +0.128 ns
   * - ``reg_index`` to ``ahb_hrdata[20]`` at ss
     - +0.787 ns
     -
   * - timed endpoints
     - 35,137
     - 35,076

The new paths on f18's routed layout, from the flow's report with all three
corners loaded (run record 038 has the placed figures):

* the 2:1 copy from ``u_seq.u_regs.min_range`` on ``clk_fab`` to
  ``u_seq.cfar_min_range`` on ``clk_core``: +6.51 ns setup at ss, +0.45 ns
  hold at ff
* into ``lane_test`` through ``range_open``: +2.18 ns and +0.42 ns
* the scan links into the new flip-flops in shift: +0.25 ns hold at ff

Clocks
------

The tree was not rebuilt. The new flip-flops hang on their neighbours' leaves,
and the leaves were routed again with them.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure at ss (``scripts/check_clocks.tcl``)
     - release 2.3, f18
     - release 2.2, f14
   * - ``clk_core`` latest sink
     - 3.058 ns (0.042 ns inside 3.1)
     - 3.066 ns
   * - ``clk_core`` skew
     - 0.447 ns (0.053 ns inside 0.50)
     - 0.450 ns
   * - ``clk_core`` to ``clk_fab`` means
     - -0.092 ns
     - -0.078 ns
   * - latest SRAM write pin
     - 3.018 ns, bank 6's ``clk0``
     - 3.027 ns

Power and hold buffers
----------------------

The idle check (``make idle-ratio OUTLINE=eco``) gives 3.688 mW in ARMED and
41.344 mW at full load (release 2.2: 3.631 and 41.262 mW), an idle ratio of
8.92%. ``make power-breakdown OUTLINE=eco`` on run e5's layout, which is
f18's, splits the 57 uW of ARMED:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - group
     - ARMED
     - full load
   * - registers u_seq on ungated ``clk_core`` (180 to 187)
     - +28.0 uW
     - +27.9 uW
   * - registers u_seq on ``clk_fab`` (213 to 220)
     - +14.0 uW
     - +13.9 uW
   * - clock leaves of u_seq, ``clk_core``
     - +10.1 uW
     - +10.1 uW
   * - clock nets of ``clk_fab``
     - +4.7 uW
     - +4.7 uW
   * - logic u_seq
     - +1.3 uW
     - +1.3 uW
   * - logic of engine, cube and CFAR
     -
     - +14.3 uW

The last row is the activity of nets that the router moved beside the
rerouted ones, since the logic there is unchanged. Sign-off's block power on
the workload is 80.692 mW (release 2.2: 80.618 mW). Hold buffers are 275 of
1,341.3 um2, 0.24% of the standard-cell area, as in release 2.2: the ECO added
none. The static IR drop is 0.549 mV (0.031%) on one rail, at bank 7, and
0.575 mV (0.032%) on the other, at bank 5, the worst of release 2.2 too.

Scan
----

All 14 new flip-flops follow their neighbours on chain 7, which holds 1,087
flip-flops and 19 lockup latches; the other seven hold 1,073 as in release
2.2. ``scripts/scan_shift.sh`` passes all eight chains and finds every scan
flip-flop of the netlist on a chain.

Release run and rebuilds
------------------------

These runs are on the release commit a9590d3, which differs from 4dcbbc2 in
the README, doc/releases.rst, the run records and table, the recorded figures,
the picture script and its make target, and ``.ci/run``.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - run
     - what
     - result
   * - r12
     - ``make signoff OUTLINE=eco SIGNOFF_ARGS=--release`` from a clean clone
       beside the locked files
     - SIGNOFF PASS, 31 checks with the release bars, the lock and the record; DEF d265519bc25c... as f18; every own check passes (idle 3.688 and 41.344 mW, clocks 3.058 and 0.447 ns, scan 8 of 8, proof EQUIVALENT); the hand-off views with their manifest in ``build/eco/handoff/``; 44 minutes
   * - rb4
     - ``make gds OUTLINE=compact`` from a clean clone
     - DEF sha256 391901ce14e4..., release 3.2's, byte for byte (6 minutes on 3 threads)
   * - rb5
     - ``make gds OUTLINE=short`` from a clean clone
     - DEF sha256 bfa1e0b2009a..., release 4.0's, byte for byte (5.5 minutes on 3 threads)
   * - nu2
     - a new user's clean clone with an empty HOME, the README's commands for
       release 2.3 in order
     - ``make model``, ``bench`` and ``extra OUTLINE=eco``, ``gds OUTLINE=eco THREADS=4`` (570 s, release 2.2's DEF ab4165709446... and the ECO's d265519bc25c...), ``check-dropin`` and ``eco-pictures OUTLINE=eco`` all exit 0; no file of the checkout changed; the pictures equal the committed ones
   * - ci43
     - ``.ci/run`` from a clean clone of 04f8d33 (the release commit with
       the formal slice's i10 and j10) with an empty HOME
     - failed after 713 s in release 2.3's early check: ``fail paths: 4 of
       22 exceptions match no path in any mode: set_max_delay at
       constraints/func.sdc:98, ...`` (the scan-port exceptions on a netlist
       whose chains are not stitched); every other part passed
   * - ci44
     - the same from a clean clone of 741d44f, with the tool row
       ``early/darter_rsp_eco:exceptions:paths`` in ``signoff/pending``
     - passed in 682 s, with release 2.3's early check ``SIGNOFF PARTIAL`` (``open: exceptions``)

Release 2.2's DEF is rebuilt inside r12 as the ECO's start, and release 3.2's
and 4.0's by rb4 and rb5.

Not checked: sign-off was not run again on releases 2.2, 3.2 and 4.0 from the
release commit; their DEFs equal the signed-off ones, and nothing they read
changed but ``scripts/merge_gds.py``, whose new input check does not change
the GDS it writes.
