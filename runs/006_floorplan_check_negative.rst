Floorplan check on a damaged layout
===================================

``scripts/check_floorplan.tcl`` was run on the placed DEF of run p7 and then on
a copy with bank 1 turned from MX to R0 and the net of ``scan_out[3]``
renamed. On the real DEF it passed 2 floorplan and 68 placement checks. On the
damaged copy it failed three and exited 1::

   FAIL  banks 0 and 1 alternate orientation
   FAIL  banks 1 and 2 alternate orientation
   FAIL  chain 3 reaches scan_out[3] after 1044 flip-flops 0 successors after net5364
   68 checks, 3 failed

A first version followed each chain only through direct connections and
failed on the real layout, because repair buffers the chain nets. It now
searches each step breadth-first through buffers and inverters.
