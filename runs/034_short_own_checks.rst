Own checks on both range-bin counts
===================================

The project's own checks were written for the 128-bin configuration alone.
The proofs in ``formal/`` stopped on the RTL of commit c20a7d7, the scan shift
and idle checks read the 512x32 SRAM and the names ``darter_rsp.*``, the power
breakdown expected 8 x 42 SRAM write pins, and the hand-off checks named the
top in their text. Each of them now takes the configuration the way the bench
scripts do. The design description (``DESIGN``, ``design.json`` by default)
gives the top, the define and the SRAM, and the hand-off and stage scripts
take the top from ``CHECK_TOP`` or ``TOP``. Without these variables every
script does what it did before.

We ran each changed script on release 2.2's routed layout of run f14 (a copy
of its final views, hand-off views and sign-off report) and compared its
output with what run f14's own checks printed. We then ran the scan shift,
idle, breakdown and hand-off checks on run n1's routed layout of the short
outline (run record 035), with the bench of commit feaed15 and run n1's
sign-off figures for the timing check. Every run used 4 threads or fewer.

Proofs
------

The proof script builds its changed modules by replacing texts of the RTL,
and stops when a text is not found exactly once. Commit c20a7d7 rewrote the
beat count as ``reg  [BEAT_BITS-1:0] beat_count;`` and its clear as
``beat_count <= {BEAT_BITS{1'b0}};``, so the first anchor was not found::

    rtl/darter_ingress.v: 'reg  [10:0] beat_count;          // index of the next beat in ACQUIRE' found 0 times, not once

The anchors follow the new text, and the probe port is
``[RANGE_LOG2+3:0]``. The slice passes ``RANGE_LOG2`` to ingress, crossbar
and sequencer, and its port widths and the watch's bit positions of
``clk_cube`` and ``core_rst_n`` are derived from it. The miter and the watch
take ``RANGE_LOG2`` from ``DARTER_SHORT_RANGE`` as the top does, and the
script hands the design description's defines to the model. The 64-bin window
table is read beside the 128-bin one. The cube, engine and CFAR are cut out
of the slice, so the 64-bin cube files are not read. The work folders are
``build/formal/<top>`` unless ``FORMAL_BUILD`` names another.

.. list-table:: Verdicts, ``formal/prove.sh`` with ``DESIGN`` unset and with
   ``DESIGN=designs/darter_rsp_short.json``
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - task
     - what it shows
     - expected
     - 128 bins
     - 64 bins
   * - i93
     - beat count zero outside ACQUIRE (proof)
     - pass
     - PASS, 25 s
     - PASS, 14 s
   * - i91
     - no stage before two cube edges out of reset (proof)
     - pass
     - PASS, 2 s
     - PASS, 3 s
   * - c93, c91
     - the invariants' states are reached (cover)
     - pass
     - PASS at steps 19 and 21
     - PASS at steps 19 and 21
   * - j93, j91
     - the invariants on copies broken on purpose
     - fail
     - FAIL at steps 19 and 23
     - FAIL at steps 19 and 23
   * - v93, v91
     - changes that reach the outputs (negatives of m93 and m91)
     - fail
     - FAIL at steps 21 and 23
     - FAIL at steps 21 and 23
   * - m25
     - mutant 25 shows at the slice's outputs
     - fail
     - FAIL at step 3
     - FAIL at step 3
   * - m93, m91
     - mutants 93 and 91 equal to the RTL (proof)
     - no answer known
     - no answer
     - no answer

m93 and m91 ran side by side on both configurations, four solvers on four
shared cores, and were stopped after 15 minutes with no answer (between 173
and 386 s of solver time each). Their verdict is open on both
configurations, as it was before on the 128-bin RTL, and i93 and i91 are what
masks the two mutants.

Checks
------

The scan shift and idle checks build their netlist bench with the
configuration's define and SRAM model, and the idle check reads the SRAM's
LEF and Liberty and the layout's ``<top>.def``, ``<top>.v`` and
``<top>_tt.spef``. An ``SRAM_LEF`` of another macro is refused. The 64-bin
workload prints the same four window figures as the 128-bin one, so the idle
check reads its ARMED and full-load windows unchanged. The power breakdown
counts each macro's ``addr0``, ``din0`` and ``csb0`` pins in its LEF, 42 on
the 512x32 bank and 41 on the 256x32 bank. The port check links
``<top>_wrapper``, and ``tests/cases/darter_rsp_short_wrapper.v`` holds the
64-bin block with the same ports.

Run record 031 found that the simulator can update two plain flip-flops on one
clock net writer first. The idle check now stops before building on a netlist
without scan flip-flops. On release 2.2's synthesized netlist::

    FAIL  .../synth_final/darter_rsp.v has no scan flip-flops (8611 plain ones); only a scan-stitched netlist simulates soundly

.. list-table:: Release 2.2's routed layout (run f14), before and after
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - run f14's own checks
     - changed scripts
   * - idle check
     - ARMED 191,905 to 240,103 ns, full load 296,283 to 344,481 ns;
       3.6311 over 41.2625 mW, 8.80%
     - the same windows and figures; both power reports equal byte for byte
   * - scan shift
     - 8 chains of 1,073 flip-flops pass, 0, 0, 0, 0, 1, 1, 2 and 19
       lockup latches, 256 bits compared a chain, every bank deselected
     - the same
   * - power breakdown
     - 3.6311 and 41.2625 mW split in full
     - every report equal byte for byte; the log adds the pin count (42)
   * - hand-off timing, 4 mode and corner pairs
     - 5 checks each, 0 failed
     - the same text
   * - hand-off ports, 3 corners
     - 13 checks each, 0 failed
     - the same text but for the LEF's path
   * - hand-off exceptions
     - 14 checks, 0 failed
     - the same text
   * - stage views of the placed database
     - (not run for f14)
     - ``darter_rsp.def``, ``.v`` and ``_tt.spef`` written

.. list-table:: Short outline, run n1
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - scan shift
     - 8 chains pass, 1,066 or 1,067 flip-flops, 0, 0, 0, 0, 1, 1, 2 and 19
       lockup latches, every bank deselected
   * - idle check, windows
     - ARMED 94,495 to 120,091 ns (25,596 ns), full load 150,669 to
       176,264 ns
   * - standard cells at full load
     - 39.716 mW, limit 40.137 mW (release 3.2)
   * - standard cells in ARMED
     - 3.521 mW, limit 3.647 mW (release 3.2)
   * - idle ratio
     - 8.86%, limit 15%
   * - SRAMs, full load and ARMED
     - 15.063 and 0.076 mW (estimates, typical-only view)
   * - power breakdown
     - 41 write pins a macro, the groups sum to both totals
   * - hand-off netlist, ports (3 corners), exceptions
     - 11, 3 x 13 and 14 checks, 0 failed
   * - hand-off timing, func and shift at ss and ff
     - 5 checks each, 0 failed; setup +0.436 ns at ss against sign-off's
       +0.515 ns, hold +0.105 ns at ff against +0.099 ns

In the breakdown the engine (registers 7.27 mW, logic 7.12 mW and branch clock
4.01 mW) and the cube and crossbar (logic 8.48 mW, registers 3.97 mW, branch
clock 3.49 mW) draw most of the full-load power. In ARMED the sequencer's
registers (0.71 and 0.42 mW on the two clocks), ingress logic (0.51 mW) and
the ungated clock roots lead.

Negative cases
--------------

Each changed check failed once on a bad input:

* idle check: the synthesized netlist above, and the 64-bin layout with the
  512x32 SRAM's LEF (``SRAM_LEF is ... but designs/darter_rsp_short.json
  names the SRAM sky130_sram_1kbyte_1rw1r_32x256_8``),
* scan shift: the 64-bin netlist under the 128-bin configuration, whose bench
  does not build (``0 passed, 8 failed``),
* power breakdown: a scratch copy whose pin match leaves out ``csb0``
  (``320 SRAM addr0, din0 and csb0 pins found, expected 328 from the
  macros``),
* port check: ``TOP=darter_rsp_short`` on release 2.2's views (missing
  ``darter_rsp_short_tt_025C_1v80.lib``) and release 2.2's top with the 64-bin
  wrapper (``link_design``), and the 64-bin views with the 128-bin wrapper,
