CFAR lane paths over four leaf cuts at 10 ns
============================================

At 12.5 ns the setup of the paths from the CFAR lane controls into each lane's
``upper_sum`` moved by 0.70 ns with the leaf cuts of the clock tree alone
(run record 018), more than the +0.628 ns that these paths keep on the
release 2.0 layout. We built the release 2.0 layout three more times from the
same placed database, with the clock tree script's leaf box limit
(``leaf_span`` in ``flow/cts.tcl``) at 120, 180 and 225 um instead of 150, and
nothing else changed (``make final THREADS=4`` in scratch clones of commit
e8669df). ``scripts/lane_paths.tcl`` read each routed DEF with its ss
extraction.

.. list-table:: Worst path from the lane controls into ``upper_sum``, and the block, at ss (ns, flow extraction)
   :header-rows: 1

   * - run
     - leaf box
     - lanes, worst
     - lanes, best lane
     - block setup
     - block hold
   * - l10a
     - 120 um
     - +0.979
     - +1.170
     - +0.570
     - +0.047
   * - f10 (release)
     - 150 um
     - +0.628
     - +0.941
     - +0.271
     - +0.047
   * - l10b
     - 180 um
     - +0.815
     - +0.891
     - +0.397
     - +0.117
   * - l10c
     - 225 um
     - +0.885
     - +1.181
     - +0.423
     - +0.114

The spread over the four leaf cuts is 0.351 ns at 10 ns, half of the
0.699 ns at 12.5 ns, because synthesis built these sums faster for the 10 ns
clock. The worst of the four is the release layout's, +0.628 ns. Every layout
met setup and hold at every corner on the flow's extraction and routed with
no router or antenna violation. Sign-off was not run on the three extra
layouts, and the release keeps the 150 um box.
