====================
Darter-RSP interface
====================

Darter-RSP has one interface on each edge. ADC beats enter on the west edge
with ``clk_adc``, the AHB-Lite slave and ``irq`` sit on the north edge with
``clk_fab``, detections leave on the east edge with ``clk_core``, and the
clocks, resets and scan ports enter on the south edge. This document gives
everything that can be seen at these ports. The arithmetic that produces the
detections and the derivations of the sizes are in Darter-RSP
specification, and the reference model computes the expected detection
streams and cubes from it.

Ports
=====

Every port name is fixed. Widths are in bits, and "in reset" gives the value
of an output while the reset of its domain is asserted.

ADC (west, ``clk_adc``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - description
   * - ``adc_valid``
     - in
     - 1
     - a beat is present at this rising ``clk_adc`` edge
   * - ``adc_first``
     - in
     - 1
     - the beat is beat 0 of chirp 0 of a snapshot, looked at only with
       ``adc_valid``
   * - ``adc_data``
     - in
     - 48
     - ``{q1, i1, q0, i0}``, 12-bit two's complement each

AHB-Lite (north, ``clk_fab``)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - port
     - dir
     - width
     - in reset
     - description
   * - ``ahb_hsel``
     - in
     - 1
     -
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     -
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     -
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     -
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     -
     - must be 2 (word) for a transfer
   * - ``ahb_hburst``
     - in
     - 3
     -
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     -
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     -
     - write data in the data phase
   * - ``ahb_hready``
     - in
     - 1
     -
     - the previous data phase on the bus ends at this edge
   * - ``ahb_hreadyout``
     - out
     - 1
     - 1 (note 1)
     - this slave's data phase ends at this edge
   * - ``ahb_hresp``
     - out
     - 1
     - 0 (note 1)
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - not valid
     - read data, valid only in the last cycle of an OKAY read
   * - ``irq``
     - out
     - 1
     - 0
     - interrupt, level, high while any enabled status bit is set

Note 1. The AHB front end has no reset. Its outputs are 1 and 0 from the
first ``clk_fab`` edge with ``ahb_hready`` high and no transfer, and a
transfer in the fabric reset gets the two-cycle ERROR (section Where requests
meet). A window read whose address phase came before the fabric saw the reset
can hold ``ahb_hreadyout`` low for up to four cycles after ``rst_fab_n``
falls. Where ``rst_fab_n`` is the bus reset itself (HRESETn), the manager is in
reset too and no transfer meets it.

Detections (east, ``clk_core``)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - port
     - dir
     - width
     - in reset
     - description
   * - ``det_valid``
     - out
     - 1
     - 0
     - a word is offered
   * - ``det_data``
     - out
     - 32
     - not valid
     - detection or trailer word
   * - ``det_last``
     - out
     - 1
     - 0
     - the word is the trailer of a snapshot
   * - ``det_ready``
     - in
     - 1
     -
     - the receiver takes the word at this edge

Clocks, resets and test (south)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - 100 MHz, main clock
   * - ``clk_fab``
     - in
     - 1
     - 50 MHz from the same PLL, rising edges aligned with ``clk_core``
   * - ``clk_adc``
     - in
     - 1
     - 40 MHz from the AFE, asynchronous to both
   * - ``clk_scan``
     - in
     - 1
     - 25 MHz, scan shift only
   * - ``rst_core_n``
     - in
     - 1
     - reset of the ``clk_core`` domain, active low, asynchronous
   * - ``rst_fab_n``
     - in
     - 1
     - reset of the ``clk_fab`` domain, active low, asynchronous
   * - ``rst_adc_n``
     - in
     - 1
     - reset of the ``clk_adc`` domain, active low, asynchronous
   * - ``scan_mode``
     - in
     - 1
     - 0 in function, 1 in shift, static
   * - ``scan_en``
     - in
     - 1
     - 0 in function, 1 in shift
   * - ``scan_in``
     - in
     - 8
     - chain inputs, ``clk_scan``
   * - ``scan_out``
     - out
     - 8
     - chain outputs, ``clk_scan``, no function in ``func``

Timing budgets
--------------

The AHB and detection budgets count from the mean clock arrival at the
registers. The ADC budget counts from ``clk_adc`` at the pin, because the AFE
sends the clock with the data. Minimum delays not listed are 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max, min
     - output max
   * - ``adc_*``
     - ``clk_adc``
     - 11 ns, 1.5 ns
     -
   * - ``ahb_*`` inputs
     - ``clk_fab``
     - 12 ns, 0 ns
     -
   * - ``ahb_*`` outputs, ``irq``
     - ``clk_fab``
     -
     - 11 ns
   * - ``det_ready``
     - ``clk_core``
     - 5.5 ns, 0 ns
     -
   * - ``det_valid``, ``det_data``, ``det_last``
     - ``clk_core``
     -
     - 5 ns

ADC beats
=========

A beat is taken at a rising ``clk_adc`` edge with ``adc_valid`` high.
``adc_data`` holds ``i0`` in bits [11:0], ``q0`` in [23:12], ``i1`` in [35:24]
and ``q1`` in [47:36]. A chirp is 512 beats in sample-major order. Beat ``k``
of a chirp holds sample ``n = k >> 2`` of receivers ``x0 = 2(k mod 4)`` (in
``i0``, ``q0``) and ``x0 + 1`` (in ``i1``, ``q1``). A snapshot is four chirps,
transmitters 0 to 3 in turn, 2,048 beats in all. ``adc_first`` marks beat 0 of
chirp 0 and no other beat. ``adc_valid`` may have gaps of any length, between
chirps and inside them.

A beat leaves the ingress FIFO within 7 ``clk_core`` cycles of the
``clk_adc`` edge that takes it (70 ns at 100 MHz, 87.5 ns at 80 MHz), from the
FIFO table's 3 edges until its write pointer is seen, 3 older beats ahead of
it and one cycle held by a window write (Darter-RSP specification, section
Ingress FIFO). A beat taken in ACQUIRE is written to the cube within 4
``clk_core`` cycles after it leaves the FIFO, unless a restart follows within 3
``clk_core`` cycles, which may leave it unwritten. The state reads RANGE from
at most 5 ``clk_core`` edges after beat 2,047 leaves it unless a granted window
access is outstanding. Beats pass the FIFO in order and are handled by the
sequencer state in the ``clk_core`` cycle in which they leave it:

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - state
     - beat without ``adc_first``
     - beat with ``adc_first``
   * - ARMED
     - discarded
     - starts ACQUIRE as beat 0
   * - ACQUIRE, beats 1 to 2,047
     - taken as the next beat
     - drops the partial snapshot (``DROP_COUNT`` + 1, ``IRQ_STATUS.DROP``)
       and restarts acquisition with this beat as beat 0
   * - IDLE, RANGE, AZIMUTH, ELEVATION, CFAR
     - discarded
     - discarded, counts an overrun (``OVERRUN_COUNT`` + 1,
       ``IRQ_STATUS.OVERRUN``)

Beat 2,047 completes the snapshot. A later beat is handled as in RANGE even
while the state still reads ACQUIRE. A snapshot whose ``adc_first`` is missing
is discarded beat by beat and counts nothing. Discarded beats never reach the
cube.

The FIFO is deep enough for four chirps sent back to back (Darter-RSP
specification, section Ingress FIFO). If it is ever full, the beat is dropped
and an overflow flag is set, which sets ``IRQ_STATUS.OVERFLOW``. The flag stays
set until the FIFO is reset, so only the first overflow after a reset raises
the bit. A snapshot that lost a beat carries data from later beats and is not
defined.

Snapshot states
===============

The sequencer state reads in ``STATUS[2:0]``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - code
     - state
     - leaves when
   * - 0
     - IDLE
     - ``CTRL.ENABLE`` is 1, to ARMED
   * - 1
     - ARMED
     - a beat with ``adc_first`` arrives, to ACQUIRE, copying ``CFAR_CFG``
       and ``DET_CAP`` for the snapshot. ``ENABLE`` is 0, to IDLE.
   * - 2
     - ACQUIRE
     - beat 2,047 is written and no granted window access is outstanding, to
       RANGE. The FIFO is reset before beat 2,047, to ARMED.
   * - 3
     - RANGE
     - the range pass ends, to AZIMUTH
   * - 4
     - AZIMUTH
     - the azimuth pass ends, to ELEVATION
   * - 5
     - ELEVATION
     - the elevation pass and the power are written, to CFAR
   * - 6
     - CFAR
     - the trailer is accepted, to ARMED if ``ENABLE`` is 1, else to IDLE

A write of ``ENABLE`` = 0 from ACQUIRE to CFAR lets the snapshot run to its
trailer, and the block then goes to IDLE.

Detection stream
================

``det_*`` is a valid/ready stream on ``clk_core``. A word is transferred at a
rising edge with ``det_valid`` and ``det_ready`` both high. While
``det_valid`` is high and ``det_ready`` low, ``det_data`` and ``det_last``
hold. ``det_valid`` never falls without a transfer, except by ``rst_core_n``.
``det_valid`` does not wait for ``det_ready``, and ``det_ready`` may stay low
for any time. While the stream is held the block stays in CFAR, and a snapshot
that arrives meanwhile is an overrun.

Detections leave ordered by elevation bin ``t`` first, then by azimuth half
(``a`` below 4 first), then by range bin ``r`` and last by ``a`` within the
half, as Darter-RSP specification, section CFAR, derives. The first ``cap``
detections of a snapshot are sent (``cap`` from ``DET_CAP``) and the rest are
counted as dropped. No other detection is ever lost, however long the stream
is held. Then comes the trailer, the only
word with ``det_last`` = 1. Every snapshot that reaches CFAR ends with exactly
one trailer, also when it has no detections.

.. list-table:: Detection word (``det_last`` = 0)
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 31:28
     - block exponent ``E``, saturated to 15
   * - 27:26
     - elevation bin ``t``
   * - 25:23
     - azimuth bin ``a``
   * - 22:16
     - range bin ``r``
   * - 15:0
     - magnitude, the power ``P`` of the cell as a 16-bit floating value

The magnitude is ``{e[4:0], m[10:0]}``. For ``P`` = 0 it is 0. Otherwise ``e``
is the position of the highest set bit of ``P`` (0 to 30) and ``m`` holds the
11 bits below it, aligned to the left and filled with zeros when ``e`` is
below 11::

    m = (e >= 11) ? (P >> (e - 11)) & 0x7FF : (P << (11 - e)) & 0x7FF

``P`` = 1 also gives 0. The unscaled power is ``P * 4^E``.

.. list-table:: Trailer word (``det_last`` = 1)
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 31:27
     - block exponent ``E`` (0 to 24)
   * - 26:14
     - detections dropped by the cap
   * - 13:11
     - 0
   * - 10:0
     - detections sent (0 to 1,024)

When the trailer is accepted, ``SNAP_COUNT`` counts up, ``LAST_RESULT`` takes
the trailer word and ``IRQ_STATUS.DONE`` is set.

AHB-Lite slave
==============

The slave takes an address phase at a rising ``clk_fab`` edge with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` all high. NONSEQ and SEQ
are both transfers. IDLE and BUSY get a zero-wait OKAY and do nothing.
``ahb_hburst`` and ``ahb_hprot`` are ignored. Only word transfers exist. A
transfer with ``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` other than
0 gets ERROR. Data is little endian.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``ahb_haddr``
     - target
     - response
   * - 0x0000 to 0x002B
     - registers
     - zero wait, OKAY
   * - 0x002C to 0x3FFF
     - none
     - ERROR
   * - 0x4000 to 0x7FFF
     - cube window, cell ``c = haddr[13:2]``
     - fixed 5-cycle data phase, OKAY or ERROR
   * - 0x8000 to 0xFFFF
     - none
     - ERROR

The data phase of every transfer has one of these shapes, with cycles
numbered from 1 after the address phase:

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - case
     - cycles
     - ``ahb_hreadyout``
     - ``ahb_hresp``
   * - IDLE or BUSY, register access
     - 1
     - 1
     - 0
   * - ERROR outside the window
     - 2
     - 0, 1
     - 1, 1
   * - window access, OKAY
     - 5
     - 0, 0, 0, 0, 1
     - 0 in all five
   * - window access, ERROR
     - 5
     - 0, 0, 0, 0, 1
     - 0, 0, 0, 1, 1
   * - any transfer while the fabric is in reset
     - 2
     - 0, 1
     - 1, 1
   * - window access ended by a fabric reset
     - 3 to 5
     - 0 until the last cycle
     - 1 in the last two cycles

A write that ends with ERROR has no effect, except for a window write that
meets a core reset (section Where requests meet). A register write takes
effect at the edge that ends its data phase. Read data is valid in the last
cycle of an OKAY read.

Cube window
-----------

Window address ``0x4000 + 4*c`` reaches cell ``c = {t[1:0], a[2:0], r[6:0]}``.
A size or alignment fault gets the two-cycle ERROR, and so does an access
while the fabric is in reset. Every other window access takes exactly 5
data-phase cycles, whatever its outcome, unless a fabric reset ends it
early (section Where requests meet). The access is served
when the core is in IDLE, ARMED or ACQUIRE, and gets ERROR with no effect in
RANGE, AZIMUTH, ELEVATION and CFAR and while the core is in reset. Grant or
ERROR is decided in ``clk_core`` from the state in the first ``clk_core``
cycle after the address phase.

In IDLE and ARMED the cube holds the power of the last snapshot, cell
``(t, a, r)`` for elevation bin ``t``, azimuth bin ``a`` and range bin ``r``,
until ingress overwrites it. After ``rst_core_n`` cut a snapshot in RANGE,
AZIMUTH or ELEVATION, the cube holds that snapshot's partly processed words
until ingress overwrites them. In ACQUIRE the cells that ingress has already
written hold windowed samples ``{Q, I}``. A window write stores its word until
ingress writes the same cell. A window write accepted in ACQUIRE counts in the
block scaling of the first range stage, unless a restart follows it, even when
ingress overwrites the cell later.

Registers
=========

All registers are 32 bits. Unused bits read 0 and ignore writes. Writes to
read-only registers are ignored with OKAY. Registers marked "core" are copies
of ``clk_core`` values, reset by ``rst_core_n``, and lag the core by up to 2
``clk_fab`` cycles. All others are reset by ``rst_fab_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x44525350
     - constant
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x08
     - ``STATUS``
     - RO
     - live
     - [2:0] state (core), [8] ``CORE_RESET``, 1 while the fabric sees the
       core in reset, from at most 5 ``clk_fab`` edges after ``rst_core_n``
       falls until at most 5 after it rises
   * - 0x0C
     - ``CFAR_CFG``
     - RW
     - 0x00004012
     - [1:0] ``TRAIN_LOG2``, [5:4] ``GUARD``, [15:8] ``ALPHA`` (unsigned
       Q4.4), [22:16] ``MIN_RANGE`` (release 2.3; reads 0 before it)
   * - 0x10
     - ``DET_CAP``
     - RW
     - 0x00000400
     - [10:0] cap, values above 1,024 act as 1,024
   * - 0x14
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``DONE``, [1] ``OVERRUN``, [2] ``DROP``, [3] ``OVERFLOW``,
       [4] ``CAPPED`` (from release 1.2.1)
   * - 0x18
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x1C
     - ``SNAP_COUNT``
     - RO
     - 0 (core)
     - [15:0] snapshots whose trailer was accepted, saturating
   * - 0x20
     - ``OVERRUN_COUNT``
     - RO
     - 0 (core)
     - [15:0] overruns, saturating
   * - 0x24
     - ``DROP_COUNT``
     - RO
     - 0 (core)
     - [15:0] dropped partial snapshots, saturating
   * - 0x28
     - ``LAST_RESULT``
     - RO
     - 0 (core)
     - the last trailer word

The reset value of ``CFAR_CFG`` gives 4 training cells and 1 guard cell on
each side and a factor of 4.0 (``ALPHA`` 0x40). At that factor about 4% of noise cells
detect, which the reference model shows for the workload scenes. ``CFAR_CFG`` and ``DET_CAP`` are copied when a
snapshot starts and act from the next snapshot on. Writing 1 to an
``IRQ_STATUS`` bit clears it, and writing 0 leaves it.

``MIN_RANGE`` (release 2.3) is the first range bin that may be a detection. A
cell of range bin ``r`` below it is not sent, is counted neither as sent nor
as dropped in the trailer and takes no place under the cap, but its power
still trains its neighbours, so every other cell's threshold is unchanged.
With ``MIN_RANGE`` 0 the block behaves as release 2.2, and 127 leaves only bin
127. Software tells release 2.3 from 2.2 by writing the field and reading it
back, since release 2.2 reads 0 there. ``ID`` is the same in both.

Interrupt
=========

``IRQ_STATUS`` bits are set by events in the core:

* ``DONE`` when a trailer is accepted,
* ``CAPPED`` when a trailer is accepted whose dropped count (trailer bits
  26:14) is not zero, in the same ``clk_fab`` cycle as ``DONE``,
* ``OVERRUN`` when a beat with ``adc_first`` is discarded,
* ``DROP`` when a partial snapshot is dropped,
* ``OVERFLOW`` when the FIFO drops a beat.

A bit shows the event within 2 ``clk_fab`` cycles. ``irq`` is the registered
OR of ``IRQ_STATUS & IRQ_ENABLE`` and follows one ``clk_fab`` cycle later. It
stays high until software clears the bits or disables them. An event that
occurs while the fabric is in reset sets no bit, and the core counters count
it as usual.

``CAPPED`` came with release 1.2.1. Before it, software found a capped
snapshot only by reading ``LAST_RESULT`` after every ``DONE``. ``CAPPED`` is
set only together with ``DONE``. Software that sees ``CAPPED``
finds the dropped count in ``LAST_RESULT`` until the next trailer is accepted.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, the testbench must accept either
outcome and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - window write and ingress write on port 0 of one bank in one cycle
     - The window write goes first and ingress writes one cycle later. This
       is not visible at the ports, and the FIFO is sized for it.
   * - window write and ingress write of the same word
     - The cell keeps the write that is captured last. When both come in one
       cycle the window goes first, so the ingress value stays.
   * - window read and ingress write of the same word in one cycle
     - The read is made one cycle later and returns the ingress value. A read
       in another cycle returns the word as it is then, the old value before
       the ingress write and the new one after it. A read never returns an
       unknown value.
   * - window read and ingress write of different words
     - No interaction (the read uses port 1, the write port 0).
   * - window access in RANGE, AZIMUTH, ELEVATION or CFAR
     - ERROR, and neither the cube nor the pass changes.
   * - window access around the step from ACQUIRE to RANGE
     - A request that reaches the sequencer in ACQUIRE is served and RANGE
       waits for it, and a write counts in the scaling of the first range
       stage. A request that arrives in RANGE gets ERROR. The order between
       the last beat and the request is free.
   * - window access around the step from CFAR to ARMED or IDLE
     - ERROR for an address phase at or before the ``clk_core`` edge that
       accepts the trailer, served from the next ``clk_core`` edge on.
   * - window access around the step from IDLE to ARMED, ARMED to IDLE or
       ARMED to ACQUIRE
     - Served in either state.
   * - window access and ``rst_core_n``
     - ERROR when the fabric sees the core in reset at the address phase. An
       access in flight when the pin falls ends at its fixed length with OKAY
       or ERROR (order free), and its write may have been made in either
       case. The cube keeps its contents.
   * - ADC beat on its way into the cube and ``rst_core_n``
     - Order free. The beat is either in the cube whole (both words, one for
       each of its receivers) or not at all, and no other cell changes.
   * - ``rst_core_n`` falls between the acceptance of a capped trailer and
       the ``clk_fab`` edge that takes its event
     - Order free. Either ``DONE`` and ``CAPPED`` are both set, or neither
       is. ``CAPPED`` is never set without ``DONE``.
   * - register write and an event on the same ``IRQ_STATUS`` bit in one
       ``clk_fab`` cycle
     - The event wins and the bit stays 1. This holds for ``CAPPED`` too: a
       write of 1 to bit 4 in the cycle in which a capped trailer sets it
       leaves ``CAPPED`` at 1.
   * - write of ``ENABLE`` = 0 and a beat with ``adc_first`` in ARMED
     - Order free. Either the block goes to IDLE and discards the beat, or
       the snapshot runs to its trailer and the block then goes to IDLE.
   * - write to ``CFAR_CFG`` or ``DET_CAP`` and a snapshot start
     - A write within 2 ``clk_fab`` cycles of the start may or may not apply
       to that snapshot (order free). An earlier write applies, a later one
       waits for the next snapshot.
   * - write of ``MIN_RANGE`` during a snapshot (release 2.3)
     - The running snapshot keeps the value copied at its start, also
       through a restart in ACQUIRE. The new value reads back at once and
       gates from the next snapshot on.
   * - ``rst_fab_n`` alone during a snapshot (release 2.3)
     - ``MIN_RANGE`` reads 0 after the reset, the running snapshot keeps
       the value copied at its start, and the next snapshot starts with 0
       unless the field is written again. ``rst_core_n`` clears the copy
       with the snapshot, and ``rst_adc_n`` touches neither.
   * - read of a core value while it changes
     - Returns the whole old or the whole new value.
   * - AHB transfer at an edge at which the fabric is in reset (from the
       third or fourth ``clk_fab`` edge after ``rst_fab_n`` falls to the
       second or third after it rises). An address phase sees the fabric's
       reset state from before its edge.
     - Two-cycle ERROR with no effect. Without a transfer ``ahb_hreadyout``
       is 1 and ``ahb_hresp`` 0.
   * - AHB address phase at an edge before the fabric sees ``rst_fab_n``
       low
     - Served as usual. A register write takes effect at the end of its
       one-cycle data phase with OKAY and is then cleared by the reset with
       every other fabric register. A register read returns valid data.
   * - window access in its data phase when the fabric sees ``rst_fab_n``
       low
     - If the data phase has not reached its last two cycles, it ends at
       the next two edges with the two-cycle ERROR, and a window write may or
       may not be made (order free). Otherwise it ends as it would without
       the reset. Read data is valid whenever the response is OKAY.
   * - ADC beat and a FIFO reset (``rst_adc_n`` or ``rst_core_n``)
     - The beat is dropped and counts nothing.
   * - ``rst_adc_n`` in ACQUIRE before beat 2,047
     - The partial snapshot is dropped (``DROP_COUNT`` + 1,
       ``IRQ_STATUS.DROP``) and the state returns to ARMED.
   * - ``det_ready`` and ``rst_core_n``
     - ``det_valid`` falls within 4 ``clk_core`` edges of the falling pin. A
       word may be transferred at an edge before that.

Resets
======

Each reset pin must be held low for at least 200 ns (8 cycles of ``clk_adc``,
10 of ``clk_fab`` and 20 of ``clk_core``) with all three functional clocks
running. The length is derived in Darter-RSP specification, section Reset.
All three pins may fall and rise at any time, and may be released in any
order. At power-up all three are held low together.

No port takes a transfer while the logic behind it is in reset. ADC beats are
dropped, ``det_valid`` is low, and window accesses get ERROR. While the
fabric is in reset, every AHB transfer gets the two-cycle ERROR with no
effect, so a manager that keeps running across ``rst_fab_n`` never sees an
OKAY for a transfer that was not made.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 14 44 42

   * - reset
     - clears
     - keeps
   * - ``rst_core_n``
     - sequencer (IDLE, then ARMED if ``ENABLE`` is 1), engine, crossbar,
       CFAR, both FIFO sides, the core registers (counters, ``LAST_RESULT``).
       A snapshot in flight is lost and not counted. Words already sent of a
       snapshot cut in CFAR get no trailer.
     - fabric registers, cube contents. Registers are served throughout and
       ``STATUS.CORE_RESET`` reads 1.
   * - ``rst_fab_n``
     - AHB slave and fabric registers to their reset values (``ENABLE`` 0,
       ``IRQ_ENABLE`` 0, ``IRQ_STATUS`` 0, ``irq`` low within 4 ``clk_fab``
       edges). The core drops a window request in flight.
     - core state and core registers. A snapshot in flight finishes with its
       copied settings, and the block then goes to IDLE. In ARMED the block
       goes to IDLE.
   * - ``rst_adc_n``
     - both FIFO sides. A partial snapshot in ACQUIRE is dropped as in the
       table above.
     - everything else. The sequencer is unaffected outside ACQUIRE.

The first transfers after a reset ends have the outcomes below, counted in
edges of the port clock after the pin rises:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - port
     - outcome
   * - ``rst_core_n``
     - AHB window
     - ERROR at the first two ``clk_fab`` edges, served from the eighth,
       either in between
   * - ``rst_core_n``
     - AHB registers
     - served at once
   * - ``rst_core_n``, ``rst_adc_n``
     - ADC
     - beats dropped at the first four ``clk_adc`` edges, taken from the
       eighth, either in between
   * - ``rst_core_n``
     - detections
     - ``det_valid`` stays low until the next snapshot reaches CFAR
   * - ``rst_fab_n``
     - AHB
     - an address phase at the first or second ``clk_fab`` edge gets the
       two-cycle ERROR, one from the fourth edge on is served, either at the
       third

In ``shift`` the reset synchronizers are bypassed, and every reset pin acts
directly on its domain. The reset pins are held high during shift. Shift
loads every register on a chain with chain data, so the functional outputs
are undefined in ``shift``, and all three resets must be applied after
``scan_mode`` and ``scan_en`` fall, before any functional use. The SRAM
words are kept through shift.

Short-range part
================

The short-range part of release 4.0, top module ``darter_rsp_short``, holds
64 range bins. It has the ports, port budgets, register map, states and
outcomes given above, except for the differences below. Its arithmetic (the
64-point window and range FFT, CFAR modulo 64) is in Darter-RSP
specification, section Short-range derivative (release 4.0), and the
reference model computes its expected streams and cubes. It has no
``MIN_RANGE``, which came with release 2.3 of ``darter_rsp``, so bits 22:16 of
its ``CFAR_CFG`` read 0 and writes to them have no effect.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``darter_rsp``
     - ``darter_rsp_short``
   * - samples per receiver per chirp
     - 128
     - 64
   * - beats per chirp
     - 512
     - 256
   * - beats per snapshot
     - 2,048, beat 2,047 completes it
     - 1,024, beat 1,023 completes it
   * - snapshot period the part is built for
     - 24,000 ``clk_core`` cycles (240 us)
     - 12,000 ``clk_core`` cycles (120 us)
   * - last beat to accepted trailer, with ``det_ready`` high
     - at most 16,000 ``clk_core`` cycles
     - at most 8,000 ``clk_core`` cycles
   * - cube window
     - 0x4000 to 0x7FFF, ``c = haddr[13:2] = {t[1:0], a[2:0], r[6:0]}``
     - 0x4000 to 0x5FFF, ``c = haddr[12:2] = {t[1:0], a[2:0], r[5:0]}``.
       0x6000 to 0x7FFF get the two-cycle ERROR.
   * - range bin ``r``, detection bits 22:16
     - 0 to 127
     - 0 to 63, bit 22 always 0
   * - block exponent ``E`` in the trailer
     - 0 to 24
     - 0 to 22

Wherever this document names beat 2,047, the short-range part reads beat
1,023. The registers that differ are:

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - offset
     - name
     - access
     - reset
     - fields in ``darter_rsp_short``
   * - 0x00
     - ``ID``
     - RO
     - 0x44525353
     - constant
   * - 0x20
     - ``OVERRUN_COUNT``
     - RO
     - 0 (core)
     - [15:0] overruns as in the table below, saturating

The short-range part also counts a beat that it discards while processing,
so that an AFE still sending 128 samples a chirp is reported. Such an AFE
gives 2,048 beats. The part takes the first 1,024 as its snapshot and counts
the other 1,024 as overruns. Beats are handled by state as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - state
     - beat without ``adc_first``
     - beat with ``adc_first``
   * - ARMED
     - discarded
     - starts ACQUIRE as beat 0
   * - ACQUIRE, beats 1 to 1,023
     - taken as the next beat
     - drops the partial snapshot (``DROP_COUNT`` + 1, ``IRQ_STATUS.DROP``)
       and restarts acquisition with this beat as beat 0
   * - IDLE
     - discarded
     - discarded, counts an overrun
   * - RANGE, AZIMUTH, ELEVATION, CFAR
     - discarded, counts an overrun (``OVERRUN_COUNT`` + 1,
       ``IRQ_STATUS.OVERRUN``)
     - discarded, counts one overrun

A beat after beat 1,023 is handled as in RANGE, and therefore counted, even
while the state still reads ACQUIRE. A snapshot that arrives while the
detection stream is held in CFAR counts one overrun for every beat discarded
there, and its remaining beats are then discarded in ARMED without a count.
``IRQ_STATUS.OVERRUN`` is set by every counted beat, with or without
``adc_first``.
