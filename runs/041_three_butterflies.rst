Bench with three butterflies
============================

The address generator has a dispatch of its own for ``NUM_BFLY = 3``
(``gen_three`` in ``rtl/darter_addrgen.v``). Sign-off's bench, coverage and
mutants elaborate the synthesized count of two, so no run had ever simulated
that dispatch, and a fault in it passed every test. One such fault inverts the
condition that ends a stage at its last group (line 328, ``if (last_group)``
made ``if (!(last_group))``). The stage then stops after its first group, its
last dispatch is never flagged, and processing never ends. The RTL accepts
two or three butterflies, and the model's schedule check covers the three-way
order, but not the RTL.

First runs
----------

Runs b3a and b3m built the bench with the parameter set to 3 in a scratch
copy of the testbench of f8e68fc.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - sources
     - result
   * - b3a
     - f8e68fc, 128 bins at 10 and 12.5 ns, 64 bins at 10 ns
     - 23 of 24 and 11 of 12 pass
   * - b3m
     - the same with the fault above, 128 bins
     - 0 of 24 pass (no trailer after 600,000 ns, or the state stuck in
       RANGE)

The 128-bin failure of b3a was the ``backpressure`` run at 10 ns::

    ERROR 585665.0 ns backpressure backpressure_setup [cap 0]: state 1 when the next snapshot arrives, not CFAR

A scratch print at the first detection word showed ``det_ready`` already
high::

    PROBE 581605.0 ns first word: det_ready 1 det_last 1 core_cycle 58160

The step drove ``det_ready`` high every eighth cycle until it saw
``det_valid``, and only then set it low. A word offered in a cycle with
``det_ready`` high is taken at the next edge. At cap 0 the first word is the
trailer, so the pass ended and the state read ARMED. With two butterflies the
first word had not come on a multiple of eight, so the race was there but
never hit. At caps 1,024 and 1 it would have let one detection through
without failing a check.

The 64-bin failure of b3a was the ``workload`` run's full-load window check::

    ERROR 194785.0 ns workload workload_load [scene_b]: full-load window ends 45285.8 ns after the last beat, past the range pass

The window is as long as the ARMED window between snapshots, which grows as
processing gets shorter (4,512 cycles against 6,382). It must end within
3,072 cycles (30,720 ns) of the last beat, the range pass of two
butterflies. With three, the range pass takes six stages of 342 cycles, so no
window of that length fits.

Changes
-------

- The testbench passes ``NUM_BFLY`` to the RTL top when ``DARTER_NUM_BFLY``
  is defined. ``scripts/run_bench.sh`` defines it from ``NUM_BFLY`` (2 unless
  set). The netlist benches leave it out, and without it the file
  preprocesses to the same text as before except for the back-pressure step.
- The back-pressure step sets ``det_ready`` low once the snapshot's last beat
  is taken, long before the first word can be offered, in both range-bin
  counts.
- ``make bench NUM_BFLY=3`` builds in ``build/bench_bfly3/``, and CI runs it
  for both configurations (``ci-bench-three``).
- The 64-bin failure stays. Its row
  ``bench/darter_rsp_short/bfly3:workload:workload_load`` in
  ``signoff/pending`` lets ``scripts/run_bench.sh`` report the run as pending
  when every error of the run is that check, with no AHB or detection
  protocol error and no assertion. A row with a check that fails nowhere is
  an error.
- ``tests/extra/negative.sh`` builds the fault above as ``three_stops_early``
  and expects the 128-bin ``workload`` run to fail with three butterflies.

The pending handling was seen to fail on bad rows. With the row present and
the testbench of f8e68fc, whose define was not yet read, ``workload`` passed
and the script failed on the row ("nothing fails under it"). With the row
naming ``workload_idle`` in place of ``workload_load``, the run failed. A row
without a check or a reason stopped the script with exit 2.

Results
-------

Every run below is on the sources of commit 22f808a.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - command
     - result
   * - b3b
     - ``make bench NUM_BFLY=3``
     - 24 of 24 pass, processing 9,473 cycles
   * - b3s
     - ``make bench OUTLINE=short NUM_BFLY=3``
     - 11 pass, ``workload`` pending (``workload_load``, 45,285.8 ns),
       processing 4,512 cycles
   * - b2c, s2c
     - ``make bench`` and ``make bench OUTLINE=short``, two butterflies
     - 24 of 24 and 12 of 12 pass, every FIGURE line as before
   * - ng49
     - ``tests/extra/negative.sh``, the ``three_stops_early`` entry alone
     - fails as expected: ``workload snapshot_timeout [scene_a]``
   * - t10c, t80c, t64a
     - ``signoff run`` of ``darter_rsp_100``, ``darter_rsp`` and
       ``darter_rsp_short`` with ``--only lock,design,bench,coverage,mutants``
     - PARTIAL, 5 passed each, with the survivors and coverage of run record
       040 and of release 4.0

In t10c and t80c the 128-bin draw leaves 24, 27, 92 and 94 at both periods
and 96 and 100 at 10 ns. The 64-bin draw leaves 24, 27, 92, 94, 96 and 100.
Coverage is 99.2% and 97.3% at 10 ns, 99.5% and 98.9% at 12.5 ns, and 96.3%
and 91.1% at 64 bins.

CI
--

Run ci48 is ``.ci/run`` from a clean clone of 5f73da3 with an empty HOME and
the machine to itself. It passed in 756 s, with 24 of 24 three-butterfly runs
at 128 bins, 11 passed and 1 pending at 64 bins, and 36 of 36 negative runs
failing as expected, ``three_stops_early`` among them.

Not run
-------

- The extra bench, coverage, mutants, synthesis, equivalence and the netlist
  benches with three butterflies.
- A whole sign-off run. Its gate-level simulation of ``backpressure`` on the
  netlists has not run with the changed step.
- The 128-bin ``workload`` run has no full-load window check. With three
  butterflies its window is 89,108 ns long at 10 ns, against 48,188 ns with
  two, and reaches past the range pass.