* stage views: release 2.2's placed database under ``TOP=darter_rsp_short``.

Commands
--------

The proofs ran pinned to four cores, and the other checks with the environment
that ``mk/checks.mk`` and ``flow/handoff.mk`` give them, on copies of the
layouts in a build folder of their own::

    formal/prove.sh -j 4 i91 i93 j91 j93 c91 c93 v91 v93 m25
    DESIGN=designs/darter_rsp_short.json formal/prove.sh -j 4 i91 i93 j91 j93 c91 c93 v91 v93 m25
    timeout -s INT 900 formal/prove.sh -j 2 m91 m93          # and with the 64-bin DESIGN
    DESIGN=designs/darter_rsp_short.json SCAN_THREADS=4 scripts/scan_shift.sh \
        FINAL/darter_rsp_short.v --chains REPORTS/scan_chains.txt --build DIR
    DESIGN=designs/darter_rsp_short.json POWER_FINAL=FINAL POWER_BUILD=DIR POWER_THREADS=4 \
        POWER_SETTINGS=flow/outline_short.tcl scripts/idle_ratio.sh

Not checked
-----------

* m93 and m91 gave no answer and are not counted as passing on either
  configuration.
* Run n1's sign-off report holds the timing and layout checks only, not a
  whole sign-off run. The hand-off timing check compares with its figures.
* The hand-off corner check still names ``darter_rsp`` and fails on the 64-bin
  views. It was not changed here.
* The hand-off views of the short layout were written by ``make handoff
  OUTLINE=short`` in a separate build folder, on a copy of the short flow's
  folder with its final stamps and views marked old (``make -o``), so that
  no flow stage ran again.
* The idle check's stop looks for scan flip-flops only. The routed netlists
  still hold plain flip-flops (147 in release 2.2, 167 in the short layout),
  among them both stages of the FIFO's Gray pointer synchronizers, which
  are Q to D on one clock net. A writer-first update there would shorten a
  synchronizer by one cycle in the simulation. This was not traced, and it
  may be the cause of the earlier ingress writes noted in run record 031.
* The idle check and breakdown on a placed or clock-tree stage of the short
  outline were not run. Only the stage views were written.
* All SRAM power figures rest on the macro's typical-only view and are
  estimates.
