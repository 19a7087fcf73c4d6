Sign-off runs of the gated design and release 1.0
=================================================

Three whole runs were made on the RTL with the five root clock gates, each
from a clean clone of the repository with an empty build folder, on 8 cores.

Run f5, commit 33ea656
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` first stopped in
``make handoff``: the new hand-off netlist check lost every chain at the first
inverter, because timing repair had put inverter pairs on scan paths. The
check was mended to pass inverter pairs and to fail on an odd count (commit
33ea656; with one port buffer of ``scan_in[3]`` made an inverter it printed
``FAIL chain 3 runs from scan_in[3] to an odd number of inverters before
...``). The second start reached the sign-off run, which failed one item::

   FAIL  electrical   18 of 19 items passed, 408 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan

The flow had removed the port buffer of ``clk_scan`` to save 0.24 ns on the
scan trees. It was put back as a ``clkbuf_8`` (commit 2fc4242), and an
``--only electrical,slack`` run on that layout passed both. Run f5 was stopped
during its DRC check, since its layout was superseded.

Run f6, commit 2fc4242
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record``, about 75 minutes for the
flow, the hand-off views and the sign-off run, then the own checks. The
figures it recorded are in ``runs/signoff.csv``. Report lines::

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2848 s
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS darter_rsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run f4 (13fee79)
     - run f6 (2fc4242)
   * - setup slack, func ss (ns)
     - +1.001
     - +1.054
   * - hold slack, worst of both modes and three corners (ns)
     - +0.091 (shift ff)
     - +0.126 (func ff)
   * - synthesized cells
     - 41,027
     - 41,104
   * - standard-cell area (um2)
     - 520,233
     - 521,553
   * - power, workload (mW, SRAMs estimated)
     - 87.2
     - 83.6
   * - clock power (mW)
     - 6.04
     - 4.68
   * - static IR drop (%)
     - 0.036
     - 0.036
   * - coverage, lines and branches (%)
     - 99.4, 98.7
     - 99.3, 98.5
   * - mutants, all and control (%)
     - 93.3, 85.0
     - 96.7, 85.0
   * - ``clk_core`` mean arrival at ss, sign-off's extraction (ns)
     - 3.667
     - 3.788

Worst paths, from the run's timing reports::

   Startpoint: u_ingress.partial_low[9]$_DFFE_PP_
   Endpoint: u_ingress.request_samples[14]$_DFFE_PP_
   Path Group: clk_core
                                          14.1717   data arrival time
                                          15.2255   data required time
                                           1.0538   slack (MET)

   Startpoint: ahb_hwdata[3] (input port clocked by clk_fab)
   Endpoint: u_seq.u_window_bridge.request_wdata[3]$_DFFE_PP_
   Path Group: clk_fab
   Path Type: min
                                           1.5202   data arrival time
                                           1.3947   data required time
                                           0.1255   slack (MET)

The setup path is the window multiply in ingress (product sum into the
request register), at ss. The hold path is an AHB write-data input at ff,
against the ``clk_fab`` tree that the balance step delays by six
``clkbuf_4`` to follow ``clk_core``.

Own checks on the same layout
-----------------------------

``make -k own-checks`` ran after the sign-off run in the same clone. Every
check passed but the clock check::

   12 passed, 0 failed                                   (bench, with the clock-gate probes)
   PASS  hold cell share 0.41% (limit 8%)
   PASS  idle ratio 7.72% (limit 15%)
   8 passed, 0 failed                                    (scan shift through every chain)
   34 passed, 0 failed                                   (four-state reset check)
   Verdict: EQUIVALENT (exit 0)                          (placed and routed netlists against the RTL)
   pass  setup slack 0.924 ns against sign-off's 1.054 ns, off by -0.130 within 0.250 ns
   pass  hold slack 0.123 ns against sign-off's 0.126 ns, off by -0.002 within 0.250 ns
   13 checks, 0 failed                                   (hand-off views in the wrapper, each corner)
   func  ss     clk_core all   7356  16  3.245  3.656  3.788  0.544  FAIL insertion over 3.5
   func  ss     clk_fab  all    216   0  3.559  3.588  3.777  0.219  FAIL insertion over 3.5
   FAIL  4 clock tree figures over their limits

The idle ratio went from 18.48% to 7.72% (ARMED 2.87 mW against 37.24 mW of
standard cells at tt). The clock insertion stays open
(runs/012_clock_insertion.rst), and in shift the ``clk_scan`` trees reach
4.070 ns, which the specification reports beside the functional trees. The
integrator's timing check reads the hand-off views within 0.13 ns of sign-off
at func ss setup, the largest difference, against a bound of 0.25 ns.

Mutant survivors
----------------

Sign-off's mutant run killed 29 of 30 in the general draw and 17 of 20 in
the control draw. The survivors are the same as in run f4 but for the engine
gate, which the bench now kills without its probes:

* 25 (all): a constant bit of the crossbar's read-bank select for a slot
  that is not reading; it only changes which bank drives a data path whose
  result is not taken.
* 91, 93, 95 (control): the reset value of ``delay_last`` in the crossbar,
  ``in_acquire`` stuck at 1 and a ``beat_valid`` path stuck at 0 in ingress.
  In each the mutated value is masked by another condition in every sequence
  that the specification allows, and no better test was found in this work.

Release run r1, commit b191b92
------------------------------

``signoff run signoff/darter_rsp.toml --release`` on commit b191b92 (the
commit of release 1.0), in the clone of run f6 with its build, since b191b92
changes documents and run records only. It took 49 minutes on 8 jobs::

   PASS  drc          3 of 3 items passed, 2831 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS darter_rsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures lie within 2% of those that run f6 recorded. ``make handoff`` in
the same clone wrote the views with ``build/handoff/manifest.txt``, which names
the layout DEF by its sha256 (``62b84dd7cd2e...``). The clock insertion target
is the one miss, held in signoff/pending, so release 1.0 goes out not signed
off.
