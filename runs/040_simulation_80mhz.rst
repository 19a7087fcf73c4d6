Simulation at the required 80 MHz clocks
========================================

Since release 2.0 every bench run, the extra bench and sign-off's coverage and
mutants had gone at the 100 MHz grade's periods alone, ``clk_core`` 10 ns and
``clk_fab`` 20 ns. At 10 ns two FIFO pops never come in consecutive cycles, so
the ingress spare register never fills. Its fill, its hand-back and the stall
of the stages ahead of it were unreached, and mutants 96 and 100 of the draw
stood as survivors (run record 021). We now run the benches at 10 ns and at
12.5 ns with ``clk_fab`` at 25 ns, and sign-off's bench, coverage and mutants
at 12.5 ns through ``signoff/darter_rsp.toml`` and
``signoff/darter_rsp_eco_80.toml``.

First runs at 12.5 ns
---------------------

On the sources of commit c6c074c, before any new test, every run passed at
12.5 ns: the bench's twelve, the extra bench's eleven in both builds and the
four-state ``burst``. Runs t10a and t80a are ``signoff run --only
lock,design,bench,coverage,mutants`` of the 100 MHz and 80 MHz configurations.
Coverage at 10 ns lists the stall and the spare register as unreached::

    rtl/darter_ingress.v:90   darter_ingress  else    end else if (advance) begin
    rtl/darter_ingress.v:256  darter_ingress  cond_then  assign request_beat_next = request_from_held ? ...
    rtl/darter_ingress.v:268  darter_ingress  elsif   end else if (held_valid) begin
    rtl/darter_ingress.v:269  darter_ingress  if      if (request_taken) begin

At 12.5 ns only the else branch of line 269 is left, a spare register held for
a second cycle. The ``burst`` run's 100 ppm fast ADC clock fills the register
at 12.5 ns (six fills on seed 1, counted by a scratch probe), and catches 96
and 100. The draw also left mutant 10, ``beat_count != 0`` stuck at 1 in
``u_ingress.acquiring``, at both periods.

New tests
---------

* The extra bench's ``ingress_spare_fill`` run places a crossing of a
  ``clk_adc`` edge past a ``clk_core`` edge between beats 18 and 19 of each of
  ten 40-beat bursts, under back-to-back window writes that move by one
  ``clk_fab`` cycle from burst to burst, on a ``clk_fab`` edge in five bursts
  and between two in the others. A probe in the probed build counted one fill
  and one hand-back at 12.5 ns on seeds 1 to 10, and none at 10 ns. Six
  damaged copies of the spare register fail it (``tests/extra/negative.sh``).
* The ``framing`` run sends beats after beat 2,047 at full rate with a window
  access taken at the second to fourth ``clk_fab`` edge after it. The beat
  count wraps to zero at beat 2,047 while the state still reads ACQUIRE, so
  mutant 10 takes the next beat as beat 0. The step fails on a copy with
  that mutant at both periods (``IRQ_STATUS`` reads 0x4, a drop, where 0x2, an
  overrun, is expected). The proof ``formal/prove.sh i10`` of run record 039
  states that the count is never zero in ACQUIRE, which is false.
* The 64-bin part is specified at the 100 MHz grade and stays at 10 ns. At
  12.5 ns its ``workload`` and ``registers`` runs fail in the bench's own
  timing (full-load window past the range pass, no instant with every clock
  low for ``scan_mode``), which we did not change.

Results
-------

Runs t10b and t80b are the same commands on commit 4adca63 with
``--record`` (the recorded figures did not move). Run f19 is ``make signoff
OUTLINE=eco THREADS=8 SIGNOFF_ARGS=--record`` on commit 4adca63, on the
layouts that make had built earlier in the session from an empty ``build/``
(DEFs d265519bc25c... and ab4165709446..., as releases 2.3 and 2.2). It gave
SIGNOFF PASS with 30 checks, then ran ``signoff/darter_rsp_eco_80.toml``
with ``--only`` and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - sources, figure
     - 10 ns before (t10a)
     - 12.5 ns before (t80a)
     - 10 ns after (t10b)
     - 12.5 ns after (t80b)
   * - lines, branches
     - 99.21%, 97.33%
     - 99.29%, 98.75%
     - 99.21%, 97.33%
     - 99.47%, 98.93%
   * - mutants, all
     - 27/30 (10, 24, 27)
     - 27/30 (10, 24, 27)
     - 28/30 (24, 27)
     - 28/30 (24, 27)
   * - mutants, control
     - 16/20 (92, 94, 96, 100)
     - 18/20 (92, 94)
     - 16/20 (92, 94, 96, 100)
     - 18/20 (92, 94)
   * - bench runs, sign-off's time
     - 27.3 s
     - 38.5 s
     - 32.3 s
     - 38.6 s

The patched copy of release 2.3 gives the same draw in f19: 28/30 and 16/20 at
10 ns, and 28/30 and 18/20 at 12.5 ns, with 96 and 100 caught by ``burst``.
Its coverage is 99.21% and 97.34% at 10 ns, and 99.47% and 98.93% at 12.5 ns.
Mutants 92 and 94 rest on ``formal/prove.sh i91`` and ``i93``, which passed
again on these sources, with ``j91`` and ``j93`` failing as they should.

CI
--

CI runs ``signoff/darter_rsp.toml`` with ``--only
lock,design,bench,coverage,mutants``, the patched copy's 80 MHz bench, and
``make bench extra`` at both periods. Each run below is ``.ci/run`` from a clean
clone with an empty HOME and the machine to itself.

.. list-table::
   :header-rows: 1
   :widths: 12 20 48 20

   * - run
     - commit
     - parts
     - result
   * - ci45
     - d050b35
     - sign-off on the sources in one chain (100 MHz, 80 MHz, 64-bin),
       negative runs in one
     - passed, 1,827 s
   * - ci46
     - 876ff40
     - two sign-off chains (100 MHz and 64-bin, 80 MHz), negative runs in
       two halves
     - passed, 1,692 s
   * - ci47
     - 915b629, the tree of 1f1cc41
     - three sign-off chains, negative runs in three parts (11, 12 and 12
       entries)
     - passed, 1,121 s

In ci45 the chain of three configurations took about 24 minutes and the 35
negative entries, one damaged copy after another, 30. Before this work ci44
passed in 682 s.

What is left
------------

* The bench's runs take 38.6 s at 12.5 ns in t80b, and 44.9 s in f19's
  80 MHz run on the patched copy, beside the whole sign-off run. Sign-off
  notes that over 40 s slows gate simulation and mutants. The test plan
  asks for under 40 s.
* The stall ahead of the spare register (``advance`` tied to 1) passes
  ``ingress_spare_fill``, since three pops in consecutive cycles do not occur
  at the specified clocks. No sign-off mutant falls there.
* The fill and hand-back counts exist only in the probed build. Sign-off's
  plain build shows the spare register through coverage.
* Sign-off's early check of release 2.3 on its synthesized netlist was tried
  again with signoff 1.6d and failed the four scan-port exceptions as before.
  The ``tool:`` row stays.
