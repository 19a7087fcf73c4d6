Short-range bench
=================

The testbench now serves both range-bin counts from one source. Built with
``DARTER_SHORT_RANGE`` it instantiates ``darter_rsp_short``, reads the cases
in ``tests/cases/short/`` and takes the 64-bin sizes: chirps of 256 beats,
snapshots of 1,024 beats, 2,048 cells, the 64-point window, the window ending
at 0x5FFF and the ID 0x44525353. The extra bench, the port gate probes, the
four-state reset bench and the scan shift bench take the same define. The
bench was changed in commit 9a1aa44, and the 64-bin run list went into the
design description in commit 48800f1, on the 64-bin RTL of commit 068b557.

128-bin runs
------------

We ran ``scripts/run_bench.sh`` and ``scripts/run_extra.sh`` on the
unchanged bench first, from an export of commit 7177aa7 (its bench is that of
9a40483), then on the changed bench with the same RTL, and again on the RTL of
commit c20a7d7, which takes the range-bin count as a parameter. The pass
lists and the figures are the same in all three.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - bench of 9a40483
     - bench of 9a1aa44
     - bench of 9a1aa44, RTL of c20a7d7
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - extra bench runs passed
     - 11 of 11
     - 11 of 11
     - 11 of 11
   * - ``processing_cycles``
     - 13,565
     - 13,565
     - 13,565
   * - ``idle_start_ns``, ``idle_end_ns``
     - 191,915, 240,103
     - 191,915, 240,103
     - 191,915, 240,103
   * - ``load_start_ns``, ``load_end_ns``
     - 296,283, 344,471
     - 296,283, 344,471
     - 296,283, 344,471
   * - simulation CPU time, bench
     - 30.1 s
     - 31.6 s
     - 35.5 s

The CPU time moves with the load on the machine; the third run shared it
with other jobs.

Review of the difference from 9a40483
-------------------------------------

Every hunk of ``git diff --patience 9a40483`` over tb/, the extra bench, the
probes, the four-state bench and the scan bench adds lines and removes none.
Each 64-bin change stands in an ``ifdef DARTER_SHORT_RANGE`` branch whose
``else`` branch is the release 2.2 line, untouched, and each 128-bin run
task that the 64-bin build leaves out is wrapped in ``ifndef``. We checked
this by deleting the 64-bin branches and the define's directives from each of
the seven files and comparing the rest with 9a40483: all seven are identical,
byte for byte. No check, stimulus or figure of the 128-bin bench was removed
or loosened. (Git's default diff pairs the copied run tasks with the
originals and shows 79 lines as moved. The patience and histogram diffs show
none.)

The hunks of ``tb/darter_rsp_tb.sv``:

- ``ID_VALUE`` is 0x44525353 and the instance is ``darter_rsp_short`` under
  the define.
- ``load_case`` reads ``tests/cases/short/`` and requires exactly 1,024
  beats (beat 1,023 present, beat 1,024 absent) starting with ``adc_first``.
- ``window_weight`` uses the 64-point window, ``cube_cell`` and
  ``cube_word`` a chirp of 256 beats and ``bitrev6`` of the sample, so the
  cell index has 11 bits.
- ``do_push_beats`` marks beat 1,023 as the last and puts its chirp gaps
  after every 256 beats. ``do_check_cube`` reads 2,048 cells and
  ``spread_cell`` spreads over them.
- Three common bench tasks get a 64-bin line each: ``held_beats`` takes its
  source beats modulo 1,024 and writes its window cell in chirp 2 (beat
  512 + round, where the 128-bin line uses beat 1,024 + round, also chirp 2),
  ``held_snapshot`` sends 1,024 beats, and ``random_traffic`` sends 1,024
  beats and picks window cells below 2,048.
- The twelve 128-bin run tasks and the processes of ``edge_cases`` and
  ``reset_sweep`` are left out of the 64-bin build by ``ifndef``.
- The 64-bin runs (one block of 1,233 lines), the processes of ``gaps`` and
  ``long_chirps``, and the 64-bin run names and watchdog times in ``main``.

