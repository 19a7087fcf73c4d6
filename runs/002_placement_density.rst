Placement density and the crossbar hot spot
===========================================

Run p3 placed the design at the flow's first density target of 0.62. Timing
met (clk_core +0.99 ns at ss, placement wires, ideal clocks), but the
congestion map of a trial global route showed 2,109 gcells at 90% routing use
or more and 175 at 100%, all in one blob of cells around the crossbar and the
engine, while most of the central band stayed empty.

The cause is the crossbar's fan-in and fan-out to all eight banks and both
butterflies, which the placer packs into the smallest area it is allowed. We
lowered the target density to 0.45 (run p4), which spreads the blob over more
of the band.

.. list-table::
   :header-rows: 1

   * - run
     - density
     - gcells at 90% or more
     - gcells at 100%
     - clk_core WNS (ns)
   * - p3
     - 0.62
     - 2,109
     - 175
     - +0.993
   * - p4
     - 0.45
     - 1,250
     - 91
     - +0.719

A trial with routability-driven placement gave the same figures and was left
out. Run p7, on the RTL of commit 968ebf8, placed with no overflow and
clk_core +1.10 ns. Its congestion map is ``doc/pictures/congestion.png``.
