Antenna faults on the SRAM write pins
=====================================

The first run to GDS (b1, from placement p7) left 46 antenna faults and 3
router DRC markers. Every antenna fault was on an SRAM write-port input on the
outer side edge of a bank (``addr0[2:8]``, ``csb0``). Setup repair had replaced
the drivers near these pins by buffers at the inner edge, so each net crossed
the bank on met5 and came down to the pin through a via4 stack with 10.7 times
the allowed gate ratio.

From run b2 on, the post-clock-tree stage puts a buf_4 beside every SRAM input
whose driver is more than 20 um away (415 pins), in the nearer channel for
outer-edge pins, and keeps it through the repairs. The antenna count fell from
46 to 0.