``tb/darter_tb_ahb_check.sv`` classifies a data phase as a window access
from ``haddr[15:13] = 010`` in the 64-bin build, so 0x6000 to 0x7FFF must
get the two-cycle ERROR. In ``tests/extra/darter_extra_tb.sv`` the hunks
give the instance, the beat to cell map, the case folder and its 1,024-beat
check, the window weight, the bank map (``g(r) = r[2:0] ^ r[5:3]``), the
word of ``core_reset_beats`` for ``W[1] = 355`` (0xFF4F00B1), the last beat
1,023 in four runs, 1,000 instead of 3,000 cycles before the reset of
``core_reset_pass`` so that it still falls in the range pass (3,072
cycles), range bins below 64 in ``window_gate_closed``, and the SRAM address
pins of 8 bits in 9-bit slots for the port log. The probes get the 64-bin
bank of a window cell and bind into ``darter_rsp_short``. The four-state and
scan benches change the instance, and the scan bench the SRAM it watches.

64-bin runs
-----------

The runs follow the specification's list of short-range runs and the
interface's section Short-range part. All twelve pass on commit 068b557 in
21.5 s of CPU time (``DESIGN=designs/darter_rsp_short.json
scripts/run_bench.sh``).

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - run
     - checks
     - CPU
   * - ``workload``
     - scene_a and scene_b 12,000 cycles apart with chirp gaps of 40, both
       streams and the final cube against the model, every gate closed in
       the ARMED window, more than 2,000 ARMED cycles with every gate closed
       before scene_b, an ARMED window of at least 18,000 ns, the full-load
       window inside the range pass, processing at most 8,000 cycles
     - 1.2 s
   * - ``burst``
     - four chirps back to back with ``clk_adc`` 100 ppm fast and the window
       busy, no OVERFLOW, the stream and cube; then the held-beat rounds of
       the 128-bin burst
     - 1.2 s
   * - ``gaps``
     - the eight other cases with random gaps inside and between chirps, one
       gap of 100 us in mid-chirp, random ``det_ready`` in every second
       snapshot
     - 5.4 s
   * - ``backpressure``
     - the dense case at caps 1,024, 1 and 0 with ``det_ready`` held past the
       next snapshot: 64 overruns for its 64 beats (``adc_first`` once), and
       with the stream released mid-snapshot, one overrun for each beat
       popped before the trailer and none after
     - 2.3 s
   * - ``window``
     - reads and writes in IDLE, ARMED, ACQUIRE, refusal in every pass, the
       same-word read against ingress at eight phases, the case's write in
       the last ACQUIRE cycles, 0x6000 to 0x7FFF refused without touching
       the cube
     - 1.5 s
   * - ``framing``
     - ``adc_first`` in IDLE, missing, late and early, 110 beats after the
       snapshot counted one each, ``adc_first`` in CFAR counted once
     - 0.8 s
   * - ``long_chirps``
     - two snapshots of 2,048 beats in chirps of 512: the first 1,024 beats
       give the model's stream and cube, the other 1,024 count 1,024
       overruns and raise ``irq``; then a 1,024-beat snapshot with no count
     - 1.7 s
   * - ``reset_core``
     - ``rst_core_n`` in ACQUIRE with a read in flight, in each pass, in
       CFAR with the stream held, in ARMED with every gate closed, accesses
       in the first cycles after it, beats cut at 32 phases
     - 2.1 s
   * - ``reset_fab``
     - ``rst_fab_n`` in ARMED, around register writes and window reads, in
       ACQUIRE with a window write, in each pass, a transfer at each of the
       first four edges after it
     - 0.7 s
   * - ``reset_adc``
     - ``rst_adc_n`` in ARMED, mid-burst in ACQUIRE, in RANGE and CFAR, a
       beat at the first edge after it
     - 0.5 s
   * - ``reset_all``
     - all three resets at the minimum length from four random states
     - 0.8 s
   * - ``registers``
     - reset values with ID 0x44525353, access types, ERROR responses, RW1C
       against events, scan capture, shift entered and left in ARMED, the
       ``CAPPED`` interrupt
     - 3.3 s

