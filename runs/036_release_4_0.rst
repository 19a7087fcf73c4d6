Release 4.0
===========

Release 4.0 is the short-range derivative: the 64-bin configuration
(``DARTER_SHORT_RANGE``, top ``darter_rsp_short``) in eight 256x32 banks on
the short outline. This record compares it with release 3.2 and gives the
sign-off runs of the release. Every figure below is run f17's unless
marked, and equal to run f16's where both measured it.

Runs
----

* Run f16 is ``make signoff OUTLINE=short THREADS=8 SIGNOFF_ARGS=--record``
  from a clean clone of commit 7ff5dc2. Sign-off gave SIGNOFF FAIL with 28
  checks passing and one failing, ``gatesim``: the 64-bin ``registers`` run
  failed on the routed netlist from every start::

      FAIL  gatesim      23 of 24 items passed, 764 s
              fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL registers: 12881 errors,
              after: ERROR 150745.0 ns registers det_unexpected [shift]: word 0/c0d00c10 accepted with no snapshot expected

  The run checked that the state, the registers and ``det_valid`` hold
  through shift, which holds on the RTL, where ``scan_en`` moves nothing, but
  not on a netlist whose chains load every register. The specification now
  says that the outputs are undefined in shift and that all three resets
  follow it (commit 70561ca), and the run checks that since commit 75a831c
  (runs/032_short_bench.rst, section Shift in the registers run). Every own
  check of run f16 passed. Its routed DEF equals run n1's (sha256
  bfa1e0b2009a...).
* Run f17 is the same command from a clean clone of commit 5f25bc9, which
  holds the corrected run. Sign-off gave SIGNOFF PASS with 29 checks, and
  every own check passed (``make signoff`` exit 0, 43 minutes with a CI run
  beside it)::

      PASS  gatesim      24 of 24 items passed, 787 s
      PASS  mutants      2 of 2 items passed, 986 s
      PASS  drc          3 of 3 items passed, 1065 s
      SIGNOFF PASS darter_rsp_short: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  Its routed DEF is run n1's again (sha256 bfa1e0b2009a...). Its figures
  are recorded in ``runs/signoff.csv`` under ``darter_rsp_short``.
* Runs rb1 and rb2 rebuilt releases 2.2 and 3.2 from a clean clone of commit
  236ce03 (``make gds``, ``make gds OUTLINE=compact``, THREADS=4): their
  routed DEFs equal runs f14's and f15's byte for byte (sha256
  ab4165709446... and 391901ce14e4...). No later commit changes an input of
  their flow.

Release run
-----------

