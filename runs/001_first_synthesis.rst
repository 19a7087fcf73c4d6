First synthesis and the butterfly count
=======================================

The plan sets ``NUM_BFLY`` to the value whose instance count comes nearest
38,000. We synthesized the first full RTL at the slow corner with both values
(runs p1 and p1b, working tree just before commit 968ebf8).

.. list-table::
   :header-rows: 1

   * - NUM_BFLY
     - instances
     - cell area (um2)
     - flip-flops
   * - 2
     - 40,924
     - 421,771
     - 8,185
   * - 3
     - 49,105
     - 490,807
     - about 9,000

``NUM_BFLY = 2`` is 2,924 over the target and 3 is 11,105 over, so we keep 2.
The design is larger than the plan's 34,000 because CFAR came out at about
17,000 cells against 5,000. Each lane keeps a delay line of up to 23 powers of
32 bits for N = 8 and G = 3, which is 736 flip-flops a lane. We added no logic
and cut no function to move the count.

Synthesis reported a worst slack of -2.86 ns on the CFAR threshold product and
the engine's multiply. That estimate uses no placement, and the first placed
run (p3) met clk_core with +0.99 ns, so no RTL change followed.