The workload's figures::

    NOTE 93505.0 ns processing took 6382 clk_core cycles
    NOTE 213475.0 ns processing took 6380 clk_core cycles
    NOTE scene_b's first beat came after 2757 clk_core cycles of ARMED with every gate closed
    FIGURE processing_cycles 6382
    FIGURE idle_start_ns 94505
    FIGURE idle_end_ns 120091
    FIGURE load_start_ns 150669
    FIGURE load_end_ns 176254

Processing takes 6,382 cycles against the specification's estimate of about
6,390 and the bound of 8,000. The ARMED window is 25,586 ns (at least 18,000
asked), and the full-load window ends 26,585 ns after the last beat, inside
the range pass of 30,720 ns. The figure keeps the name
``processing_cycles``, because the locked goal reads
``bench_processing_cycles``.

The extra bench's eleven runs pass on the 64-bin configuration in the probed
build. ``DESIGN=designs/darter_rsp_short.json tools/xcheck.sh`` passes 34 of
34 checks on ``darter_rsp_short``.

Coverage and mutants
--------------------

``signoff run signoff/darter_rsp_short.toml --only
design,bench,coverage,mutants -j 6`` on commit 48800f1 passed all four
steps (bench 143 s, coverage 162 s, mutants 358 s)::

    PASS  coverage     3 of 3 items passed, 162 s
            note: lines: 96.3% by the design's own bench alone, which is what binds at a release
            note: branches: 91.1% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 358 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - bar
     - 64-bin bench
     - release 2.2 (128 bins)
   * - lines
     - 90%
     - 96.3%
     - 99.4% at the RTL freeze
   * - branches
     - 90%
     - 91.1%
     - 98.7% at the RTL freeze
   * - mutants, all modules
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - mutants, control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20

Most of the branches left unreached are the odd entries of the W128
twiddle ROM, which the 64-point range pass never reads (it takes every
second entry), the FIFO's full branch and the ingress stall and spare
request paths, which no beat stream at 10 ns reaches.

The survivors:

- 27 (all), ``u_xbar.ingress_write`` inverted, and 92, 94, 96 and 100
  (control) are the survivors that the README lists for release 2.2 under
  the same numbers, and its reasons hold. The extra bench's probed build
  catches 27, and sign-off builds it without the probes.
- 11 (all), the beat count's test in ``u_ingress.acquiring`` stuck at 1,
  sits in the logic of survivor 94 (``in_acquire`` stuck at 1). It was not
  analysed further, and no proof was run for it.
- 24 (all), bit 2 of a constant in the read bank select of
  ``u_xbar.slot_bank``, is new in this draw. It was not analysed, and no
  test was added for it.

No test was added for a survivor in this round. Both bars are met, and the
two new survivors remain open.

What failed, and what was not run
---------------------------------

- The window and register checks were seen to fail on a bad input: a
  working copy of the RTL, before commit 068b557, served 0x2000 to 0x3FFF as
  the window and refused 0x4000. The bench reported ``0x3ffc read gave OKAY,
  expected ERROR`` and ``0x4000 read gave ERROR, expected OKAY``. The
  committed RTL passes.
- ``tests/extra/negative.sh`` keeps its 26 entries on the 128-bin
  configuration and adds two 64-bin ones, the group address gate stuck open
  (bench ``window``) and the group gates closed in shift (extra
  ``shift_gates_closed``). All 28 failed as expected on commit 48800f1::

      ok   address_gate_open, bench window (designs/darter_rsp_short.json): ... Assertion failed in da
      ok   group_gates_no_shift, extra shift_gates_closed (designs/darter_rsp_short.json): ... Asser
      28 failed as expected, 0 did not
- The scan shift bench takes the define. ``scripts/scan_shift.sh`` passes
  the configuration's define and SRAM model from commit 0f4264b on, whose
  message reports the short layout's 8 chains shifted with this bench. We did
  not run the scan shift ourselves.
- The 64-bin set of commit 48800f1 had no ``reset_sweep`` and no
  ``edge_cases`` run, because of the limit of twelve runs. The edge cases run
  in ``gaps``. The reset sweep was added later, in place of a run of its own
  for ``long_chirps`` (section Reset sweep and survivors 11 and 24).
- All runs are at ``NUM_BFLY = 2``.

Weaknesses of the bench
-----------------------