Run r11 is ``make signoff OUTLINE=short THREADS=8 SIGNOFF_ARGS=--release``
from a clean clone of the release commit df3976b beside the locked files. It
gave SIGNOFF PASS with 30 checks, the lock and the record among them, built
run f17's routed DEF again (sha256 bfa1e0b2009a...) and passed every own
check (``make signoff`` exit 0, 40 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS darter_rsp_short: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` within it wrote the views of ``darter_rsp_short`` into
``build/short/handoff/`` with ``manifest.txt``, which names that DEF and
both constraint files by sha256.

Run rb3 built releases 2.2 and 3.2 from another clean clone of the release
commit (``make gds`` and ``make gds OUTLINE=compact``, THREADS=4, beside run
r11): both routed DEFs equal runs f14's and f15's byte for byte.

Run nu1 followed the README's commands for the derivative in a clean clone
of the release commit with an empty HOME: ``make model`` (5 s), ``make bench
extra OUTLINE=short`` (12 and 11 runs pass, processing 6,382 cycles), ``make
place path-classes-placed OUTLINE=short`` and ``make gds check-pin-order
OUTLINE=short`` (THREADS=4, 13 minutes in all). The last stood in for ``make
signoff``, since run r11 was the sign-off run of the time. Its routed DEF is
run f17's byte for byte, and the pin-order check passes.

Comparison with release 3.2
---------------------------

Release 3.2's figures are those of run f15 (runs/030_releases_2_2_3_2.rst),
its clock figures ``make check-clocks OUTLINE=compact`` on run rb2's layout,
equal to f15's. Power, IR drop and the SRAM timing rest on the SRAM's
typical-only views and are estimates. Standard cells at full load and in
ARMED are the idle check's, in each configuration's own workload windows,
and the split of ``power_mw`` is ``scripts/power_split.py`` on sign-off's
``power/instances.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 3.2 (compact)
     - release 4.0 (short)
   * - die
     - 2,036.42 x 1,936.64 um, 3,943,812 um2
     - 1,630.24 x 1,857.76 um, 3,028,595 um2
   * - core
     - 2,016.18 x 1,914.88 um, 3,860,743 um2
     - 1,610.00 x 1,836.00 um, 2,955,960 um2
   * - bank macros, area
     - 8 x 512x32, 2,276,308 um2
     - 8 x 256x32, 1,525,700 um2
   * - starting utilization
     - 70.2%
     - 66.5%
   * - cells at synthesis
     - 45,287
     - 45,083 (44,935 by sign-off's count)
   * - cells placed, area
     - 53,837, 560,356 um2
     - 51,867, 550,633 um2
   * - signal wire length
     - 3.062 Mm
     - 2.876 Mm
   * - block on the workload, ``power_mw``
     - 79.410 mW
     - 62.031 mW
   * - SRAM fixed, SRAM clock edges
     - 40.000, 11.082 mW
     - 28.000, 7.164 mW
   * - standard cells on the workload
     - 28.095 mW
     - 26.717 mW
   * - standard cells at full load, ARMED
     - 40.137, 3.647 mW
     - 39.716, 3.521 mW
   * - idle ratio
     - 9.09%
     - 8.86%
   * - worst setup at ss, hold (ff)
     - +0.537, +0.136 ns
     - +0.515, +0.099 ns
   * - hold buffers
     - 0.13%
     - 0.16%
   * - ``clk_core`` at ss, mean, latest, skew
     - 2.834, 3.040, 0.483 ns
     - 2.742, 2.917, 0.363 ns
   * - ``clk_core`` at tt and ff, latest and skew
     - 1.655, 0.272; 1.088, 0.184 ns
     - 1.570, 0.206; 1.029, 0.146 ns
   * - ``clk_fab`` mean at ss against ``clk_core``
     - 2.889 against 2.834 ns
     - 2.748 against 2.742 ns
   * - latest SRAM write pin, latest SRAM pin at ss
     - 2.831, 2.838 ns (0.202 ns under the latest register)
     - 2.722, 2.847 ns (0.070 ns under the latest register)
   * - ``clk_scan`` in shift at ss, latest; core tree's skew
     - 3.254, 0.482 ns
     - 3.131, 0.361 ns
   * - static IR drop
     - 0.575 mV
     - 0.395 mV
   * - processing after the last sample
     - 13,565 cycles (limit 16,000)
     - 6,382 cycles (limit 8,000)

Where the standard-cell power goes
----------------------------------

``make power-breakdown OUTLINE=short`` after the idle check of run f16
splits the 39.716 mW at full load and the 3.521 mW in ARMED. The engine
(registers and logic, 14.38 mW), the crossbar with its group gates (8.24 mW)
and the cube's pin buffers and logic (4.21 mW) take most of full load, as in
release 3.2. The engine and cube clock branches draw 4.01 and 3.49 mW. In
ARMED every gated branch draws nothing, and the ungated ``clk_core`` tree
(0.95 mW with its trunk and root cells), ``u_seq``'s ungated and fabric
registers (1.13 mW) and the ingress logic (0.51 mW) make up most of the
3.521 mW::

    clock engine branch                             101    0.0000  ...    4.0084
    clock cube branch                               104    0.0000  ...    3.4921
    registers u_engine, engine branch              1128    0.0003  ...    7.2652
    registers u_seq, clk_core ungated               179    0.7121  ...    0.7123
    logic u_engine                                11381    0.0050  ...    7.1192
    logic u_xbar                                   4416    0.0019  ...    4.2665
    logic u_cube                                   1829    0.0025  ...    4.2094
    standard cells, report_power                           3.5208  ...   39.7161

The logic behind ``dout1`` draws 0.80 mW at full load, a lower bound as in
run record 030, since 1,555 input pins behind it have no activity in the
file.

Against release 3.2, full load is 0.42 mW lower and ARMED 0.13 mW lower, on
a workload with half the snapshot. The saving is small because the work per
cycle is the same: the engine, crossbar and cube run the same two
butterflies at the same rate, only for fewer cycles. The standard cells on
the whole workload fall more (28.095 to 26.717 mW) since ARMED takes a larger
share of the shorter period.

Not run or left out
-------------------

* The workload runs with ``NUM_BFLY = 2`` only, as every sign-off run of the
  project.
* The tt and ff figures of the clock check hold for function mode. Shift
  figures were read at ss only in the table.

CI
--

CI now runs both configurations' benches, sign-off source checks and
mutants, and the short outline's flow through placement with its checks.
Each run below is ``.ci/run`` from a clean clone with an empty HOME, and each
passed:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - beside it
     - time
   * - ci40
     - 5f25bc9
     - run f17's ``make signoff``
     - 1,536 s
   * - ci41
     - df3976b
     - nothing
     - 1,498 s
   * - ci42
     - 37f6752
     - nothing
     - 908 s

Runs ci40 and ci41 ran the extra bench's negative runs (28 builds, about 14
minutes) after both sign-off source checks. Commit 37f6752 runs them beside
the other two parts, which brought CI back under the aim of 20 minutes.