- The overrun count of a snapshot that meets a released stream is judged
  within five values (the beats popped before the trailer, less up to four
  in the FIFO and its synchronizers), because the interface gives no exact
  latency from a beat at the pin to the sequencer.
- The full-load window is held to the specification's length of the range
  pass, not to an observed state change, to keep the bus quiet in it.
- In the 128-sample snapshots (``long_chirps``, now part of ``framing``) the
  first 1,024 beats are a 64-bin case and the rest
  another case's beats. The part sees beats only, so this stands for an AFE
  at 128 samples, but no 128-sample scene of the model is used.

Reset sweep and survivors 11 and 24
-----------------------------------

The 64-bin set now has a ``reset_sweep`` run, and the twelve runs stay twelve
because ``long_chirps`` became the last part of ``framing``. The two
128-sample snapshots and the 64-sample snapshot after them keep every check
they had (1,024 overruns each, ``IRQ_STATUS.OVERRUN``, the stream and the
cube of the first 1,024 beats, the counts after ``OVERRUN`` and ``DONE`` are
cleared).

The sweep is the 128-bin ``reset_sweep`` task, now built for both
configurations. Its steps (``rst_fab_n`` across register writes and 112
window phases, ``rst_core_n`` across window and register writes,
``rst_adc_n`` in 32 phases of the pointer crossings in ACQUIRE and ARMED,
``rst_fab_n`` and ``rst_core_n`` across the event stretch, and both
together across both reset notices) run at the 64-bin sizes, since the cell
picks and the final snapshot take the define. Without the define the bench
preprocesses to the same text as before (``verilator -E -P``, compared with
commit 55c91a6 byte for byte).

Under the define the final snapshot also carries an ``rst_adc_n`` sweep in
RANGE. In each of 24 phases, 3.125 ns apart over three ``clk_adc`` periods,
14 beats without ``adc_first`` are sent, the pin falls for 200 ns after the
tenth, and four more beats follow from the eighth ``clk_adc`` edge after the
rise. The overrun count must grow by at least the beats taken at the pin
100 ns or more before the fall (the plan gives at most 30 ns to see a push
and one cycle to pop it) plus four, and by at most the beats taken before the
fall plus four. The snapshot must then give the model's stream. All 24 phases
began in RANGE, and the count crossed the pointer transfer as the phase
moved::

    NOTE rst_adc_n 1.000 ns after a beat in state 3: 14 overruns, 11 to 15 expected
    NOTE rst_adc_n 19.750 ns after a beat in state 3: 15 overruns, 11 to 15 expected
    NOTE rst_adc_n 44.750 ns after a beat in state 3: 16 overruns, 12 to 16 expected
    NOTE rst_adc_n 69.750 ns after a beat in state 3: 17 overruns, 13 to 17 expected
    NOTE rst_adc_n sweep: 24 of 24 phases began in RANGE

Mutant 11 sticks the test ``beat_count != 0`` in ``u_ingress.acquiring`` at 1.
The count is zero in ACQUIRE only after beat 1,023, so the mutant takes a beat
that follows the last one as beat 0 of the cube while the state still reads
ACQUIRE. The interface says such a beat is handled as in RANGE and counted. No
run sent beats close behind beat 1,023 while a window access held ACQUIRE.
The snapshots of 2,048 beats had a chirp gap there and no window traffic.
``framing`` now
adds five trials. Each sends 1,032 beats back to back with beat 1,023 aligned
to ``clk_fab`` and a train of four window reads from a different ``clk_fab``
edge (61 ns before beat 1,023 to 19 ns after it), expects exactly 8 overruns
and STATUS in RANGE, and ends the pass with ``rst_core_n``. A read taken more
than 100 ns before beat 1,023 must give OKAY, and at least one trial must
see an OKAY read end 75 ns or more after it. The same change planted in a
copy of the RTL fails all five trials::

    ERROR 634665.0 ns framing overrun_count [beats after beat 1,023, window reads from edge 0]: 6 overruns for the 8 beats after beat 1,023 (reads from -61.0 ns)
    ERROR 688825.0 ns framing overrun_count [beats after beat 1,023, window reads from edge 2]: 7 overruns for the 8 beats after beat 1,023 (reads from -21.0 ns)

Mutant 24 inverts bit 2 of the constant 0 that ``u_xbar.slot_bank`` takes
for an engine slot while its butterfly has no read. The slot then captures
the port-1 output of bank 4 instead of bank 0. The captured word goes to the
engine only with ``rd_valid``, to CFAR only with ``cf_rd_data_valid`` and to
the window bridge only at the end of a window read, and each of those reads
sets the slot's bank itself. With ``NUM_BFLY = 2`` both butterflies read in
every dispatch cycle, and block scaling looks only at written words. The
mutant therefore changes no port and no register under the specification,
and no test can catch it. We planted it in a copy of the RTL for all four
slots at once: the twelve 64-bin runs and the eleven extra runs all pass.

The planted faults, each in a copy of the RTL in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - change
     - run
     - result
   * - ``acquiring`` without the beat count test (mutant 11)
     - ``framing``
     - fails, 5 of 5 trials
   * - ``COUNT_DISCARDS`` 0 in the 64-bin part
     - ``reset_sweep``
     - fails, 0 overruns against 11 to 15 in RANGE
   * - FIFO read side without its reset
     - ``reset_sweep``
     - fails earlier, in the event step (``OVERRUN_COUNT`` 13 against 0)
   * - ``slot_bank`` of an idle slot 4 (mutant 24)
     - every run, both benches
     - all pass

The 64-bin runs on commit 5d2c854 (``DESIGN=designs/darter_rsp_short.json
scripts/run_bench.sh``, pinned to six cores beside other jobs):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - run
     - CPU before
     - CPU after
   * - ``workload``
     - 1.0 s
     - 1.1 s
   * - ``burst``
     - 1.1 s
     - 1.0 s
   * - ``gaps``
     - 3.9 s
     - 4.0 s
   * - ``backpressure``
     - 1.4 s
     - 1.5 s
   * - ``window``
     - 1.1 s
     - 1.1 s
   * - ``framing``
     - 0.5 s
     - 2.6 s
   * - ``long_chirps``
     - 2.2 s
     - in ``framing``
   * - ``reset_core``
     - 2.5 s
     - 2.1 s
   * - ``reset_fab``
     - 0.9 s
     - 0.6 s
   * - ``reset_adc``
     - 0.5 s
     - 0.5 s
   * - ``reset_all``
     - 0.7 s
     - 0.8 s
   * - ``reset_sweep``
     - none
     - 1.8 s
   * - ``registers``
     - 3.7 s
     - 3.4 s
   * - total
     - 19.5 s
     - 20.4 s

One run with another job beside it took 25.5 s in all. The workload's
figures are unchanged (processing 6,382 cycles). The 128-bin bench passes 12
of 12 with processing 13,565 cycles (31.0 s before, 35.2 s after, with the
same preprocessed text).

``signoff run signoff/darter_rsp_short.toml --only
design,bench,coverage,mutants -j 6`` on commit 5d2c854::

    PASS  bench        18 of 18 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 352 s
            note: lines: 96.3% by the design's own bench alone, which is what binds at a release
            note: branches: 91.1% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 704 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - bar
     - commit 48800f1
     - commit 5d2c854
   * - lines
     - 90%
     - 96.3%
     - 96.3%
   * - branches
     - 90%
     - 91.1%
     - 91.1%
   * - mutants, all modules
     - 26 of 30
     - 27 of 30
     - 28 of 30
   * - mutants, control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20

Mutant 11 is caught by ``framing``. The survivors are 24 (no observable
change, above), 27, 92, 94, 96 and 100, whose reasons stand as listed
earlier in this record. Coverage gives the same figures to one decimal.

Shift in the registers run
--------------------------

Sign-off's gate simulation of run f16's routed netlist of the 64-bin
configuration, with the scan chains stitched, failed ``registers`` from all
four starts (seeds 1 to 3 and all ones). The errors began in shift::

    ERROR 150745.0 ns registers det_unexpected [shift]: word 0/c0d00c10 accepted with no snapshot expected
    ERROR 150761.0 ns registers shift [shift]: det_valid high in shift
    ERROR 150780.0 ns ahb_protocol: hreadyout low or hresp high outside a data phase of this slave (address 0x4018, kind 2, cycle 5)
    NOTE registers: 12857 bench errors, 24 AHB protocol errors, 0 detection protocol errors, 12786 words, 8575 trailers

The run entered shift in ARMED and expected ``det_valid`` low in shift and
the block still ARMED, with its registers, after it. That is true of the RTL
only, which has no chains, so ``scan_en`` changes nothing there. In the
netlist every chained register takes chain data in shift, the outputs show
it, and after shift the state and the registers hold what the chains left.
The Darter-RSP specification (section Scan) and the interface (section
Resets) now leave the functional outputs undefined in shift, ask for all
three resets at their minimum length after ``scan_mode`` and ``scan_en``
fall, and keep the SRAM words.

``shift_entry_exit`` now follows that:

- Before shift it arms, writes eight cells and sees every gate close in
  ARMED, as before.
- From the rise of ``scan_en`` the outputs are not judged. The AHB and
  detection protocol checkers see an idle slave and ``det_valid`` low, the
  ``irq`` check is off, and ``det_ready`` is held low so that no word is
  taken. The masking exists only in the 64-bin build.
- As soon as ``scan_mode`` falls, all three resets are held low together for
  200 ns. The outputs are judged again from the fifth ``clk_fab`` edge after
  the fall, by which ``det_valid``, ``irq`` and the slave must be in reset,
  so the rest of the reset and its release are checked as in every other run.
- After the resets every register reads its reset value (ID 0x44525353), the
  state is IDLE and the eight cells read back unchanged through the window.
  The block is then armed again, every gate must close in ARMED, and the
  ``CAPPED`` part follows as before.

The check of ``det_valid`` in shift is gone, and no other check of the run
changed. The outputs also stay unjudged between the fall of ``scan_mode``
and the fifth ``clk_fab`` edge of the resets, because the chain data still
drives them until the reset synchronizers act. Without the define the bench
preprocesses to the same text as commit 70561ca (``verilator -E -P``, byte
for byte).

We repeated sign-off's gate simulation with the build and run commands that
it left beside its log, on the same flattened netlist and SRAM model,
changing only the bench and the build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - before
     - after
   * - netlist, ``registers``, seed 1
     - fail, 12,881 errors
     - pass, 0 errors
   * - netlist, ``registers``, all ones
     - fail, 8,697 errors
     - pass, 0 errors
   * - SRAM read and write collisions in the netlist run, seed 1
     - 47
     - 0
   * - RTL, ``registers``
     - pass, 3.4 s
     - pass, 3.4 s
   * - RTL, twelve 64-bin runs
     - 12 of 12
     - 12 of 12, processing 6,382 cycles
   * - RTL, twelve 128-bin runs
     - 12 of 12
     - 12 of 12, processing 13,565 cycles

The new checks were seen to fail on a bench copy that leaves out the resets
after shift. On the RTL the block stays ARMED with ``ENABLE`` set::

    ERROR 152685.0 ns registers register_value [after shift, reset values after shift]: CTRL (0x04) reads 0x00000001, expected 0x00000000
    ERROR 153285.0 ns registers state [after shift]: after shift and resets: STATUS state 1 core_reset 0, expected state 0

On the netlist the same copy fails at once on detection words that the chain
data offers once the outputs are judged again (13,330 errors from seed 1).
A second copy that also keeps the outputs masked and ends the run after the
cell reads shows the register check itself failing on the netlist::

    ERROR 152585.0 ns registers register_value [after shift, reset values after shift]: CTRL (0x04) reads 0x00000001, expected 0x00000000
    ERROR 152705.0 ns registers register_value [after shift, reset values after shift]: DET_CAP (0x10) reads 0x00000024, expected 0x00000400
    ERROR 153185.0 ns registers state [after shift]: after shift and resets: STATUS state 1 core_reset 0, expected state 0
    ERROR 153345.0 ns registers window_data [after shift]: cells kept through shift: cell 0x039 read 0x00000000, expected 0x5c1f0039

Not run: the netlist with seeds 2 and 3, the other eleven runs on the
netlist (they do not enter shift), the synthesized netlist, and coverage and
mutants on the changed bench. No SRAM write leak in shift was planted.
