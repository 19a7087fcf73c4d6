========================
Darter-RSP specification
========================

Darter-RSP turns one TDM-MIMO radar snapshot into a list of detections in
range, azimuth and elevation. A snapshot is four chirps, one per transmitter,
of eight receivers and 128 complex samples each, which is 4,096 complex
samples from an 8-by-4 virtual array. The block windows the samples and writes
them into a radar cube held in eight 512x32 SRAMs. It then runs a 128-point
range FFT, an 8-point azimuth FFT and a 4-point elevation FFT in place, squares
the result and runs cell-averaging CFAR along range. Each detection leaves as
one 32-bit word on a valid/ready stream, and every snapshot ends with one
trailer word.

The block is one flat level, ``darter_rsp``, on sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Setup is closed at 100 MHz at
ss_100C_1v60 with 5% OCV (release 2.0; releases 1.0 to 1.2.1 were closed at
80 MHz). Hold is closed at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 in both modes, ``func`` and ``shift``. The ports, the registers
and everything seen at them are specified in Darter-RSP interface. This
document holds the design behind them, its floorplan and its clocking.
Release 4.0, a derivative with 64 range bins in eight 256x32 SRAMs, is
described in section Short-range derivative (release 4.0), and release 2.3,
release 2.2 with a near-range gate, in section Near-range gate (release 2.3).

Data flow
=========

We keep the whole snapshot in one cube and run every pass over it in place:

* ADC beats arrive on ``clk_adc``, two receivers a beat, and enter a 16-word
  asynchronous FIFO.
* On ``clk_core`` ingress pops one beat a cycle, multiplies its four
  components by the window, rounds them to 16 bits and writes the two cube
  words of the beat in one cycle.
* After the last beat the sequencer runs 12 FFT stages over the whole cube,
  seven for range, three for azimuth and two for elevation. The last stage
  writes the power ``I*I + Q*Q`` in place of the complex value.
* CFAR reads the power cube, four angle cells a cycle, and sends the
  detections and the trailer on ``det_*``.
* An AHB-Lite slave on ``clk_fab`` holds the registers and a window onto the
  cube.

The sequencer steps through IDLE, ARMED, ACQUIRE, RANGE, AZIMUTH, ELEVATION
and CFAR, and returns to ARMED. Snapshots come every 24,000 ``clk_core``
cycles, and processing must end within 16,000 cycles of the last sample.

Units
=====

The top level holds seven instances. The plan's first estimate of the cell
counts is below. The first synthesis gave 40,924 instances with
``NUM_BFLY = 2`` and 49,105 with 3, so ``NUM_BFLY`` is 2, the value nearest
38,000. The design is larger than estimated because each CFAR lane keeps a
delay line of up to 23 powers of 32 bits, which brings CFAR to about 17,000
cells.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 40 18

   * - instance
     - module
     - clock
     - contents
     - cells (first estimate)
   * - ``u_clkrst``
     - ``darter_clkrst``
     - all
     - scan clock muxes, five root clock gates, reset synchronizers
     - 200 with ``u_cube``
   * - ``u_ingress``
     - ``darter_ingress``
     - ``clk_adc``, ``clk_adc_write``, ``clk_core``, ``clk_ingress``
     - asynchronous FIFO, window ROM, four 12x16 multipliers, beat counter
     - 5,000
   * - ``u_cube``
     - ``darter_cube``
     - ``clk_cube``
     - eight ``darter_bank`` wrappers, each around one SRAM
     - (above)
   * - ``u_xbar``
     - ``darter_xbar``
     - ``clk_cube``
     - address generator, read and write crossbars, block maximum tracker
     - 4,500
   * - ``u_engine``
     - ``darter_engine``
     - ``clk_eng``
     - ``NUM_BFLY`` radix-2 butterflies with twiddle ROMs, scaling, squarers
     - 17,000, and 7,500 more for a third butterfly
   * - ``u_cfar``
     - ``darter_cfar``
     - ``clk_cfar``
     - four CFAR lanes, detection FIFO, cap and trailer
     - 5,000
   * - ``u_seq``
     - ``darter_seq``
     - ``clk_core``, ``clk_fab``
     - snapshot state machine, AHB-Lite slave, registers, window bridge
     - 2,500

The estimate totalled about 34,000 cells with two butterflies and 41,500 with
three.
Synchronizers, clock gates, clock muxes and SRAMs sit behind their own
wrappers (``darter_sync2``, ``darter_clkgate``, ``darter_clkmux``,
``darter_bank``).

Radar cube
==========

Cell ``(t, a, r)`` holds elevation ``t`` (0 to 3), azimuth ``a`` (0 to 7) and
range ``r`` (0 to 127) as one 32-bit word. Before the last stage the word is
``{Q[15:0], I[15:0]}`` in two's complement. After it the word is the unsigned
power ``P``. The cell index is ``c = {t[1:0], a[2:0], r[6:0]}``, and the AHB
window uses the same index.

The bank and the address within the bank are::

    bank(c)    = a ^ g(r) ^ h(t)
    g(r)       = r[2:0] ^ r[5:3] ^ {3{r[6]}}
    h(t)       = {t[0], t[1], 1'b0}
    address(c) = {t[1:0], r[6:0]}

Banks 0 to 3 form the west column from south to north and banks 4 to 7 the
east column. Port 1 of every bank (read only) serves all reads. Port 0 serves
all writes, with all four mask bits set. A bank can be read and written in one
cycle at different addresses.

Ingress writes sample ``n`` of receiver ``x`` in chirp ``j`` into cell
``(bitrev2(j), bitrev3(x), bitrev7(n))``. Every pass is a radix-2
decimation-in-time FFT done in place, which takes its input in bit-reversed
order and leaves its output in natural order. Reversing the bits at ingress
costs only wiring, and after the last stage cell ``(t, a, r)`` holds
elevation bin ``t``, azimuth bin ``a`` and range bin ``r`` with no reordering
pass.

The two receivers of one beat differ in ``x[0]``, which is ``a[2]`` after the
reversal, so their banks differ by ``100`` and ingress can write both words in
one cycle. The four CFAR lanes read ``a = 4*agrp + l`` at one ``t`` and ``r``.
These differ in ``a[1:0]``, so the four reads fall in four banks.

Dispatch order
==============

The bank function is linear over GF(2) in the 12 bits of ``c``. Each bit
therefore has a fixed image in the three bank bits, and the bank of a cell is
the XOR of the images of its set bits.

.. list-table::
   :header-rows: 1

   * - bit
     - r0
     - r1
     - r2
     - r3
     - r4
     - r5
     - r6
     - a0
     - a1
     - a2
     - t0
     - t1
   * - image
     - 001
     - 010
     - 100
     - 001
     - 010
     - 100
     - 111
     - 001
     - 010
     - 100
     - 100
     - 010

A stage on bit ``s`` pairs cell ``p`` (bit ``s`` clear) with ``q = p ^ e_s``,
so the two banks of a butterfly differ by the image ``b_s``. Two butterflies
in one cycle conflict when their bank pairs share a bank. The natural loop
order fails at once. In the stage on ``r3`` (span 8) the butterflies
``(r = 0, r = 8)`` and ``(r = 1, r = 9)`` at ``a = 0`` and ``t = 0`` both use
banks 0 and 1.

We therefore dispatch each stage in groups of four butterflies, ``base``,
``base ^ e_u``, ``base ^ e_v`` and ``base ^ e_u ^ e_v``, where ``u`` and ``v``
are two group bits chosen so that ``b_s``, ``b_u`` and ``b_v`` are linearly
independent.
The eight cells of a group are ``base ^ span{e_s, e_u, e_v}``, and their banks
are ``bank(base) ^ span{b_s, b_u, b_v}``, which is all eight banks once.

.. list-table::
   :header-rows: 1

   * - stage
     - pass
     - bit ``s``
     - ``b_s``
     - ``u``
     - ``v``
     - ``b_u``, ``b_v``
   * - 0
     - range
     - r0
     - 001
     - a1
     - a2
     - 010, 100
   * - 1
     - range
     - r1
     - 010
     - a0
     - a2
     - 001, 100
   * - 2
     - range
     - r2
     - 100
     - a0
     - a1
     - 001, 010
   * - 3
     - range
     - r3
     - 001
     - a1
     - a2
     - 010, 100
   * - 4
     - range
     - r4
     - 010
     - a0
     - a2
     - 001, 100
   * - 5
     - range
     - r5
     - 100
     - a0
     - a1
     - 001, 010
   * - 6
     - range
     - r6
     - 111
     - a0
     - a1
     - 001, 010
   * - 7
     - azimuth
     - a0
     - 001
     - r1
     - r2
     - 010, 100
   * - 8
     - azimuth
     - a1
     - 010
     - r0
     - r2
     - 001, 100
   * - 9
     - azimuth
     - a2
     - 100
     - r0
     - r1
     - 001, 010
   * - 10
     - elevation
     - t0
     - 100
     - r0
     - r1
     - 001, 010
   * - 11
     - elevation
     - t1
     - 010
     - r0
     - r2
     - 001, 100

The other nine bits of ``c`` form the group number (512 groups a stage). It
counts up with the lowest bit position of ``c`` fastest, so range bits move
first. Inside a group the order is ``base``, ``base ^ e_u``, ``base ^ e_v``,
``base ^ e_u ^ e_v``.

With ``NUM_BFLY = 2``, cycle ``2j`` takes the first two butterflies of group
``j`` and cycle ``2j + 1`` the last two. The first two use the four banks
``bank(base) ^ span{b_s, b_u}`` and the last two the other four, so every
cycle is free of conflicts. A stage takes 1,024 cycles.

With ``NUM_BFLY = 3`` we take three butterflies a cycle from the stream of
groups. Every group of a stage uses the same four bank pairs, the cosets of
``{0, b_s}``. A cycle that spans groups ``j`` and ``j + 1`` holds one or two
butterflies of group ``j`` that are still pending. In group ``j + 1`` the
butterflies whose bank pair equals a pending pair are moved to the end, and
the rest keep their order. The ones taken early then use other pairs. At most
three butterflies share a cycle and there are four pairs, so the rule always
works. A stage takes ``ceil(2048 / 3) = 683`` cycles, and its last cycle holds
two butterflies.

All butterflies of a cycle write together, 7 cycles after their reads, so the
same argument covers port 0. Within a stage every cell is read once and
written once, and no read meets a write of the same word. The reference model
checks the banks of every read cycle and every write cycle of every stage for
both counts. The RTL asserts distinct banks on every read cycle and every
write cycle, and that no read address is captured at the same edge as a write
to that word of the same bank. The assertions are immediate ``assert``
statements in clocked blocks and are on in every bench run.

Engine pipeline
===============

A cycle below is the one in which a value travels. The SRAM captures address
and data at the rising edge that ends the cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - address generator register, crossbar, SRAM port 1 address pins
   * - 1
     - SRAM read (data after the falling edge), buffer at the pin, read mux,
       read register
   * - 2, 3
     - complex multiply by the twiddle, two register stages
   * - 4
     - add and subtract, rounding, block scaling, register
   * - 5, 6
     - squared magnitude in two stages in stage 11, passed through in the
       other stages
   * - 7
     - write mux, SRAM port 0 pins
   * - 8
     - first read that sees the write

The loop from the read in cycle 0 to the first read that sees its result in
cycle 8 is 9 cycles, which is the limit. A register may be moved between
cycles, but no cycle may be added. Because each stage covers the whole cube,
the loop costs time only at the 12 stage boundaries.

The SRAM model captures its inputs at the rising edge and reads and writes at
the following falling edge. Read data therefore arrives in the second half of
cycle 1, and the pin buffer, the read mux and the read register share the
remaining half cycle. At 10 ns that half cycle is 5 ns, less the macro's 0.4
to 0.6 ns to data, the later arrival of the SRAM clock pins, the slower falling
edge of the root mux and 0.4 ns of uncertainty, which leaves about 3.5 ns for
the pin buffer, the wire, the read mux and the register's setup. The window
read takes the same path into read slot 0. A read whose address is captured at the same edge as a
write to the same word returns an unknown value in the model, so the schedule
never lets the two meet. Within a stage this holds by the dispatch order. At a
boundary the first read of stage ``k + 1`` comes at least 8 cycles after the
last read of stage ``k``, whose write is captured at the end of cycle 7. The
window read of a word that ingress writes in the same cycle waits one cycle
(Darter-RSP interface, section Where requests meet).

Arithmetic
==========

Window and rounding
-------------------

The window ROM holds 64 unsigned 16-bit entries, a Hann window::

    W[n] = floor(65535 * sin^2(pi * (n + 0.5) / 128) + 0.5),   n = 0 .. 63

Sample ``n`` of a chirp uses ``W[n]`` for ``n < 64`` and ``W[127 - n]`` from
64 on. All four components of a beat use the same entry. A 12-bit component
``x`` becomes::

    p = x * W          (28-bit signed)
    y = (p + 2048) >>> 12

``W[0]`` is 10 and ``W[63]`` is 65,525, so ``y`` lies between -32,762 and
32,747 and always fits 16 bits. The cube word is ``{y_q, y_i}``.

Twiddles and butterflies
------------------------

Each butterfly holds a 64-entry twiddle ROM of ``W128``, with
``round_half_away`` rounding to the nearest integer, with halves going away
from zero::

    Wr[k] = round_half_away( 32767 * cos(2 * pi * k / 128))
    Wi[k] = round_half_away(-32767 * sin(2 * pi * k / 128))

The stage on bit position ``s`` of its own dimension uses twiddle index
``tw = (pos mod 2^s) << (6 - s)``, where ``pos`` is the coordinate of ``p``
in that dimension (``r``, ``a`` or ``t``). The same formula serves all three
passes, so the 8-point and 4-point stages use every 16th and 32nd entry.

A butterfly reads operand ``a`` from ``p`` and operand ``b`` from ``q`` (here
``a`` is not the azimuth) and computes, componentwise, with ``x`` standing for
each component of ``u`` and ``v`` in the last line::

    tr = (br*Wr - bi*Wi + 16384) >>> 15
    ti = (br*Wi + bi*Wr + 16384) >>> 15
    u  = a + t,   v = a - t                      (19-bit signed)
    out = (sh == 0) ? x : (x + (1 << (sh - 1))) >>> sh

``p`` receives ``u`` and ``q`` receives ``v``, each cut to its low 16 bits
after scaling, which the thresholds below make exact.

Block scaling
-------------

Let ``M`` be the largest component magnitude, ``|I|`` or ``|Q|`` with
``|-32768| = 32768``, over every word that the previous stage wrote. For
stage 0 the previous writer is ingress together with every window write
accepted in ACQUIRE. The tracker sits on the port-0 write data in ``u_xbar``.
It is cleared on entry to ACQUIRE, at a restart in ACQUIRE and at each stage
start, in the same edge in
which the engine latches the shift for that stage.

A twiddle has ``|Wr| + |Wi| <= 46,340`` (at ``k = 16``, 23,170 each), so
``|t| <= sqrt(2) * M * 32767/32768 + 0.5``, and a butterfly output is bounded
by ``M * (1 + sqrt(2) * 32767/32768) + 1``. The stage shift ``sh`` follows
from that growth of ``1 + sqrt(2)``:

.. list-table::
   :header-rows: 1

   * - ``M``
     - ``sh``
     - largest output before the shift
     - after the shift
   * - up to 13,568
     - 0
     - 32,757
     - 32,757
   * - 13,569 to 27,136
     - 1
     - 65,512
     - 32,756
   * - 27,137 to 32,768
     - 2
     - 79,110
     - 19,778

The largest ``M`` that still fits is 13,572 for a shift of 0 and 27,145 for a
shift of 1, and we round both down to multiples of 256.

The block exponent ``E`` is the sum of the 12 shifts (0 to 24, 5 bits). A cube
value times ``2^E`` is the unscaled amplitude, and a power times ``4^E`` the
unscaled power.

Stage 11 squares its scaled outputs and writes ``P = I*I + Q*Q`` as a 32-bit
unsigned word. With both components at most 32,757 in magnitude, ``P`` is
below ``2^31``.

CFAR
====

CFAR runs along range on the power cube. Its settings come from
``CFAR_CFG`` and ``DET_CAP``, which the sequencer copies on the step from
ARMED to ACQUIRE (Darter-RSP interface, section Registers):

* ``N = 1 << TRAIN_LOG2`` training cells on each side (1, 2, 4 or 8),
* ``G = GUARD`` guard cells on each side (0 to 3),
* ``ALPHA``, the threshold factor, unsigned Q4.4.

For angle cell ``(t, a)`` and cell under test ``r``, the training cells are
``r-G-N`` to ``r-G-1`` and ``r+G+1`` to ``r+G+N``, taken modulo 128, so the
window wraps cyclically at both ends of the range axis. ``S`` is the sum of
their ``2N`` powers. The cell is a detection when::

    (P(r) << (TRAIN_LOG2 + 5)) > ALPHA * S

compared as unsigned 44-bit values. That is ``P > (ALPHA / 16) * S / (2N)``,
strictly greater.

Four lanes work side by side. The pass runs 8 rounds, ``t`` from 0 to 3 and
within it ``agrp`` from 0 to 1. In a round lane ``l`` handles
``a = 4*agrp + l``, and all four lanes read the same ``r`` each cycle,
starting at ``(0 - G - N) mod 128`` and reading ``128 + 2(G + N)`` cells.
Each lane keeps a delay line of the last ``2(N + G) + 1`` powers. Each lane
also has its own registered copy of the window controls (shift, first cell of
a round, and the three mask flags), which come from one position counter. A
single copy fed the four lanes from the clock hub, where its launch and the
lane's capture parted at the root of the tree, and the setup of the lanes'
adder paths then moved by about 1 ns with the leaf cuts alone.

Detections leave in the order ``(t, agrp, r, lane)``, at most one word a
cycle. A small detection FIFO sits between the lanes and the port, and the
lanes stall when it cannot take a full cycle of four. The first ``cap``
detections of a snapshot are sent (``cap`` is ``DET_CAP``, values above 1,024
act as 1,024). Later ones are counted as dropped, are not sent and do not
stall the lanes. After the last round and the last detection the trailer is
sent, so an empty snapshot still ends. The word formats are in Darter-RSP
interface, section Detection stream.

The magnitude field is a 16-bit floating value. The power can use 31 bits,
and a return 40 dB weaker than a strong one has one ten-thousandth of its
power, about 13.3 bits less. A fixed slice ``P[31:16]`` reads 0 for the weak
return when the strong one is near full scale, and ``P[15:0]`` wraps the
strong one. A 5-bit position of the highest set bit with an 11-bit mantissa
keeps every power to a relative error below ``2^-11``.

Cycle budget
============

Processing runs from the last ADC beat of a snapshot to the acceptance of its
trailer. ``G`` and ``N`` set the CFAR reads, and the cap bounds the stalls
that back-to-back detections cause, one cycle at most for every detection
sent.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - phase
     - ``NUM_BFLY = 2``
     - ``NUM_BFLY = 3``
   * - last beat through FIFO, window and cube write, step to RANGE
     - about 12
     - about 12
   * - 12 stages of 2,048 butterflies
     - 12 x 1,024 = 12,288
     - 12 x 683 = 8,196
   * - 12 stage boundaries, about 9 each (the 7 idle cycles that the loop
       needs and the stage handshake)
     - 108
     - 108
   * - CFAR, 8 rounds of ``128 + 2(G + N)`` reads and about 2 cycles of fill
     - 1,120 at reset settings, 1,216 at ``G = 3``, ``N = 8``
     - same
   * - detection stalls
     - 0 to 1,024
     - same
   * - trailer
     - about 2
     - about 2
   * - total, reset settings without stalls
     - 13,530
     - 9,438
   * - total, worst case
     - 14,650
     - 10,558

The worst case with two butterflies leaves 1,350 cycles (8%) against the
16,000 limit. The counts are in ``clk_core`` cycles and do not depend on its
period. Acquisition does: 2,048 beats at 40 MHz take 51.2 us, which is 5,120
cycles at 100 MHz (4,096 at 80 MHz). The block is therefore ARMED for at least
``24,000 - 5,120 - 14,650 = 4,230`` cycles between snapshots, and 2,880 if
processing took the whole 16,000. Chirp gaps and detection back-pressure that
use more than that turn the next snapshot into an overrun.

The workload run prints ``FIGURE processing_cycles N``, the number of
``clk_core`` cycles from the last ADC beat of a snapshot (the first
``clk_core`` edge after the ``clk_adc`` edge that takes it) to the
``clk_core`` edge at which ``det_last`` is accepted, with ``det_ready`` held
high. It reports the largest value over its snapshots, against the limit of
16,000. On the workload's two scenes (``CFAR_CFG`` 0x0000C012, which gives 4
training cells and 1 guard cell on each side, with 13 and 17 detections sent)
the run measures 13,565 cycles with two butterflies. The bound for any input
is the worst case above, 14,650 cycles.

Ingress FIFO
============

The FIFO holds 16 words of 49 bits (``{first, data}``) in flip-flops, with
Gray pointers and two-stage synchronizers in both directions. The worst burst
is four chirps of 512 beats back to back, 2,048 beats with ``adc_valid`` high
on every ``clk_adc`` edge. Ingress drains one beat a ``clk_core`` cycle, twice
the fill rate, whenever the crossbar accepts its write.

In ACQUIRE the only rival for the cube is the AHB window. A window write takes
port 0 and holds ingress for that cycle. A window read uses port 1 and holds
nothing, but waits one cycle itself when it meets an ingress write of the same
word. AHB starts at most one transfer a ``clk_fab`` cycle, so the window can
take at most one ``clk_core`` cycle in two, and drain never falls below one
beat every 20 ns, against a fill of one beat every 25 ns. The fixed 5-cycle
data phase of a window access tightens this to one access in 10 ``clk_core``
cycles. Even if the RTL also charged the one-cycle delay of a same-word read
to ingress, drain would stay at 8 beats in 10 cycles (100 ns), twice the fill
rate.

The backlog is then set by the latencies of the final pipeline:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - term
     - beats
     - reason
   * - write pointer seen in ``clk_core``
     - 2
     - visible 2 to 3 ``clk_core`` edges (at most 30 ns) after the push
   * - wait for a free pop slot
     - 1
     - a window write holds ingress in at most one cycle in two
   * - clock difference
     - 1
     - 100 ppm over 2,048 beats is 0.2 beat, rounded up
   * - occupancy seen by the read side
     - 4
     - sum of the above
   * - read pointer seen in ``clk_adc``
     - 3
     - visible 2 to 3 ``clk_adc`` edges (at most 75 ns) after the pop, while
       the writer pushes up to 3 beats
   * - the push itself
     - 1
     -
   * - worst occupancy seen by the write side
     - 8
     - of 16

At 10 ns the pipeline behind the FIFO never stalls. A refused ingress request
is taken in the next cycle, and the next word can be popped no sooner, because
pushes come 25 ns apart and the window refuses ingress in one cycle only. The
spare register behind the request register therefore stays empty at this
grade. At 12.5 ns a fast ADC clock can give pops in consecutive cycles, which
fill it. The burst run reaches it at that period, and the extra bench's
``ingress_spare_fill`` run does so on every seed (section Test plan).

Sixteen words leave 8 words of margin, 200 ns of stopped drain at the full
fill rate. Eight words would leave none, and the depth must be a power of two
for the Gray pointers. When the FIFO is full a beat is dropped and the
overflow flag is set (Darter-RSP interface, section ADC beats). The burst run
drives this burst with ``clk_adc`` 100 ppm fast and the window busy.

Window bridge
=============

A window access crosses from ``clk_fab`` to ``clk_core`` as a four-phase
handshake and returns with a fixed wait. The request is registered in
``clk_core`` one cycle ahead of the crossbar, so that the cube clock gate can
open first. Grant or ERROR is decided in ``clk_core`` from the sequencer state
in the cycle in which the request arrives, and the step from ACQUIRE to RANGE
is not taken at an edge that grants a request or while a granted access is
outstanding. The plan below counts ``clk_core`` edges after the address phase
(edge 0, which is also a ``clk_fab`` edge).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step
   * - 0
     - end of the address phase, the fabric registers the request
   * - 1
     - the sequencer registers the request with grant or ERROR and raises the
       cube gate enable, a granted read goes to the crossbar
   * - 2
     - end of data-phase cycle 1, the fabric registers the write data and a
       granted write goes to the crossbar, first ``clk_cube`` edge, the SRAM
       captures the address of a read (edge 3 when it waits for an ingress
       write of the same word)
   * - 3
     - the SRAM captures the write, read data and response registered (edge 4
       when the read waited)
   * - 6
     - the fabric samples an ERROR and drives ``hresp`` high in data-phase
       cycles 4 and 5
   * - 8
     - the fabric samples the read data and drives ``hreadyout`` high in
       data-phase cycle 5
   * - 10
     - end of the data phase

Edge 7 is spare. While the fabric sees the core in reset it sends no request
and answers ERROR itself at the same fixed length. The core drops any request
while it sees the fabric in reset.

Clocking
========

Four clocks enter on the south edge:

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - mode
   * - ``clk_core``
     - 10 ns
     - chip PLL through the clock generator
     - ``func``
   * - ``clk_fab``
     - 20 ns
     - same PLL divided by two, rising edges aligned with ``clk_core`` at our
       pins
     - ``func``
   * - ``clk_adc``
     - 25 ns
     - the AFE, asynchronous to both
     - ``func``
   * - ``clk_scan``
     - 40 ns
     - test pad, drives all trees
     - ``shift``

``u_clkrst`` places a scan clock mux (``darter_clkmux``) at each of the three
functional roots, where ``scan_mode`` selects ``clk_scan``. Behind the muxes
stand five root clock gates (``darter_clkgate`` around
``sky130_fd_sc_hd__sdlclkp_4``, test enable from ``scan_en``), four on
``clk_core`` and one on ``clk_adc``. The sequencer, the registers, every
synchronizer, the FIFO read pointer and the FIFO reset chain stay on the
ungated ``clk_core`` and ``clk_adc``, and ``clk_fab`` has no gate.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - branch
     - drives
     - enable high
   * - ``clk_eng``
     - ``u_engine``
     - RANGE, AZIMUTH, ELEVATION
   * - ``clk_cube``
     - ``u_cube``, ``u_xbar``
     - ACQUIRE through CFAR, from the pop of an ``adc_first`` beat in ARMED,
       and from one cycle before a window request reaches the crossbar until
       its response is registered
   * - ``clk_cfar``
     - ``u_cfar``
     - CFAR
   * - ``clk_ingress``
     - the ``u_ingress`` pipeline, from the beat register to the request and
       spare registers, the beat count and the last-beat event
     - a FIFO word shown valid to the read side, any pipeline stage valid,
       a beat count other than zero, the last-beat event, or the ingress
       pipeline in reset
   * - ``clk_adc_write``
     - the FIFO words, write pointer and overflow flag in ``u_ingress``
     - ``adc_valid`` high, or the FIFO's ADC side held clear
       (``fifo_adc_clear_n`` low)

The engine, cube and CFAR enables are registers in ``u_seq``
(``eng_clk_en``, ``cube_clk_en``, ``cfar_clk_en``) and are ORed with the core
reset inside ``u_clkrst``, so that the synchronous reset reaches the gated
branches. The latch of a gate passes its first edge one cycle after the
enable rises, so each of these enables rises one cycle ahead of the first
access.

The two new enables are combinational, each from registers or a port that
change at the edge before the one they open. This keeps every register on
the new branches on exactly the edges at which it would change on an ungated
clock:

* First beat of a snapshot. The write-pointer synchronizer shows the first
  word at ``clk_core`` edge N. The ingress enable rises after edge N and the
  gate passes edge N+1, at which the beat register takes the word, as it
  would without the gate. The pipeline then keeps the gate open until its last
  stage and the last-beat event have cleared.
* ADC side. ``adc_valid`` comes from the AFE at least 1.5 ns after a
  ``clk_adc`` edge and settles within 11 ns. The gate passes the next edge,
  which is the edge that takes the beat. A reset of the FIFO (either pin)
  holds ``fifo_adc_clear_n`` low and the gate open, so the clear reaches the
  write pointer and the overflow flag.
* Window request. A window access in any state uses the cube gate alone, as
  before. It never needs the ingress branch, but a window write that holds
  ingress off port 0 keeps a pipeline stage valid, and the gate with it.
* Reset release. While ``rst_n`` or ``fifo_core_rst_n`` holds the ingress
  pipeline in reset, its gate is open and the pipeline clears at the next
  edge. After release the gate stays closed until the first word arrives.
* Scan. In ``shift`` every gate is open through ``scan_en``. In capture the
  enables act as in function.

The operand and product registers load at every passed edge whatever their
valid flag, so with the gate closed they keep their last values instead.
Nothing reads them while their flag is low.

In ARMED, with no beat in flight and no window access, all five gates are
closed, and only the sequencer, the registers, the synchronizers, the
fabric and the ungated parts of both trees toggle. The bench checks that
``clk_eng``, ``clk_cube``, ``clk_cfar`` and ``clk_ingress`` have no edge in
the ARMED window of the workload run, and that ``clk_adc_write`` has none
while ``adc_valid`` stays low. The reason for the two new gates is the idle
power ratio, which missed 15% with three gates (run records 009 and 011).

``clk_core`` and ``clk_fab`` are two clocks on their own ports with a common
origin. Paths between them are timed as single-cycle paths, which gives 10 ns
in both directions. Signals from ``clk_core`` to ``clk_fab`` are held for at
least two ``clk_core`` cycles, and event pulses are stretched to two cycles.
Core values that the fabric reads (state, counters, ``LAST_RESULT``) are copied
into fabric shadow registers every ``clk_fab`` cycle, so the AHB read data
path starts at a ``clk_fab`` register.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - from, to
     - signals
     - method
   * - ``clk_adc`` to ``clk_core``
     - FIFO write pointer (Gray), overflow flag (level)
     - two-stage synchronizers, the flag edge-detected in ``clk_core``
   * - ``clk_core`` to ``clk_adc``
     - FIFO read pointer (Gray)
     - two-stage synchronizer
   * - ``clk_adc`` to ``clk_core``
     - FIFO words
     - read only after their pointer has passed the synchronizer, so stable
       when read
   * - ``clk_core``, ``clk_fab``
     - configuration, window bridge, shadows, events, reset notices
     - synchronous, single-cycle timed
   * - pins to each domain
     - ``rst_core_n``, ``rst_fab_n``, ``rst_adc_n``, FIFO reset
     - reset synchronizers (section Reset)

No signal passes between ``clk_adc`` and ``clk_fab``. The Gray pointer bits
and the FIFO words are constrained by a maximum delay of one ``clk_core``
period (10 ns) from their source register, because they are read only after
a synchronizer and a clock path would be wrong for them. The bound must follow
the period. The read pointer can change every 10 ns, so with a longer bound a
synchronizer could take two of its counts at once, and the writer would
misjudge a full FIFO.

At every corner the insertion delay of each tree must be at most 3.5 ns, the
skew within a domain at most 0.6 ns, and the ``clk_core`` and ``clk_fab``
insertion delays within 0.3 ns of each other. The gated branches belong to the
``clk_core`` domain and are balanced with it. The fabric tree is smaller, so a
scripted step after clock tree synthesis measures both trees and sets the
``clk_fab`` root delay to match. The farthest sinks are the ``clk0`` pins of
the corner banks, about 3.4 mm of wire from the south pins.

Clock tree
----------

Each clock enters at the south edge near the middle of the die and passes its
scan mux beside the pins. A trunk buffer (``buf_16``) beside each mux drives
the trunk north. Below the trunk every level is placed by the flow's own
script, and the tree builder is not used.

* The layout gives the CFAR gate a copy for each CFAR lane and one for the
  CFAR queue, and the engine gate a copy for each butterfly. A copy has the
  gate's clock, enable and test enable and clocks only its own unit. CFAR and
  engine registers outside these units join the nearest unit. A copy is the
  same gate, so the placed and routed netlists stay equal to the RTL, where
  the equivalence checks take a clock gate as an enable. ``clk_core`` then has
  nine gates (four lanes, the queue, two butterflies, cube and ingress).
* All ``clk_core`` gates and the root buffer of the ungated branch stand
  together at a hub, the middle point of their units. The trunk buffer drives
  only the net to the hub, about 1.5 mm.
* Beside each gate a root buffer (``buf_16``) drives the long net into its
  unit. Below it are two levels: middle buffers (``buf_16``) of about eight
  leaves each, and leaf buffers (``clkbuf_16``) of about 24 registers each.
  Both levels are cut from the registers' places by halving the wider side in
  turn. No branch has more than three buffer levels below its gate.
* The SRAM clock pins hang below the cube gate on a tree of their own. Up to
  release 3.0 that was a root buffer for each column beside the gate, two
  spine buffers at the middle of each column and a tap buffer at each channel
  mouth. From releases 2.1 and 3.1 each pin has a port gate, and the tree is
  the one of section Power recovery. From releases 2.2 and 3.2 the held write
  registers of the crossbar hang below gates of their own at a buffer level
  of the cube tree (same section).
* ``clk_adc`` keeps its write gate at the middle of the FIFO storage. Its
  trunk drives that gate and the ungated root. ``clk_fab`` has no gate and its
  trunk drives the middle buffers.
* The trunks, the branch roots at the hub and the SRAM roots and spines are
  routed on met4 and met5 with twice the width and spacing of the layer.

The tree is balanced twice. After the tree is built, each branch of
``clk_core`` and ``clk_adc`` gets delay buffers until it lies within 0.25 ns
of the latest branch on placement estimates, and the ``clk_fab`` root is
delayed to the ``clk_core`` mean. After routing, the ECO step reads the late
arrivals on the ss extraction and adds one delay buffer (``clkbuf_4``, about
0.21 ns) ahead of a branch root for each whole step by which the branch lies
below the latest one, so that no branch is raised past it. Hold is then
repaired again at all three corners.

During global placement a hard blockage covers the northern 35% of the
central band, which moves the cells, and the hub with them, about 240 um
toward the clock pins. The blockage is removed before the later steps, which
still place port buffers and SRAM pin buffers there.

The reasons for this structure, and the figures of each step, are in the run
records 014 to 016.

Hold is the main risk. The SRAM inputs at ff rest on typical-only models,
gated and ungated branches differ, and the 2:1 paths and the scan hops between
trees see the widest clock differences. Hold repair runs at all three corners
with a margin, and hold buffers must stay under 8% of standard-cell area.

Reset
=====

Every reset pin is active low and may fall and rise at any time. Each domain samples its own
reset through a two-stage synchronizer (``darter_sync2``, with no reset of its
own and the raw level on D), for assertion and release alike. Every register
of the ``clk_core`` and ``clk_fab`` domains that needs a reset uses a
synchronous reset from its own synchronized reset, ``core_rst_n`` or
``fab_rst_n``. No register in these domains changes between clock edges, so
nothing that feeds a crossing does either.

* While the core is in reset the engine, cube and CFAR gates are open and the
  SRAMs are deselected. The ingress gate is open while the ingress pipeline
  is in reset, and the ADC-side gate while the FIFO's ADC side is held clear.
* Each side learns of the other's reset through a two-stage synchronizer
  (``core_rst_in_fab_n`` in ``clk_fab``, ``fab_rst_in_core_n`` in
  ``clk_core``) and holds its bridge outputs idle while the other side is in
  reset.
* The FIFO reset is ``rst_core_n & rst_adc_n``. It feeds one synchronizer in
  ``clk_core`` (``fifo_core_rst_n``) and a four-stage chain in ``clk_adc``,
  whose second stage blocks pushes (``fifo_adc_block_n``) and whose fourth
  stage clears the ADC side (``fifo_adc_clear_n``). The core side stops popping
  and clears its read pointer and its write-pointer synchronizer while
  ``fifo_core_rst_n`` is low. The ADC side pushes only when both chain outputs
  are high, and clears its write pointer, its read-pointer synchronizer and the
  overflow flag while ``fifo_adc_clear_n`` is low.
* The core side blocks pops within 3 ``clk_core`` edges (30 ns) of the pin,
  and the ADC side clears its pointer no earlier than 3 ``clk_adc`` cycles (75
  ns) after it. The core therefore never sees the write pointer jump. On
  release each side syncs a pointer that counts up from 0.
* The AHB front end (data-phase state, ``hreadyout``, ``hresp``) has no
  reset. At every ``clk_fab`` edge with ``ahb_hready`` high the data phase in
  progress ends, and the new state follows from the address phase at that
  edge alone, so the front end is known after the first such edge, as AHB
  holds ``hready`` high during its reset. While ``fab_rst_n`` is low the front
  end keeps working: every transfer gets the two-cycle ERROR, and a window
  access that is waiting for the core is ended with it at the next edges. A
  manager that runs on across ``rst_fab_n`` therefore never sees an OKAY for
  a transfer that was not made, and never waits on the block. No register
  uses a reset pin directly.
* In ``shift`` every synchronized reset is replaced by its raw pin.

Each reset must last long enough for every clock, synchronizer and handshake
that it has to pass. The times below run from the falling pin, with a
metastable first stage counted as one more edge.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - reset
     - what it must reach
     - time
   * - ``rst_core_n``
     - core synchronizer (3 ``clk_core`` edges), ungated registers at the next
       edge, gated registers one edge later through the opened gates
     - 30 + 10 + 10 = 50 ns
   * - ``rst_core_n``
     - fabric notice, two ``clk_fab`` stages after ``core_rst_n`` (up to 3
       edges), and one edge to idle the bridge
     - 30 + 60 + 20 = 110 ns
   * - ``rst_fab_n``
     - fabric synchronizer (3 ``clk_fab`` edges), registers at the next edge,
       core notice (3 ``clk_core`` edges), and one edge to drop a window
       request
     - 60 + 20 + 30 + 10 = 120 ns
   * - ``rst_adc_n``, ``rst_core_n``
     - ADC side of the FIFO, four stages (up to 5 ``clk_adc`` edges), then the
       clearing edge
     - 125 + 25 = 150 ns

The longest term is 150 ns. A pin held that long also keeps both FIFO sides in
reset together, because the ADC pointer is clear before the pin rises and
neither side leaves reset before then. We set one minimum for all three pins,
200 ns with all clocks running, which is 8 cycles of ``clk_adc``, 10 of
``clk_fab`` and 20 of ``clk_core``. The 50 ns above the longest term is two
``clk_adc`` cycles of margin. The longest term is the ADC side's, so it did not
change with the 100 MHz grade. The pins may rise in any order. What each reset
alone does is part of Darter-RSP interface, section Resets.

Floorplan
=========

Core and die
------------

The core is sized for 45% starting utilization at a width to height of 4:3::

    core area = (cell area + 8 x 284,538 um2) / 0.45

The SRAM is 683.1 x 416.54 um (284,538 um2). The synthesis at the RTL freeze
gave 425,215 um2 of standard cells (41,027 cells), and the outline was sized
from that area. It is frozen with the RTL, so the floorplan script now takes
the frozen core rather than the area of each new netlist:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cell area, synthesized
     - 425,215 um2
   * - macro area
     - 2,276,308 um2
   * - core area, at 45% and 4:3
     - 6,002,006 um2
   * - core, on the site grid (0.46 x 2.72 um)
     - 2,829.00 x 2,121.60 um
   * - die, with a margin of 10.12 um to the west and east and 10.88 um to
       the south and north for the pins
     - 2,849.24 x 2,143.36 um (6,106,947 um2)
   * - central band, between the two bank columns
     - about 1,382 um

The figures come from the synthesis and floorplan of commit 9efdc78, and the
whole sign-off run on it reports the same die and core. The 10 ns netlist of
release 2.0 has 433,356 um2 of standard cells, which puts the starting
utilization of the same core at 45.1%.

Macros
------

The banks stand in two columns of four, 40 um in from the west and east core
edges. Banks 0 to 3 form the west column from south to north and banks 4 to 7
the east column. In R0 the macro has its port-0 control pins (``clk0``,
``csb0``, ``web0``, ``addr0[8:2]``) on the west side, the port-0 data, mask
and ``addr0[1:0]`` on the south edge, ``addr1[6:2]`` and ``csb1`` on the east
side, and ``dout1``, ``addr1[1:0]`` and ``clk1`` on the north edge.
``addr1[8:7]`` sit on the south edge at the east corner.

.. list-table::
   :header-rows: 1

   * - bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - orientation
     - R0
     - MX
     - R0
     - MX
     - MY
     - R180
     - MY
     - R180

Within a column the orientation alternates, so each channel between two
macros faces either two write edges or two read edges. The east column is
mirrored (MY and R180), so both columns turn their port-1 side edge to the
central band and their port-0 side edge to the outer 40 um gap. ``addr1[8:7]``
then always sit at the inner corner of a write edge. Macros are placed by
script from their instance names (``u_bank0`` to ``u_bank7`` in ``u_cube``,
each holding ``u_sram``), with the macro pins (met3 and met4) on the routing
tracks.

Channels
--------

The columns are ``4 x 416.54 = 1,666.16`` um high, which leaves 466.32 um of
channels in a core of 2,132.48 um. A channel between two macros takes the
signals of two banks and an end channel those of one, so we share the height
2:3:3:3:2 from south to north. The ends get ``2 x 466.32 / 13 = 71.7`` um and
the channels between banks 107.6 um. Each macro is then moved so that its top
edge lies 0.8 um above a multiple of 6.9 um, where its pins route cleanly, and
its pins onto the routing tracks, which changes these heights by a few
microns. Counting from the south, the end channels and the middle channel face
write edges and the other two face read edges.

.. list-table::
   :header-rows: 1
   :widths: 22 10 46 22

   * - channel
     - height
     - signals
     - horizontal tracks (met3, free met5)
   * - ends
     - 71.7 um
     - one bank, 47 port-0 signals and ``clk0``
     - 105 + 15
   * - read channels (banks 0/1, 2/3)
     - 107.6 um
     - two banks, 32 + 2 + 1 each, 70 in all
     - 158 + 23
   * - middle write channel, west
     - 107.6 um
     - two banks, 2 x 48, and the 50 ADC signals, 146 in all
     - 158 + 23
   * - middle write channel, east
     - 107.6 um
     - two banks, 2 x 48, and the 35 detection signals, 131 in all
     - 158 + 23

Free met5 tracks are the three quarters of the 3.4 um tracks that the power
stripes leave. The west middle channel is the fullest at about 81% of its
horizontal tracks.
Congestion there is judged at global placement from the congestion map.

Channels hold pin buffers, repeaters and hold buffers only, and every register
stays in the central band. The 40 um outer gaps get no rows and are hard
placement blockages, kept as routing corridors for the port-0 side pins and
``clk0``. Soft blockages over the channels keep the global placer from filling
them and their mouths. Every macro has a placement halo of 10 um at its sides
and 5.44 um (two rows) at its top and bottom.

The central band holds all logic. The crossbar and address generator sit on
the centre line between the columns with the engine around them. Ingress is on
the west side at the ADC channel, CFAR on the east side at the detection
channel, and the AHB slave and registers in the north of the cells, towards
the AHB pins. The clock muxes, trunk buffers and scan ports are at the south
edge, and the clock gates at the clock hub (section Clock tree). Global
placement keeps the northern 35% of the band free of cells, so the AHB
logic stands about 740 um south of its pins, which its 12 ns input and 11 ns
output budgets allow.

The SRAM Liberty limits address and mask pins to 0.04 ns of transition, which
no sky130hd cell meets at ss. Each of these pins (9 + 9 address and 4 mask
pins a macro, 176 in all) is driven by a strong buffer placed at the pin. The
flow uses a run-time copy of the view without that limit, and the pins are
listed under ``[[timing.macro_pin]]`` with the SDC's own transition limit and
this reason.

Pins
----

The pin placer puts every port in a region of its edge. Edges that run north
to south take their pins on met3 (0.68 um tracks), the others on met2 (0.46 um
tracks).

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 24 22

   * - edge
     - ports
     - pins
     - region
     - tracks needed
   * - west
     - ``adc_valid``, ``adc_first``, ``adc_data[47:0]``
     - 50
     - the middle west channel, between banks 1 and 2 (107.6 um)
     - 34 um
   * - north
     - all ``ahb_*`` and ``irq``
     - 98
     - over the central band less the halos (1,376 um)
     - 45 um
   * - east
     - ``det_valid``, ``det_data[31:0]``, ``det_last``, ``det_ready``
     - 35
     - the middle east channel, between banks 5 and 6 (107.6 um)
     - 24 um
   * - south
     - clocks, resets, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 25
     - within 150 um of the centre (300 um)
     - 12 um

That is 208 signal pins, each region holding at least three times the tracks
that its pins need. The middle channels lie at the vertical centre of the
core, so the ADC and detection pins face ingress and CFAR directly.

Power grid
==========

The block has one supply pair. The grid uses met1 rails along the rows, met4
vertical stripes (1.6 um wide at 27.14 um pitch) over the band and the
channels, and met5 horizontal stripes (1.6 um at 27.2 um pitch) across the
whole core. Over every SRAM the met5 straps are joined to the macro's met4
``vccd1`` and ``vssd1`` ring. The supply pins of the block are the met5 strap
ends on the west and east edges, and sign-off feeds the grid there. Signals
route on met1 to met5.

The limit is a static drop of 3% per rail, 54 mV at 1.80 V, with 5 mW per SRAM
at full load at 100 MHz (4 mW at 80 MHz). Darter-RSP is one flat level, so the
block holds the whole 3%. With 40 mW of SRAMs and an estimated 50 mW of cells,
a rail carries about 50 mA. Each of the 78 met5 straps of a rail is fed from both ends. Its current
crosses a column (733 um at 17.8 mOhm/um) and then spreads over half the band,
which gives about 5 mV, an estimate for the straps alone. Sign-off measured
0.831 mV (0.046%) on VPWR with the workload's 106.9 mW at 10 ns (run record
021), so the straps carry far less than this estimate assumes.

Scan
====

Mux-D scan replaces every flip-flop except the first stage of every
synchronizer and both stages of the FIFO's Gray pointer synchronizers. Eight
chains (``scan_in[i]`` to ``scan_out[i]``), balanced to within 5% of each
other, are stitched by location after the first global placement. A lockup
latch (``sky130_fd_sc_hd__dlxtn``) is placed wherever a chain moves to another
tree or another gated branch. No chain ends on a synchronizer stage.
``scan_en`` gets its own buffer tree. The scan ports stand in the RTL with the
outputs tied low and are rewired by the scan step.

In ``shift`` both ``scan_mode`` and ``scan_en`` are 1, every gate is open
through its test enable, ``clk_scan`` drives all three trees, the SRAMs are
deselected and the reset synchronizers are bypassed, so the reset pins must be
held high. Every register on a chain takes chain data, and the outputs
that registers drive (``det_valid``, ``det_data``, ``irq``, the AHB outputs)
show it, so nothing is defined at the functional outputs in ``shift``. After
``scan_mode`` and ``scan_en`` fall, all three resets must be applied at
their minimum length before the block is used again. The SRAMs keep their
words through ``shift``, since both ports stay deselected. The two new branches, ``clk_ingress`` and ``clk_adc_write``, count
as gated branches for the lockup latches like the first three.

The layout's copies of the CFAR and engine gates (section Clock tree) are made
after the chains are stitched, and count as one gated branch with their RTL
gate. A chain therefore passes from one copy's registers to another's without
a lockup latch. The copies share the trunk up to the hub, and the routed
balance keeps their branches within one delay step (0.21 ns at ss) of each
other, so hold on these hops in ``shift`` is closed by the hold repair at all
three corners, as on any other register-to-register path.

Spare cells
===========

The layout carries spare cells, so that a late change of function needs new
metal and via masks only. They stand in 60 clusters. Forty lie on a regular
grid over the central band between the bank columns' halos, where the
registers lie. The grid pitch is set to 275 um, which gives 5 by 8 points of
about 273 by 265 um, so no register is more than about 190 um from the middle
of a cluster. The other twenty lie in the channels between the banks of each
column and in the strips beyond its ends, two along each, where the SRAM pin
buffers stand.

Each cluster holds the cells below, in four rows of the placement grid, with a
tie cell (``conb_1``) in each row. The drive strengths come from the ss tables
(``scripts/spare_drive.py``) for an ECO net of about 200 um, taken as 50 fF
with a 0.5 ns input transition. The size-2 cells keep the output transition
under 1 ns there, where ``nor2_1`` and ``xor2_1`` would reach 1.4 and 1.6 ns.
The size-2 flip-flops give 0.4 ns against 0.7 ns for size 1.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``dfxtp_2``
     - 1
     - register with synchronous reset through the logic, the type of every
       register of the design
   * - ``dfrtp_2``
     - 1
     - register with asynchronous reset
   * - ``clkbuf_4``
     - 1
     - clock buffer for a new leaf (0.26 ns transition at 50 fF)
   * - ``and2_2``
     - 3
     - 2-input AND, the most common gate of a register change
   * - ``or2_2``, ``nand2_2``
     - 2 each
     - 2-input OR and NAND
   * - ``nor2_2``, ``xor2_2``, ``mux2_2``
     - 1 each
     - 2-input NOR, XOR and multiplexer
   * - ``or4_2``
     - 1
     - 4-input OR, for a wide reduction
   * - ``inv_2``, ``buf_4``, ``buf_2``
     - 1 each
     - an inverter, a repeater, and a buffer for hold

A cluster covers about 176 um2 with its ties, and the 60 clusters about
10,600 um2, 2.0% of the standard-cell area. The spare cells are placed and
fixed before global placement, and are kept out of timing repair, the clock
tree and scan stitching. Every input, clock pins included, is tied low
through its row's tie cell, and every output is open, so an unused flip-flop
draws no clock power and the spares add only their leakage. The grid, the
order of cells and the names (``spare_xCC_yRR_CELL_N`` in the band,
``spare_wCC_cNN`` and ``spare_eCC_cNN`` in the channels) follow from the
floorplan alone, so the step gives the same layout on every run.

The spare flip-flops are plain ``dfxtp`` and ``dfrtp`` cells and are not in
the scan chains. A spare flip-flop in a chain would need a clock, and would
draw clock power and add hold paths for a register that may never be used.
Chains that an ECO rewires would also change length. The cost falls on an ECO
register only. Scan can neither load it nor capture its input, so the faults
in its input cone are tested only through the functional paths that it feeds,
and its own stuck-at faults on the clock and data pins are not tested. For a
change of a few registers that is some tens of faults against more than
200,000 in the block.

An ECO takes the cells of the nearest clusters, removes the touched nets'
wires only and routes them again. A new register's clock pin joins an
existing leaf of its own domain and branch. Release 1.2.1 took 33 spare
cells from 7 clusters of the band for the ``CAPPED`` interrupt (two
``dfxtp_2`` registers on the ``clk_fab`` leaf of ``IRQ_STATUS[0]``, 29
gates and two buffers), and its two new registers were not in the scan
chains. Release 2.0 has that change in its RTL, so those registers are
ordinary scan flip-flops, and the kit is whole again and placed as in release
1.2.1. ``scripts/check_spares.tcl`` checks the grid, the kit, the ties and the
distances on a layout.

100 MHz grade
=============

Release 2.0 runs ``clk_core`` at 100 MHz and ``clk_fab`` at 50 MHz, and keeps
``clk_adc`` at 40 MHz and ``clk_scan`` at 25 MHz. Every other target is that
of the 80 MHz grade, except the SRAM power at full load, which scales with the
clock from 4 mW to 5 mW a macro. The block drops into the place of release
1.2.1: the die, the bank places, the layer and box of every pin, the pin order
and the spare-cell kit are those of release 1.2.1. The floorplan takes the pin
boxes from release 1.2.1's routed DEF (``flow/pin_places.tcl``), because the
pin placer moves pins with every new netlist, and ``make check-dropin``
compares the final layout with a reference written from the same DEF.

At 80 MHz two classes of path had about 11 ns at ss: the butterfly's add,
rounding and scaling in cycle 4, and the CFAR lane sums from the lane
controls. On that netlist both would miss 10 ns by 1 to 1.7 ns. Synthesis,
however, builds the carry network of each sum for the time that it has. For
the 10 ns clock it builds wider ones, and the netlist grows from 42,071 to
44,241 standard cells. Placed with scan flip-flops, clock gates, 5% OCV and
0.4 ns of uncertainty, the RTL of release 1.2.1 met 10 ns at ss with
+0.562 ns on ideal clocks. No class of path failed, so the RTL was not
changed. The engine keeps its 9-cycle loop with all nine cycles in use and the
squarer timed in every stage, and the CFAR lanes keep their sums as they are.
The fixes that review row DR-12 names (cycle 4's work shared with cycle 3 or
5, a register in each lane's sum) were not needed. The worst setup slack of
each class on the routed layout, at ss on the flow's extraction, is below
(``make path-classes``, run record 020).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - class
     - slack (ns)
   * - butterfly add, rounding and scaling (cycle 4)
     - +0.632
   * - butterfly, every stage
     - +0.369
   * - CFAR lane sums from the lane controls
     - +0.628
   * - CFAR lanes, every path in
     - +0.395
   * - SRAM read data into the read registers (half cycle)
     - +0.457 (sign-off +0.293, the block's worst)
   * - SRAM read into slot 0, which the window read takes
     - +0.728
   * - SRAM address, data and control pins
     - +0.272
   * - detection outputs, ``det_ready``
     - +1.869, +0.660
   * - AHB inputs, outputs and ``irq``
     - +1.998, +3.140
   * - ``clk_core`` to ``clk_fab``, ``clk_fab`` to ``clk_core``
     - +2.490, +2.768

The cell count at synthesis, 44,241 with ``NUM_BFLY = 2``, is 16% over the
plan's 38,000 and well under the grade's ceiling of 76,000.

Compact outline
===============

Release 3.0 is the block of release 2.0 on a smaller outline, for a chip that
has less room than the mission's. It uses the RTL, the model and the locked
bench of release 2.0 unchanged (``NUM_BFLY = 2``, 433,356 um2 of synthesized
cells), with the same clocks, ports, port budgets and 100 MHz limits. The one
new goal is a die of at most 4,000,000 um2, about two thirds of the mission's
6,106,947 um2, with a width to height between 1:1 and 4:3.

The compact outline departs from the mission's 4:3 outline at 45% starting
utilization by design. Release 2.0 stays the part on the mission's outline,
and its outline, pins, flow settings and checks stay exactly as they are.

The make variable ``OUTLINE`` chooses the outline, ``mission`` (the default)
or ``compact``. Each outline has one settings file, ``flow/outline_mission.tcl``
and ``flow/outline_compact.tcl``. It holds the die limit, the aspect range,
the frozen core and starting utilization, the outer gap, the channel heights,
the pin plan, the placement blockage and density and the spare pitch, and the
floorplan, placement and spare-cell scripts and ``scripts/check_floorplan.tcl``
read it. The compact outline is built into ``build/compact/`` from the same
synthesized netlist and signed off with ``signoff/darter_rsp_compact.toml``,
whose locked limits are those of release 2.0 with the die-area goal added.

Core and die
------------

On the mission's outline the placed cells gather in the middle of a band
1,382 um wide, and the channels between bank rows are about 100 um high. The
compact outline keeps the two bank columns and sizes the band, the channels
and the outer gaps from what they must hold.

The band is sized for the placed cells of release 2.0, 544,804 um2 with the
clock, hold, pin and repair buffers, spares and ties, at about 50% local
density over the full core height. That takes 544,804 / (0.5 x 1,914.88) =
569 um between the halos, or 589 um with the two 10 um halos, and we take a
band of 600 um. The height is the four banks and the channels of the next
section, with two rows more than they need, for the reason given there. Both
are rounded up to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro area, 8 x 683.1 x 416.54 um
     - 2,276,308 um2
   * - cell area, synthesized (release 2.0)
     - 433,356 um2
   * - core width, 2 x 25 + 2 x 683.1 + 600 um
     - 2,016.18 um (4,383 sites of 0.46 um)
   * - core height, 4 x 416.54 + 242 um, and two rows
     - 1,914.88 um (704 rows of 2.72 um)
   * - core area
     - 3,860,743 um2, width to height 1.053
   * - starting utilization, (433,356 + 2,276,308) / 3,860,743
     - 70.2%
   * - die, with the mission's margins of 10.12 um to the west and east and
       10.88 um to the south and north
     - 2,036.42 x 1,936.64 um (3,943,812 um2)
   * - room under the goal of 4,000,000 um2
     - 56,188 um2 (1.4%)
   * - central band between the columns
     - 599.98 um, 579.98 um between the halos

The core is frozen in these sites and rows with the RTL of release 2.0, so the
floorplan takes it from the settings file and not from the area of each new
netlist.

Macros and channels
-------------------

The banks stand in two columns of four as on the mission's outline, with the
same orientations (R0, MX, R0, MX in the west column from south to north, MY,
R180, MY, R180 in the east). Both columns turn their port-1 side edge to the
central band and their port-0 side edge to the outer gap. The columns are
pressed together, so that each channel keeps only the height that its nets
need. Counting from the south, the channels face one write edge, two read
edges, two write edges, two read edges and one write edge.

The nets of an edge follow from the SRAM's LEF, read here in R0:

* The write edge holds ``din0`` (32 pins), ``wmask0`` (4) and ``addr0[1:0]``.
  The other port-0 inputs, ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` (10
  pins), sit on the side edge within 185 um of the write edge, and their nets
  reach the write channel through the outer gap. A write edge therefore sends
  38 + 10 = 48 nets into its channel. ``dout0`` is not connected.
* The read edge sends ``dout1`` (32), ``addr1[1:0]`` and ``clk1``, 35 nets.
  ``addr1[6:2]`` and ``csb1`` face the band directly.
* ``addr1[8:7]`` sit on the write edge 67 um from the band, so their two nets
  use only the mouth of the write channel.

Met1 is not counted, because the pin buffers (a ``buf_4`` about 8 um from each
SRAM input), the SRAM hold buffers and the spare clusters stand in the
channels. The horizontal tracks are those of met3 (0.68 um pitch, 1.47 a
micron) and the met5 tracks that the grid leaves. The met5 straps of the two
rails stand 13.6 um apart, and each strap centre lies 2.38 um above a 3.4 um
track, so a strap takes the two tracks beside it and half of the met5 tracks
are free (0.147 a micron). A channel thus has 1.62 tracks a micron. We fill
each channel to about 85% of them, the fill of release 2.0's fullest channel
on the same count (146 nets on 173 tracks in the middle west channel, 84%),
which routed with no overflow and no router DRC (run f10). The height of a
channel is its nets / (0.85 x 1.62), rounded up to the micron.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 10 16 12

   * - channel, south to north
     - height
     - facing edges
     - nets
     - tracks, met3 + free met5
     - fill
   * - south end
     - 35 um
     - write edge of banks 0 and 4
     - 48
     - 51 + 5
     - 86%
   * - banks 0 and 1, 4 and 5
     - 51 um
     - two read edges
     - 70
     - 75 + 7
     - 85%
   * - middle, banks 1 and 2, 5 and 6
     - 70 um
     - two write edges
     - 96
     - 102 + 10
     - 86%
   * - banks 2 and 3, 6 and 7
     - 51 um
     - two read edges
     - 70
     - 75 + 7
     - 85%
   * - north end
     - 35 um
     - write edge of banks 3 and 7
     - 48
     - 51 + 5
     - 86%

The channels total 242 um. The flow shares the height left beside the banks
in these proportions, and then moves each bank so that its top edge lies
0.8 um above a multiple of 6.9 um and its pins onto the routing tracks, which
changes each channel by a few microns. With 702 rows (243.28 um beside the
banks) that move left the middle channel at 66.5 um, so the core has 704 rows
(248.72 um). The placed channels are then 35.5, 52.7, 73.7, 52.7 and 34.2 um
from the south. Between the
halos an end channel keeps about 29 um for cells, a read channel 40 um and the
middle channel 59 um. The pin buffers of a write edge, up to 48, take at
most 360 um2.

The ADC bus (50 nets) and the detection bus (35 nets) are not SRAM inputs, so
the channels are sized without them. They have room on met5 over banks 1 and 5
on their way to the band: a bank is 122 met5 tracks high, and the straps over
it take about 61 of them, which leaves about 61 free, 82% full with the ADC bus
and 57% with the detection bus. On the mission's outline the middle west
channel carried the ADC bus beside its 96 SRAM nets. The router is free to
choose, and on the compact layout of run record 023 it took the ADC bus along
the middle west channel after all, mostly on met1 (8,700 um) and met3
(2,100 um) from the input buffers at the channel mouth, and the channel
routed with no violation.

The outer gaps between the columns and the core edge shrink from 40 to 25 um.
They stay hard placement blockages, kept as routing corridors for the port-0
side pins and ``clk0``. At any height a gap carries at most the ten side nets
of one bank, which 54 met2 tracks and the met4 tracks of 25 um hold easily.

Placement
---------

All logic stands in the central band, arranged as on the mission's outline.
Registers stay in the band, soft blockages keep the global placer out of the
channel mouths and the hard blockages close the outer gaps.

On the mission's outline global placement runs at a target density of 0.45
with a hard blockage over the northern 35% of the band, which pulls the cells
and the clock hub toward the south clock pins (run record 016). On the compact
outline these settings would leave 0.65 x 579.98 x 1,914.88 = about 722,000
um2 of band for about 444,000 um2 of cells at global placement (the
synthesized cells and the spare clusters). That is 62% against a target of
0.45, which the placer can meet only by pushing cells into the channels.

The compact outline is therefore placed with no blockage and a target density
of 0.55. The band between the halos is 1,110,592 um2, so the cells at global
placement fill 40% of it, and release 2.0's 544,804 um2 of placed cells would
fill 49%. The target lies above that final figure, so that the clock, hold and
repair buffers find room beside the cells that they serve, and below the 0.62
that made a hot spot of the crossbar and the engine (run record 002).
Congestion is judged at global placement from the congestion map.

With the band filled over its whole height, the cells and the clock hub at
their middle lie near the middle of the die, about 1 mm north of the clock
pins, so no blockage is needed to pull them south. The blockage and the
density are settings of each outline, and the mission's outline keeps 35% and
0.45.

Pins
----

Every pin keeps its edge of release 2.0 and its place in release 2.0's order
along that edge, which the floorplan reads from release 2.0's pin places. The
places themselves are not scaled. Scaled to the compact die, release 2.0's
places would put eight AHB pins over banks 3 and 7 (six and two), where met1
to met3 and most of met4 are blocked, and spread the ADC pins over 89 um,
more than their channel is high. The pins of each edge are therefore placed at
an even pitch on the routing tracks, centred on their region.

.. list-table::
   :header-rows: 1
   :widths: 9 31 7 17 24 12

   * - edge
     - ports
     - pins
     - layer, pitch
     - region
     - span
   * - west
     - ``adc_valid``, ``adc_first``, ``adc_data[47:0]``
     - 50
     - met3, 0.68 um (every track)
     - centred on the middle west channel, banks 1 and 2 (70 um)
     - 34 um
   * - north
     - all ``ahb_*`` and ``irq``
     - 98
     - met2, 0.92 um (every second track)
     - centred on the die, over the band (580 um between the halos)
     - 90 um
   * - east
     - ``det_valid``, ``det_data[31:0]``, ``det_last``, ``det_ready``
     - 35
     - met3, 1.36 um (every second track)
     - centred on the middle east channel, banks 5 and 6 (70 um)
     - 48 um
   * - south
     - clocks, resets, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 25
     - met2, release 2.0's spacing
     - release 2.0's offsets from the middle of the die, within 150 um of it
     - 300 um

The middle channels lie at about the middle height of the die, so the ADC and
detection pins face ingress and CFAR directly, as on the mission's outline.

``make check-pin-order OUTLINE=compact`` compares the edge and the order along
the edge of every signal pin of a layout with a reference written from release
2.0's routed DEF (``scripts/pin_order.py``). It does not compare places.
``tests/pin_order/negative.sh`` runs the comparison on damaged copies of a
layout (two neighbouring north pins swapped, two west pins swapped, a pin on
another edge, a pin removed, no pins, a pin entry that cannot be parsed), and
each must fail.

Power grid
----------

The grid is that of release 2.0, with met1 rails, met4 stripes 1.6 um wide at
27.14 um pitch and met5 straps 1.6 um wide at 27.2 um pitch for each rail over
the whole core and the banks. The supply pins are the met5 strap ends on the
west and east edges. The core height gives 70 straps a rail, against 78 on the
mission's outline.

The limit is a static drop of 3% per rail (54 mV) with 5 mW per SRAM. With 40
mW of SRAMs and about 50 mW of cells a rail carries about 50 mA, 0.71 mA a
strap. Fed from both ends, half of it crosses a column and outer gap (718 um at
17.8 mOhm/um) and then spreads over half the band, which gives about 5.5 mV,
an estimate for the straps alone as on the mission's outline.

Clock tree and spare cells
--------------------------

The clock distribution of release 1.1 is used with its scripts unchanged, and
the same script places it again on the new placement. It has the gate copies
at a hub among their units, three planned levels below each gate, the SRAM
tree with two spines per column and a tap at each channel mouth, and the long
clock nets on met4 and met5. The targets are those of release 2.0: insertion
at most 3.5 ns per tree, skew at most 0.6 ns within a domain, and ``clk_core``
and ``clk_fab`` insertion within 0.3 ns of each other. The farthest SRAM clock
pin, ``clk0`` of bank 7 beside the east outer gap, is 2.97 mm from
``clk_core`` by Manhattan distance, against 3.54 mm on the mission's outline.

Scan has eight chains balanced to within 5%, stitched by location after the
first global placement as before, so the chains follow the new placement.

The spare-cell kit is that of release 2.0, 60 clusters of about 2% of the
standard-cell area. The spare-cell step takes ``ceil(width / pitch)`` by
``ceil(height / pitch)`` grid points over the band between the halos, and
``round(683.1 / pitch)`` clusters along each of the five channels of each
column. Release 2.0's pitch of 275 um would give 3 x 7 + 2 x 10 = 41 clusters
on the compact outline (1.3% of the cell area, under the 1.5% that
``scripts/check_spares.tcl`` asks for). The compact outline uses a pitch of
200 um:

* Over the band (579.98 x 1,914.88 um) a grid of 3 x 10 points, 193.3 by
  191.5 um apart, so no register is more than about 136 um from the middle of
  a cluster. That is 30 clusters.
* In the channels three clusters along each of the five channels of each
  column, 227.7 um apart, so no pin buffer is more than about 114 um along its
  channel from one. That is another 30 clusters.

The 60 clusters keep every register and pin buffer within 200 um of a cluster,
which ``scripts/check_spares.tcl`` checks on the layout with the kit and the
ties. Their names and rules are those of section Spare cells.

Flow and checks
---------------

CI lays out both outlines from one synthesis through detailed placement. The
drop-in check (``make check-dropin``) runs on the mission's outline only and
the pin-order comparison on the compact one. A build of the mission's outline
from these sources must give the routed DEF of release 2.0 (run r5)
unchanged. On both outlines ``scripts/check_floorplan.tcl`` holds the layout
to its outline's settings (die limit, aspect range, starting utilization
within 1.5 points of the frozen figure, outer gaps, bank columns and
orientations, keep-outs), and ``scripts/check_spares.tcl`` holds the spare
cells to the kit.

Power recovery
==============

Releases 2.1 (mission outline) and 3.1 (compact outline) are the power
recovery of releases 2.0 and 3.0. They share the RTL, and each drops into the
place of the release before it: the die, the bank places, the pins, their
order and the spare-cell kit stay, and ``make check-dropin`` (mission) and
``make check-pin-order`` (compact) hold them. The locked bench, the model, the
workload, the clocks and their uncertainties do not change, and every port
behaves cycle for cycle as section Interface gives it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - target, at tt on the workload at 10 ns
     - mission (release 2.0)
     - compact (release 3.0)
   * - block power, sign-off ``power_mw``
     - at most 90.8 mW (106.91)
     - at most 89.2 mW (104.953)
   * - standard cells at full load (the idle check's load window)
     - at most 43.8 mW (48.76)
     - at most 42.1 mW (46.85)
   * - standard cells in ARMED
     - at most 4.07 mW
     - at most 3.80 mW
   * - idle ratio
     - at most 15%
     - at most 15%
   * - processing cycles, read-to-write loop
     - at most 13,565 on the workload, 9 cycles
     - at most 13,565 on the workload, 9 cycles

The standard-cell targets stand in ``flow/outline_*.tcl`` and the idle check
(``scripts/idle_ratio.sh``) holds the layout to them. The standard-cell
target asks for 10% at full load, so that the recovery is not all in the SRAM
model. Every other limit of the 100 MHz grade stands.

Where the power goes
--------------------

Both release layouts were measured at 10 ns before any change (run record
025): sign-off's power on the workload, split by ``scripts/power_split.py``,
and ``make power-breakdown`` on the idle check's full-load and ARMED windows.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - part, in mW at tt
     - release 2.0
     - release 3.0
   * - block on the workload (sign-off ``power_mw``)
     - 106.91
     - 104.95
   * - SRAM fixed, 8 x 5 mW
     - 40.00
     - 40.00
   * - SRAM clock edges on the workload
     - 33.92
     - 33.92
   * - standard cells on the workload
     - 32.75
     - 30.82
   * - standard cells at full load
     - 48.76
     - 46.85
   * - of which logic into the SRAM pins
     - 11.53
     - 9.59
   * - of which engine logic and registers
     - 19.68
     - 19.82
   * - of which clock buffers
     - 9.19
     - 8.60
   * - of which CFAR logic with its clocks stopped
     - 1.99
     - 2.39
   * - of which crossbar registers and logic
     - 3.71
     - 4.23
   * - standard cells in ARMED
     - 4.07
     - 3.80

The SRAM clock edges are a third of the block. The macro's typical view
charges 13.8 pJ for every edge of ``clk0`` and of ``clk1``, selected or not,
so a bank costs 5.54 mW with both clocks running, and the clocks run whenever
the cube gate is open (77% of the workload). Among the standard cells the
logic that drives the SRAM pins is the largest group that does no work, and
the repair cells (7.6 and 7.2 mW on the workload, mostly inverter pairs from
setup repair) are more than expected.

Causes and fixes
----------------

Each cause is confirmed or dropped from the measurement above before any
change. Causes 1 to 3 change the RTL and are judged at placement against the
release's placed design under the same workload. Causes 4 and 5 and the tree
side of cause 1 are judged after clock tree synthesis against the same stage
of the release, before routing. A saved figure counts only with the stage
timed at ss.

.. list-table::
   :header-rows: 1
   :widths: 20 26 30 24

   * - cause
     - measured
     - fix
     - expected saving
   * - 1, SRAM port clocks run without an access
     - 33.9 mW of SRAM clock edges on the workload
     - a clock gate before each SRAM clock pin, enabled by the port's select
     - about 22 mW on the workload (typical view only), and 0.3 to 0.5 mW of
       clock wire at full load
   * - 2, idle SRAM inputs driven to zero
     - 11.5 and 9.6 mW of logic into the SRAM pins at full load
     - write address and data held in registers that load one cycle ahead, in
       cycle 6; read address held where cycle 0 allows
     - 2 to 3 mW at full load after the clock pins of the new registers
   * - 3, CFAR lane inputs move outside the pass
     - 2.0 and 2.4 mW at full load
     - lane power words held outside the CFAR pass
     - about 2 mW at full load
   * - 4, clock buffers
     - 9.2 and 8.6 mW at full load, 2.1 and 1.7 mW in ARMED
     - smaller buffers where a branch has insertion and slew to spare,
       judged after cause 1
     - about 1 mW at full load
   * - 5, sizing
     - 7.6 and 7.2 mW of repair cells on the workload
     - cells made smaller on paths with slack after timing and hold repair,
       as a stage of its own
     - 0.5 to 1 mW at full load

The five together are expected to take the standard cells at full load to
about 42 mW on the mission's outline and 40 mW on the compact one, and the
block to about 80 mW on the workload. Cause 1 alone meets both locked goals on
the typical view, so the standard-cell target is what shows that the
recovery is real. Its saving rests on the SRAM's typical-only Liberty, which
charges a deselected port the same energy per edge as a selected one, and it
is reported apart from the standard-cell savings.

The hazards of each fix:

* Cause 1. A gate's latch samples the enable while the clock is low, and the
  gate stands earlier in the tree than the pin, so the select reaches the
  gate later in the cycle than the macro needs it. A gate placed at the pin
  would make the SRAM pins the latest ``clk_core`` sinks (0.37 to 0.40 ns at
  ss), and the balance step would then add delay to every other branch, the
  ungated one too.
* Cause 2. The engine's write word must be selected behind the squarer's
  adders in cycle 6, the block's tightest class (+0.37 ns at ss on release
  2.0). The new registers cost clock-pin power of their own, about 4 uW each
  at full load. Ingress and window writes must still reach the macro in the
  cycle they do today, and block scaling must see the same words.
* Cause 3. One gate level more on every path into the lanes (+0.40 ns at ss
  on release 2.0).
* Causes 4 and 5. Smaller buffers slow the branches and the edges (150 ps of
  slew at the register clock pins at tt), and smaller cells eat into the hold
  margin.

SRAM port gates
---------------

Each bank has two port clock gates (``darter_clkgate``) in ``darter_bank``:
``u_write_clkgate`` (gated clock ``write_clk``) before ``clk0`` and ``u_read_clkgate`` (``read_clk``) before ``clk1``. A gate's
enable is its port's select with ``scan_mode`` masked, so it passes exactly
the edges at which the macro takes an access on that port. It is closed in
reset, where the crossbar deselects both ports, and in shift, where
``scan_mode`` deselects them. Its test enable is tied low.

* The enable is the same signal as the port's select and has the same
  cycle. The gate's latch is open while the clock is low, so the enable must
  settle before the rising edge at the gate, which is earlier than at the
  macro.
* While a port is gated, the model keeps ``dout1`` at the last word read. The
  read registers therefore see no unknown word between reads, and no write
  can take place on a port whose clock is stopped.
* The first access after ARMED needs no warm-up: the cube gate opens a cycle
  before the first access, and the port gate passes the edge of the access.

In the layout the port gates are a planned stage of the SRAM tree, in the
place of the taps. The cube gate has a copy for each column of banks at the
hub, with a root buffer beside it. The root drives one spine buffer for each
port gate at the middle of the column, and each port gate stands in the
channel beside its own pin, so that the spine drives the long wire along the
channel and the gate only a short one. The tree script finds the cube gate
through the port gates, the balance steps follow a gate's clock pin and take
each spine as a branch root, and the clock check counts a port gate's SRAM
pin with the cube branch. In shift the port gates are held closed, so the
SRAM pins have no clock there and the clock check leaves them out. In
releases 2.1 and 3.1 the held write registers of each column (below) get a
copy of the cube gate of their own, so that their tree stays beside the
banks. Releases 2.2 and 3.2 replace these copies by group gates.

A gate is 0.1 to 0.15 ns slower at ss than the buf_16 tap it replaces. With a
spine for each gate the read pins arrive no later than in the release, and
the far write pins 0.1 to 0.15 ns later, on placement wires (run record 026).
The write pins lose no setup margin by it. No SRAM pin is the latest sink of
``clk_core``, so the balance gives the ungated roots no delay on account of
them.

Held SRAM inputs
----------------

An idle write port keeps its address and data. The crossbar holds a copy of
each bank's write address, write data and write select in registers, which
drive the port 0 pins directly. A bank's address and data registers load only
when a write to that bank is due in the next cycle, and keep their value
otherwise. The engine's write is taken from the butterflies' cycle-6 result
(the squared magnitude or the word passed through), so the copy loads at the
end of cycle 6 and the loop stays at 9 cycles. Ingress writes and the
address of a window write pass the same registers and reach the macro in the
same cycle as before. The data of a window write comes from a fabric register
that loads at the edge that starts the write, so it reaches the pins through
a select of its own after the data register. Block scaling looks at the
written words in cycle 7, as before.

A read port keeps the AND-OR select of release 2.0. A held read address (a
register per bank and a mux after the select) cost 0.74 mW more at full load
than it saved on the compact outline's placed design, and was taken out.

The CFAR lanes take their power words only during the CFAR pass. Each lane
ANDs its word with a register of its own that follows the pass-active state,
so the lane logic does not toggle while the lane clocks are stopped.

Sizing recovery
---------------

After the tree's timing and hold repair, a stage of its own
(``flow/sizing.tcl``) steps logic cells, buffers and inverters off the clock
nets down one size at a time. A step stands while every path through the cell
keeps 0.3 ns of setup slack and 0.15 ns of hold slack at ss on placement
wires, and hold is repaired again afterwards with the 0.15 ns margin. Clock
buffers keep their size, and the clock leaves stay clkbuf_16, because leaves
sized by an estimate of their load broke the routed tree (run record 026).

Results
-------

The routed layouts of both outlines meet the locked goals on sign-off's
``power_mw`` and miss the standard-cell target at full load (run record 026).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure, mW at tt
     - 2.0
     - 2.1
     - 3.0
     - 3.1
   * - block on the workload (goal 90.8 and 89.2)
     - 106.91
     - 83.48
     - 104.95
     - 82.52
   * - SRAM clock edges on the workload
     - 33.92
     - 11.08
     - 33.92
     - 11.08
   * - standard cells at full load (target 43.8 and 42.1)
     - 48.76
     - 47.57
     - 46.85
     - 45.63
   * - standard cells in ARMED (bound 4.07 and 3.80)
     - 4.07
     - 3.57
     - 3.80
     - 3.86

The port gates give 22.8 mW on the workload, all of it on the macro's
typical-only view, which charges a deselected port's edge as a selected one.
The CFAR hold saves about 1.1 mW and the sizing recovery 0.6 mW. The
standard-cell targets stay open, and the compact outline misses its ARMED
bound by 0.06 mW. The second round below takes them up.

We got the held write copy wrong. We judged it at placement, before its
registers had a clock tree and before the wires from the engine to the banks
existed, and there it showed a saving of 2.7 mW. On the routed layout it
takes 6.4 mW off the SRAM pin nets at full load and gives about 8 mW back:

* 4.0 mW in the crossbar's select logic. The registers stand beside the
  banks, so the four engine results run over the long channel wires to eight
  groups of registers, through each group's select and keep logic, in every
  cycle.
* 4.0 mW in the clock pins and tree of its 342 registers, whose clocks run in
  every cycle on a copy of the cube gate for each column.

Their branch also upset the balance. On the cube gate's one tree it spread by
0.61 ns on the routed mission layout, and the balance put delay buffers ahead
of most other roots. The column copies followed (run record 026), and the
releases still end with ``clk_core`` at 3.322 ns latest and 0.591 ns of skew
at ss on the mission outline and with a larger ungated tree after the balance
on the compact one, which is what puts its ARMED figure over the bound.

A placed design has no clock tree, pin buffer or repair cell, and its wires
to the banks are estimates. From now on a change that adds or moves
registers is judged after clock tree synthesis, against the same stage of
the release, and confirmed on the routed layout before its saving counts.

Checks
------

* Probes of the port gates, built with the bench's clock-gate probes, check
  at every rising edge of a bank's clock that the port clock has an edge
  exactly when the port is selected. A gate stuck open or stuck closed fails
  ``make bench``.
* The extra bench adds a write port used in cycles n and n + 2 with n + 1
  idle (the pins keep the word of cycle n through n + 1), the first access
  after ARMED, a core reset alone in mid-traffic with port gates open, a
  window access to a bank whose port gate was closed, and window reads swept
  across the ingress write of their word. In the probed build the last run
  also times each read on the SRAM pins, since a read deferred without cause
  or a read that meets the write on one edge looks the same at the ports as
  a read made one cycle earlier or later.
* Coverage, mutants, the four-state reset check and the equivalence proofs of
  the placed and routed netlists run again on the new RTL.

Second round (releases 2.2 and 3.2)
-----------------------------------

Releases 2.1 and 3.1 (commit a4c028a, runs r7 and r8) meet the locked power
goals, but the standard cells at full load miss their target on both
outlines and the compact outline misses its ARMED bound, so the idle check
fails and ``make signoff`` exits non-zero. The mission outline's ``clk_core``
also reaches 3.322 ns latest with 0.591 ns of skew at ss (release 2.0: 2.905
and 0.384 ns), 9 ps inside the limit, which leaves no room for a later
metal-only change. Releases 2.2 and 3.2 remove the cause of both. They share
one RTL, and each drops into the place of the release before it.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target, at tt on the workload at 10 ns unless marked
     - mission (release 2.1)
     - compact (release 3.1)
   * - standard cells at full load
     - at most 43.8 mW (47.574)
     - at most 42.1 mW (45.632)
   * - standard cells in ARMED
     - at most 4.07 mW (3.570)
     - at most 3.80 mW (3.861)
   * - idle ratio
     - at most 15% (7.50%)
     - at most 15% (8.46%)
   * - block power, sign-off ``power_mw``
     - at most 83.475 mW
     - at most 82.520 mW
   * - ``clk_core`` at ss, latest and skew
     - at most 3.1 and 0.50 ns (3.322 and 0.591)
     - at most 3.1 and 0.50 ns (3.065 and 0.474)
   * - processing cycles, read-to-write loop
     - at most 13,565 on the workload, 9 cycles
     - at most 13,565 on the workload, 9 cycles

The clock bounds keep 0.4 ns of insertion and 0.1 ns of skew under the
limits of section Clocking for a later metal-only change. The standard-cell
bounds stand in the outline settings files as before, and the clock check
reads the release margins from the same files. Every other tree and mode
stays within the limits of section Clocking, setup and hold are met at every
corner in both modes with hold buffers under 8%, and the die, bank places,
pins, pin order, spare kit, locked bench, model and interface behaviour do
not change. The block power bound is release 2.1's and 3.1's, which already
meets the locked goals.

At full load the standard cells must come down by 3.8 mW on the mission
outline and 3.5 mW on the compact one. If a standard-cell target still
misses after this round, no third round is started, and the miss stays
listed with its best figure and cause.

Where the power went
~~~~~~~~~~~~~~~~~~~~

The routed layouts of releases 2.0 and 2.1 were split by group with ``make
power-breakdown`` (run records 026 and 027). Only the mission outline was
split, so the compact outline's shares are taken to move the same way.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - group, standard cells at full load, mW at tt
     - 2.0
     - 2.1
     - change
   * - logic into the SRAM pins
     - 11.53
     - 5.15
     - -6.38
   * - crossbar logic
     - 1.02
     - 4.98
     - +3.96
   * - crossbar registers (443 and 785 registers)
     - 2.69
     - 4.69
     - +2.00
   * - clock, cube branch
     - 3.06
     - 5.09
     - +2.03
   * - engine registers (the butterflies' output registers went)
     - 9.28
     - 7.81
     - -1.47
   * - engine clock
     - 3.96
     - 4.31
     - +0.35
   * - CFAR logic with its clocks stopped
     - 1.99
     - 0.91
     - -1.08
   * - port gates
     - 0
     - 0.14
     - +0.14

The crossbar logic, the crossbar registers and the cube branch clock gained
8.0 mW together, against the 6.4 mW saved on the pin nets, and that is what
this round goes after.

Causes and fixes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - cause
     - measured, mission outline at full load
     - fix
     - expected saving at full load
   * - 1, held registers clocked in every cycle, with a keep path
     - crossbar registers +2.00 mW (342 registers), and the keep muxes in
       the crossbar logic
     - each bank's held address and data behind clock gates of their own,
       enabled a cycle ahead, with no keep path
     - about 1 mW
   * - 2, four results run to eight groups beside the banks in every cycle
     - crossbar logic +3.96 mW
     - the held groups placed at the crossbar, next to the engine, in a
       placement region of their own
     - about 2 mW
   * - 3, column copies of the cube gate and the balance
     - cube branch clock +2.03 mW; ``clk_core`` 3.322 ns and 0.591 ns; compact
       ARMED 3.861 mW
     - group gates in the place of a buffer level of the cube tree; the
       balance aims from register branches only
     - about 1 mW, and the compact ARMED figure under its bound
   * - 4, ``dout1`` toggles under the SRAM model (review row PR-6)
     - not measured
     - the logic that ``dout1`` drives reported apart
     - none, a report

The savings are estimates from the breakdown above. A register's clock pin
costs about 4 uW at full load (1.764 mW for 443 crossbar registers in release
2.0), and in processing each bank is written in about half the cycles.
Together the fixes come to about 4 mW, which meets both standard-cell targets
only just, so every figure is taken from the routed layout.

Held address and data behind their own gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has two gates in the crossbar (``gen_held[i].u_address_clkgate``
and ``gen_held[i].u_data_clkgate``, 16 in all), with no keep path behind
them. The address gate opens for any write to the bank in the next cycle,
and the data gate for an engine or ingress write only. The enables come a
cycle ahead:

* the engine's term from the bank choice that the address pipeline registers
  at dispatch (``engine_choice``),
* ingress's term from the values that its request register is about to take,
* the window's term from the window request, registered a cycle ahead of the
  crossbar as before.

Nothing in an enable comes from the data path behind the squarer's adders,
because cycle 6 is the block's tightest class. In processing each bank is
written in about half the cycles, and in acquisition in about one in ten.

The eight write selects and the window's ownership flags stay in registers
that load in every cycle on the cube branch. A port is therefore deselected
in the cycle after its write and in reset, whatever the held registers hold.
A select behind a group gate could only ever load "selected" (review row
DR-24).

The data of a window write comes from a fabric register that loads at the
edge that starts the write, so it cannot enter a held group a cycle ahead.
It reaches the pins through its own select after the held data register, as
in release 2.1. A window write therefore updates the held address only, and
after it the data pins return to the held word (review row DR-27). In
release 2.1 the keep path took the window word into the data register at the
end of the write.

In shift the gates pass ``clk_scan`` through their test enable (``scan_en``),
because the held registers are on the chains. In capture they act as in
function.

Held groups at the crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held registers and their selects are placed at the crossbar, next to the
engine, in a placement region or group of their own on each outline. The
wires that move in every cycle, the four engine results into eight selects,
are then short, and the long wires to the banks carry held words that change
only on a write. The path from a held register to a far bank's write pins is
a whole cycle (cycle 7) and is timed at ss, and so is the window data's
select after it. The read address keeps release 2.0's select.

Clock tree of the held groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column copies of the cube gate go. Each group gate stands in the place
of the middle level of the crossbar's tree. A second root buffer beside the
crossbar's copy of the cube gate, at the hub, drives the 16 group gates, and
each gate drives its group's leaves (one for an address group, two for a
data group), so the held registers sit as many levels below the hub as the
other crossbar registers. With the middle buffers and the group gates on one
root, that root came out as the latest branch of the compact outline. Built
as a gated branch with a gate and a root of its own behind the cube gate, a
group would add a gate and a level (0.4 to 0.5 ns) and make the held
registers the latest sinks again (review row DR-25). Each gate's enable
arrives through a buffer beside it, as at the port gates, because the
repairs leave the nets into the dont_touch gates alone. The tree, balance
and clock-check scripts find the group gates by query.

The balance takes its aim from the register branches only, and each group
gate counts as a branch root of its own, since an address group of nine
registers on one leaf comes about 0.2 ns before a data group of 32. The SRAM
spines never set the aim. The tree step leaves them alone, and the routed
balance brings each spine to within one to two delay steps below the aim,
so that the read pins keep the skew and stay under the latest register. No ungated root gains delay on account of a gated branch
or an SRAM spine, and the SRAM write pins arrive no later than in releases
2.1 and 3.1. They must not be the latest ``clk_core`` sinks either (review
row DR-26), but the far write pins of the end banks are a structural limit:
their path through the column copy, its root, a spine driving 1.7 mm and the
port gate comes within about 0.1 ns of the latest register, and only the
placement decides which is later (run record 029).

Read data under the SRAM model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM model drives ``dout1`` unknown 1 ns after every ``clk1`` edge, and
the simulator turns the unknown into values, so in release 2.0 the read logic
toggled twice a cycle (review row PR-6). The power of the logic that
``dout1`` drives, up to the read registers, is reported apart for releases
2.0, 2.1 and 2.2 and releases 3.0, 3.1 and 3.2, and the README gives the
standard-cell saving with and without it. No cell changes for this.

Further attempts
~~~~~~~~~~~~~~~~

The routed layouts of causes 1 to 3 (run record 029) still missed both
standard-cell targets, by about 1 and 1.7 mW, and the compact outline's ARMED
bound. Two further changes were made, each from the breakdown of those
layouts.

* The squarer of each butterfly works only in the magnitude stage (stage 11),
  but its operands came straight from the scaled result registers, so its
  twelve 8 by 8 products, the 208 square registers and the power sums behind
  them toggled in every cycle of the other eleven stages. That cone drew
  3.1 mW of logic and 1.2 mW of registers at full load. The operands are now
  ANDed with ``magnitude``, which is constant within a stage, so the squarer
  sees zeros outside stage 11. The outputs are unchanged, since ``out_p`` and
  ``out_q`` select the power sums only in stage 11. The AND adds one gate to
  cycle 5 of the butterfly.
* The ungated ``clk_core`` branch and ``clk_fab`` run in ARMED, and their
  leaf buffers' own power is the largest share of the ARMED figure. Their
  registers are few and spread (218 ``clk_fab`` registers took 35 leaves of
  about six), so on the compact outline, whose ARMED bound needs it, their
  leaves take a box of 250 um half perimeter instead of 150 um
  (``always_on_leaf_span`` in the outline's settings). The gated branches
  keep 150 um, since leaves sized by load broke the routed tree in the first
  round. The wider leaves also widen the ungated branch's spread.

The region of cause 2 paid 0.30 mW on the mission outline and cost 0.62 mW
on the compact one, where the placer already stood the held groups beside
the engine's result registers and the region lengthened the held words' wires
to the banks. On the mission outline the placement without the region was
also the one whose routed tree met every clock margin. The region is
therefore a setting of the outline (``held_region``), on for the compact
outline and off for the mission's (run record 029).

Hazards
~~~~~~~

* Cause 1. A gate's latch takes its enable while the clock is low, and a
  group gate's clock arrives a buffer level ahead of its leaves, so the
  enable must settle earlier than a register's input would. The ingress term
  is combinational from ingress's pipeline on the west side of the band. A
  group gate stuck open changes nothing at the ports, only the power, so
  only probes can show it.
* Cause 2. The long wire to a far bank now sits between a held register and
  the pins, in cycle 7, and the window data's select is on the same path.
  The region must leave the engine room around the crossbar, and congestion
  there is judged at global placement.
* Cause 3. A gate at a buffer level is 0.1 to 0.15 ns slower than the buffer.
  A balance aimed at an SRAM spine would delay every branch below it, the
  ungated root among them, which runs in ARMED, and the compact outline is
  already over its ARMED bound. The group gates are gates of the RTL, so
  the scan step puts a lockup latch wherever a chain enters or leaves a held
  group (section Scan).
* Cause 4. None in the design. The figures of release 2.0 include the
  model's toggles, so the round's saving is stated both ways.

Causes 1 to 3 add or move registers and clock gates, so each is judged
after clock tree synthesis against the same stage of release 2.1
or 3.1 (``make stage-power POWER_STAGE=cts``) and confirmed on the routed
layout with the idle check and ``make power-breakdown`` before its saving
counts.

Checks
~~~~~~

* Probes of the group gates, built with the port-gate probes, check at every
  rising edge of the cube clock that a group's clock has an edge exactly when
  its bank is written in the next cycle (for the data group, by the engine or
  ingress). A gate stuck open or stuck closed fails ``make bench``.
* The extra bench adds five runs: ``engine_write_gap`` (a bank written by the
  engine in cycles n and n + 2, deselected in n + 1), ``window_write_armed``
  (a window write in ARMED, then a read of the same word),
  ``ingress_window_adjacent`` (ingress and window writes to one bank in
  neighbouring cycles), ``core_reset_write_pending`` (a core reset alone with
  a write pending) and ``shift_gates_closed`` (entry into and exit from
  shift with every gate closed: the group gates pass every shift edge, which
  the probed build checks since the RTL has no chains, the port gates stay
  closed, and a snapshot runs correctly afterwards).
* ``make check-clocks`` at ss, tt and ff in both modes against the release
  margins of the outline settings file, with the SRAM pin arrivals.
* The power split and the idle check, with the ``dout1`` group apart.
* ``make path-classes``: the held-data class at ss to a far bank's pins and
  the group gate enables.

Results
~~~~~~~

The results of this round are in run records 029 (the changes, each
measured) and 030 (releases 2.2 and 3.2).

Short-range derivative (release 4.0)
====================================

Release 4.0 is a short-range part for rooms, where people stand within about
5 m of the sensor. Its AFE sends 64 samples per receiver per chirp, so the
cube holds 64 range bins and fits in eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros of the same kit. The part takes
a snapshot every 12,000 ``clk_core`` cycles (120 us), twice as often as
release 3.2, and must finish processing within 8,000 cycles of a snapshot's
last sample. It is meant for chips with less room than release 3.2's
3,943,812 um2 and has a die of at most 3,100,000 um2. Clocks, modes, ports,
port budgets, pin order and every other limit of the 100 MHz grade are those
of release 3.2. Releases 2.2 and 3.2 stay the products of main and are built
from the same sources.

Configuration
-------------

One define, ``DARTER_SHORT_RANGE`` (no value), selects the 64-bin
configuration. It is set in the configuration's design description
(``designs/darter_rsp_short.json``, for the RTL and for the bench), since a
bench may not override parameters. The top file ``rtl/darter_rsp.v`` chooses
its module header under the define (``darter_rsp_short`` with it,
``darter_rsp`` without), derives ``RANGE_LOG2`` (6 or 7) and passes it down as
a parameter to the units that need it. No other RTL file reads the define. The
bench reads it too, and under the define it is a bench of the 64-bin part:
it instantiates ``darter_rsp_short``, takes the 64-bin sizes and cases, and
runs the run bodies of section Short-range runs in place of the 128-bin ones.

The 64-bin level is ``darter_rsp_short``, and its GDS cell has the same name,
so that it can stand in one library beside ``darter_rsp``. It is signed off
with ``signoff/darter_rsp_short.toml``, which includes the locked limits of
the derivative, and laid out on the outline ``short`` (``OUTLINE=short``) with
its own build folder and settings file, ``flow/outline_short.tcl``. The
128-bin configuration stays as it is. Its synthesized netlist must be proved
equivalent to release 2.2's, and both of its outlines must still build and
pass sign-off from main.

What changes with 64 range bins
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 128 range bins
     - 64 range bins
   * - samples per receiver per chirp
     - 128
     - 64
   * - beats per chirp, per snapshot
     - 512, 2,048
     - 256, 1,024
   * - complex samples per snapshot
     - 4,096
     - 2,048
   * - cell index ``c``
     - ``{t[1:0], a[2:0], r[6:0]}``
     - ``{t[1:0], a[2:0], r[5:0]}``
   * - bank address, words a bank
     - ``{t[1:0], r[6:0]}``, 512
     - ``{t[1:0], r[5:0]}``, 256
   * - window ROM
     - 64 entries, N = 128
     - 32 entries, N = 64
   * - FFT stages (range, azimuth, elevation)
     - 12 (7, 3, 2)
     - 11 (6, 3, 2)
   * - butterflies a stage
     - 2,048
     - 1,024
   * - magnitude stage
     - 11
     - 10
   * - block exponent ``E``
     - 0 to 24
     - 0 to 22
   * - ``ID`` register
     - 0x44525350
     - 0x44525353
   * - snapshot period, processing limit
     - 24,000 and 16,000 cycles
     - 12,000 and 8,000 cycles

The engine's 9-cycle read-to-write loop, the block scaling rule, the register
map and reset values, the detection and trailer formats and every port stay as
they are.

Ingress and window
~~~~~~~~~~~~~~~~~~

A chirp is 256 beats in sample-major order, and beat ``k`` holds sample
``k >> 2`` of receivers ``2(k mod 4)`` and ``2(k mod 4) + 1`` as before. A
snapshot is four chirps, 1,024 beats. Ingress writes sample ``n`` of receiver
``x`` in chirp ``j`` into cell ``(bitrev2(j), bitrev3(x), bitrev6(n))``.

The window is a 64-point sin^2 window from a symmetric ROM of 32 unsigned
16-bit entries::

    W[n] = floor(65535 * sin^2(pi * (n + 0.5) / 64) + 0.5),   n = 0 .. 31

Sample ``n`` uses ``W[n]`` for ``n < 32`` and ``W[63 - n]`` from 32 on. The
rounding of section Window and rounding is unchanged. ``W[0]`` is 39 and
``W[31]`` is 65,496, so ``y`` lies between -32,748 and 32,732 and fits 16
bits.

The 128-point ROM cannot serve the short window, not even with every second
entry. Its entries sample sin^2 at ``(2m + 1) * pi / 256``, while the 64-point
window needs ``(2n + 1) * pi / 128 = (4n + 2) * pi / 256``. Each short-window
point falls midway between two entries of the long one, and the two ROMs share
no value. The 64-bin configuration therefore carries its own 32-entry table.

Cube and dispatch order
~~~~~~~~~~~~~~~~~~~~~~~

The bank map loses ``r[6]``::

    bank(c)    = a ^ g(r) ^ h(t)
    g(r)       = r[2:0] ^ r[5:3]
    h(t)       = {t[0], t[1], 1'b0}
    address(c) = {t[1:0], r[5:0]}

Every word of a bank is used, because four values of ``t`` and 64 of ``r``
make 256 addresses. For one address the eight values of ``a`` fall in the
eight banks, so the map is one to one. The two receivers of a beat still
differ in ``a[2]`` and the four CFAR lanes in ``a[1:0]``, so each set lands
in distinct banks.

Bits ``r0`` to ``r5`` keep their images, and the range stages keep the group
bits of rows 0 to 5 of the table in section Dispatch order. The azimuth pass
becomes stages 6 to 8 (group bits of rows 7 to 9) and the elevation pass
stages 9 and 10 (rows 10 and 11). The other eight bits of ``c`` form the group
number, 256 groups a stage, with the range bits fastest. With
``NUM_BFLY = 2`` a stage takes 512 cycles. With ``NUM_BFLY = 3`` it takes
``ceil(1024 / 3) = 342`` cycles, whose last cycle holds one butterfly. The
argument of section Dispatch order holds unchanged, and the reference model
checks every read and write cycle of every stage for both counts and both
sizes (5,632 cycles and 3,762 cycles in the 64-bin configuration).

Engine and twiddles
~~~~~~~~~~~~~~~~~~~

The engine runs 11 stages, 6 range stages (spans 32 to 1), 3 azimuth stages
and 2 elevation stages. The last elevation stage is now stage 10, which writes
the power ``I*I + Q*Q``. The squarer's operands are ANDed with ``magnitude``
as in release 2.2, so the squarer sees zeros outside stage 10. The block
exponent is the sum of 11 shifts (0 to 22). It keeps the trailer's 5-bit field
and the detection word's saturation at 15.

The twiddle ROM stays the 64-entry ``W128`` table, and the index formula of
section Twiddles and butterflies, ``tw = (pos mod 2^s) << (6 - s)``, serves
both sizes. The stage on bit ``s`` of a dimension uses the twiddles of a
``2^(s+1)``-point transform whatever the length of the FFT:

* the 64-point range pass (``s`` = 0 to 5) uses every second entry, and its
  last stage takes ``W64^k = W128^(2k)``,
* the 8-point azimuth pass keeps every 16th entry and the 4-point elevation
  pass every 32nd, as in release 2.2.

Note that every 8th and every 16th entry would be ``W16`` and ``W8``. The last
azimuth stage would then use half of its phases and the last elevation stage
would multiply by ``e^(-j pi/4)`` where it needs ``-j``, and a model written
from the same rule would agree with the RTL (review row DR-29). The model's
floating-point comparison therefore runs on the 64-bin configuration too.

CFAR and detections
~~~~~~~~~~~~~~~~~~~

CFAR runs along 64 range bins with the same register fields. The training
cells are taken modulo 64, so the window wraps at both ends of the range axis
as in release 2.2. Each of the 8 rounds starts at ``(0 - G - N) mod 64`` and
reads ``64 + 2(G + N)`` cells. Detections keep the 32-bit format and their
order. The range field (bits 22:16) holds 0 to 63, so its top bit is 0. The
cap still runs to 1,024, half of the 2,048 cells.

Registers and overruns
~~~~~~~~~~~~~~~~~~~~~~

Software tells the two parts apart by ``ID``, which reads 0x44525353 in the
64-bin part and 0x44525350, as before, in the 128-bin part. The map and every
reset value are unchanged. The cube window reaches cell
``c = haddr[12:2]`` from 0x4000 to 0x5FFF, and 0x6000 to 0x7FFF get the
two-cycle ERROR of an address outside the window.

An AFE left at 128 samples sends 2,048 beats a snapshot. The 64-bin part takes
the first 1,024 as its snapshot and would drop beats 1,024 to 2,047 in RANGE
without a trace, and the mismatch would never be reported. In the 64-bin
configuration every beat that ingress discards while the sequencer is in
RANGE, AZIMUTH, ELEVATION or CFAR therefore counts one overrun
(``OVERRUN_COUNT`` + 1, saturating, and ``IRQ_STATUS.OVERRUN``). A beat with
``adc_first`` there counts once, not twice. Such a snapshot thus adds 1,024 to
the count. Beats discarded in IDLE and ARMED count as in the 128-bin part,
whose logic is unchanged (review row DR-31).

Cycle budget
~~~~~~~~~~~~

The budget follows the method of section Cycle budget, with 1,024 butterflies
a stage, 11 stages and rounds of 64 cells.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - phase
     - ``NUM_BFLY = 2``
     - ``NUM_BFLY = 3``
   * - last beat through FIFO, window and cube write, step to RANGE
     - about 12
     - about 12
   * - range, 6 x 1,024 / 2
     - 3,072
     - 6 x 342 = 2,052
   * - azimuth, 3 x 1,024 / 2
     - 1,536
     - 3 x 342 = 1,026
   * - elevation with the power, 2 x 1,024 / 2
     - 1,024
     - 2 x 342 = 684
   * - all butterflies
     - 6 x 512 + 3 x 512 + 2 x 512 = 5,632
     - 11 x 342 = 3,762
   * - 11 stage boundaries, about 9 each
     - 99
     - 99
   * - CFAR, 8 rounds of ``64 + 2(G + N)`` reads and about 2 cycles of fill
     - 608 at reset settings, 704 at ``G = 3``, ``N = 8``
     - same
   * - detection stalls
     - 0 to 1,024
     - same
   * - trailer
     - about 2
     - about 2
   * - total, reset settings without stalls
     - 6,353
     - 4,483
   * - total, worst case
     - 7,473
     - 5,603

About 6,400 cycles follow the last sample in the workload (the 128-bin
workload measures 35 cycles over its own estimate), and about 7,470 with
every detection stalled by ``det_ready`` at the widest CFAR settings. The worst
case leaves 527 cycles (6.6%) against the 8,000-cycle limit.

Acquisition needs at least 1,024 beats at 40 MHz, 25.6 us or 2,560 cycles. At
the 12,000-cycle period the block is therefore ARMED for at least
``12,000 - 2,560 - 7,473 = 1,967`` cycles between snapshots, and for 1,440 if
processing took the whole 8,000. Chirp gaps and back-pressure that use more
than that make the next snapshot an overrun. The workload run prints
``FIGURE processing_cycles N`` as defined in section Cycle budget, against the
limit of 8,000.

Ingress FIFO
~~~~~~~~~~~~

We repeat the analysis of section Ingress FIFO for a chirp of 256 beats. The
worst burst is four chirps back to back, 1,024 beats with ``adc_valid`` high
on every ``clk_adc`` edge. Fill stays one beat every 25 ns and drain one beat a
``clk_core`` cycle. The AHB window can still take at most one ``clk_core``
cycle in ten, so drain stays at 9 beats or more in 100 ns against a fill of 4.
Drain outruns fill over the whole burst, and no backlog builds up with its
length.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - term
     - beats
     - reason
   * - write pointer seen in ``clk_core``
     - 2
     - unchanged
   * - wait for a free pop slot
     - 1
     - unchanged
   * - clock difference
     - 1
     - 100 ppm over 1,024 beats is 0.1 beat, rounded up
   * - occupancy seen by the read side
     - 4
     - sum of the above
   * - read pointer seen in ``clk_adc``
     - 3
     - unchanged
   * - the push itself
     - 1
     -
   * - worst occupancy seen by the write side
     - 8
     - of 16

The chirp length enters only through the clock difference, which halves and
still rounds to one beat. The FIFO therefore stays 16 words, with 8 words
(200 ns of stopped drain) of margin, and the next power of two down would
leave none. The 64-bin burst run drives these 1,024 beats with ``clk_adc``
100 ppm fast and the window busy.

Workload
~~~~~~~~

The 128-bin workload places two snapshots 24,000 cycles apart, first beat to
first beat, within four ``clk_adc`` periods. Its chirps have gaps of 40
``clk_adc`` cycles. The idle check takes its ARMED window from 1,000 ns after
the first snapshot's trailer to 1,000 ns before the second snapshot's first
beat, and its full-load window from 1,000 ns after the second snapshot's last
beat for the same length. The bench asks for an ARMED window of at least
20,000 ns and for more than 4,000 cycles of ARMED with every gate closed
before the second snapshot (ARMED window 48,188 ns and
processing 13,565 cycles in releases 2.2 and 3.2). At 12,000 cycles that rule cannot hold, so the
64-bin workload is derived again, keeping the same windows and margins:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, ``clk_core`` cycles at 10 ns
     - 128 range bins
     - 64 range bins
   * - snapshot spacing, first beat to first beat (within 4 ``clk_adc``
       periods)
     - 24,000
     - 12,000
   * - acquisition with three gaps of 40 ``clk_adc`` cycles
     - (2,048 + 120) x 2.5 = 5,420
     - (1,024 + 120) x 2.5 = 2,860
   * - processing of the workload scenes
     - 13,565 (measured)
     - about 6,390 (estimate)
   * - ARMED stretch, trailer to next first beat
     - 5,019 (measured)
     - about 12,000 - 2,860 - 6,390 = 2,750
   * - ARMED window of the idle check, less 2 x 1,000 ns
     - 4,819 (measured)
     - about 2,550
   * - smallest ARMED window accepted
     - 20,000 ns
     - 18,000 ns
   * - ARMED with every gate closed before the second snapshot
     - more than 4,000
     - more than 2,000
   * - full-load window, from 100 cycles after the last beat
     - 4,819, inside the range pass (7,168)
     - about 2,550, inside the range pass (3,072)

The closed-gate rule of 2,000 cycles lets processing grow to
``12,000 - 2,860 - 2,000 = 7,140`` cycles before the run fails, about 750
over the estimate, as the 128-bin rule leaves about 1,000 over its measured
figure. A gate left open for more than about 750 cycles into ARMED fails it.
With more than 2,000 closed cycles the ARMED stretch is at least 20,000 ns,
and the idle window, 2,000 ns shorter, at least 18,000 ns. The full-load window
again lies in the range pass, where the squarer is held at zero, so the
64-bin and 128-bin full-load figures measure the same kind of activity. The
bench prints the four window figures of the idle check as in release 2.2, and
the idle check reads them unchanged.

Macro
~~~~~

The LEF gives the 256x32 macro as 479.78 x 397.5 um (190,712.55 um2). Eight
take 1,525,700 um2 against 2,276,308 um2 of the 512x32 macro. In R0 the pins
are:

* south (write) edge, met4: ``din0`` (32), ``wmask0`` (4), ``addr0[0]`` and
  ``clk0`` at 29 um from the west corner, and ``addr1[7:4]`` about 64 um from
  the east corner. ``dout0`` is not connected.
* west side, met3: ``addr0[7:1]``, ``csb0`` and ``web0`` (9 pins), within
  171 um of the write edge.
* north (read) edge, met4: ``dout1`` (32), ``addr1[0]`` and ``clk1``.
* east side, met3: ``addr1[3:1]`` and ``csb1``.

Port 0 keeps its south edge and west side and port 1 its north edge and east
side, so release 3.2's orientations serve. The differences are ``clk0`` on the
write edge at the outer corner and ``addr1[7:4]`` on the write edge at the
inner corner. Neither turns a pin to the wrong side. Each macro has 8 + 8
address and 4 mask pins that need a strong buffer at the pin (section
Floorplan), 160 in all.

The typical Liberty view charges 9.589 pJ per clock edge (13.808 pJ for the
512x32 macro) and gives 0.339 to 0.484 ns from clock to data (0.38 to 0.53 ns).
The view is typical only, so every figure below that rests on it is an
estimate. The locked limits take 3.5 mW per macro, the 5.0 mW of the 512x32
macro at 100 MHz scaled by the two clock-edge energies (3.47 mW).

Channels
~~~~~~~~

We size the channels as in section Compact outline, on met3 and the free met5
tracks (1.62 tracks a micron) at about 85% fill, with met1 left to the pin
buffers, SRAM hold buffers and spare clusters.

* A write edge sends ``din0``, ``wmask0``, ``addr0[0]`` and ``clk0`` (38
  nets) into its channel, and the 9 port-0 side pins reach it through the
  outer gap, 47 nets in all.
* A read edge sends ``dout1``, ``addr1[0]`` and ``clk1``, 34 nets.
  ``addr1[3:1]`` and ``csb1`` face the band.
* ``addr1[7:4]`` use only the mouth of a write channel.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - channel, south to north
     - facing edges
     - nets
     - height, nets / (0.85 x 1.62)
   * - south end
     - write edge of banks 0 and 4
     - 47
     - 34.1, so 35 um
   * - banks 0 and 1, 4 and 5
     - two read edges
     - 68
     - 49.4, so 50 um
   * - middle, banks 1 and 2, 5 and 6
     - two write edges
     - 94
     - 68.3, so 69 um
   * - banks 2 and 3, 6 and 7
     - two read edges
     - 68
     - 49.4, so 50 um
   * - north end
     - write edge of banks 3 and 7
     - 47
     - 34.1, so 35 um

The channels total ``35 + 50 + 69 + 50 + 35 = 239`` um. The ADC bus (50 nets)
and the detection bus (35 nets) are left out, as on the compact outline. They
have room on met5 over banks 1 and 5: a bank 397.5 um high has about 116 met5
tracks, the straps take about half, and the 58 or so left are 86% full with
the ADC bus and 60% with the detection bus. The router may still take the
middle channels, as it did on the compact layout. The outer gaps are 25 um,
hard placement blockages kept as routing corridors, and carry at most the
nine side nets and ``clk0`` of one bank.

Core and die
~~~~~~~~~~~~

The two columns of four banks keep release 3.2's orientations (R0, MX, R0, MX
in the west column from south to north, MY, R180, MY, R180 in the east), so
write edges face write edges, read edges face read edges and the port-1 side
pins face the band. The band between the macros keeps release 3.2's 600 um
(580 um between the 10 um halos).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core width, 2 x 25 + 2 x 479.78 + 600 um
     - 1,609.56 um, so 3,500 sites of 0.46 um, 1,610.00 um
   * - core height, 4 x 397.5 + 239 um
     - 1,829 um, 672.4 rows of 2.72 um
   * - core height on the grid, 673 rows and two rows for the banks' snap to
       the 6.9 um grid as on the compact outline
     - 675 rows, 1,836.00 um
   * - core, width to height
     - 1,610.00 x 1,836.00 um (2,955,960 um2), 0.877
   * - die, with margins of 10.12 um to the west and east and 10.88 um to
       the south and north
     - 1,630.24 x 1,857.76 um (3,028,595 um2)
   * - room under the goal of 3,100,000 um2
     - 71,405 um2 (2.3%)
   * - starting utilization, (about 440,000 + 1,525,700) / 2,955,960
     - about 66%, frozen at the derivative's first synthesis

The aspect of 0.877 lies inside the allowed 3:4 to 4:3. A band of 620 um
between the halos would make the die about 1,670 x 1,858 um, 3.10 mm2, at the
goal, so the band stays at 600 um (review row DR-30). The core is frozen in
these sites and rows and read from the settings file.

Placement
~~~~~~~~~

The derivative is placed as the compact outline, with no blockage and a
target density of about 0.55. The band between the halos is 580 x 1,836 um,
1,064,880 um2. About 444,000 um2 of cells at global placement fill 42% of it,
and about 540,000 um2 of placed cells (560,356 um2 in release 3.2, less the
smaller window ROM, counters and 16 pin buffers) would fill about 51%. The
held groups keep their placement region (``held_region`` on), as on the
compact outline. Congestion is judged at global placement from the
derivative's congestion map.

Pins
~~~~

Every pin keeps its edge and its place in release 3.2's order along that
edge, placed by region as on the compact outline:

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 36 22

   * - edge
     - pins
     - layer, pitch
     - region
     - span
   * - west
     - 50
     - met3, 0.68 um
     - centred on the middle west channel, banks 1 and 2 (69 um)
     - 34 um
   * - north
     - 98
     - met2, 0.92 um
     - centred on the die, over the band (580 um between the halos)
     - 90 um
   * - east
     - 35
     - met3, 1.36 um
     - centred on the middle east channel, banks 5 and 6 (69 um)
     - 48 um
   * - south
     - 25
     - met2, release 3.2's spacing
     - release 3.2's offsets, within 150 um of the middle of the die
     - 300 um

``make check-pin-order OUTLINE=short`` compares the edge and order of every
signal pin with release 3.2.

Power grid
~~~~~~~~~~

The grid is release 3.2's: met1 rails, met4 stripes 1.6 um wide at 27.14 um
pitch, and met5 straps 1.6 um wide at 27.2 um pitch over the whole core and
the banks, joined to each macro's met4 supply pins. The supply pins are the
met5 strap ends on the west and east edges, 67 straps a rail. With 28 mW of
macros (8 x 3.5 mW) and about 50 mW of cells a rail carries about 43 mA, 0.65
mA a strap. Half of it crosses a column and outer gap (505 um at 17.8
mOhm/um) and then spreads over half the band, which gives about 4 mV against
the 54 mV limit, an estimate for the straps alone.

Clock tree
~~~~~~~~~~

Release 3.2's distribution is placed again on the new floorplan: the gate
copies at a hub among their units, three planned levels below each gate, the
port gates as a stage of the SRAM tree in the place of the taps, the group
gates in the place of a buffer level of the cube tree, and the balance aimed
at register branches only. The farthest SRAM clock pin, ``clk0`` of bank 7 at
the north-east corner, is about 2.6 mm from the clock pins by Manhattan
distance, against 2.97 mm on the compact outline. The always-on trees keep
leaves of 250 um (``always_on_leaf_span``), as on the compact outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - margin
     - bound
   * - ``clk_core`` at ss, latest sink and skew
     - at most 3.1 ns and 0.50 ns
   * - every other tree and mode, at every corner
     - at most 3.5 ns and 0.6 ns
   * - ``clk_core`` against ``clk_fab`` insertion, at every corner
     - within 0.3 ns
   * - SRAM clock pins of either port
     - never the latest ``clk_core`` sink

The settings file carries these margins, and ``make check-clocks`` holds the
layout to them at ss, tt and ff.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The kit of section Spare cells is kept at about 2% of the standard-cell area,
with every register and pin buffer within about 200 um of a cluster. Release
3.2's pitch of 200 um would give 3 x 10 clusters over the band and
``round(479.78 / 200) = 2`` along each of the ten channel rows, 50 clusters
(8,800 um2, 1.6%). A pitch of 190 um gives 4 x 10 over the band, 145 by 184 um
apart, and 3 along each channel row, 160 um apart, 70 clusters of about
12,300 um2 (2.3% of about 540,000 um2). No register is then more than about
117 um from the middle of a cluster.

Scan keeps eight chains balanced to within 5%, stitched by location after the
first global placement.

The settings file ``flow/outline_short.tcl`` holds the die limit, aspect
range, frozen core and utilization, outer gap, channel heights, pin plan,
density, held region, leaf span, spare pitch, clock margins and power bounds,
and the floorplan, placement, spare-cell and check scripts read them there.
The sign-off figures of the short layout will follow in a run record.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - target of the 64-bin configuration
     - bound
   * - die area (locked)
     - at most 3,100,000 um2
   * - processing cycles, bench figure (locked)
     - at most 8,000
   * - synthesized cells (locked, ``size_ratio`` 1.0)
     - at most 75,000
   * - SRAM power for the IR drop and power checks (locked)
     - 3.5 mW per macro
   * - every other locked limit: clocks, uncertainties, port budgets, IR drop
       of 3% per rail, routing layers met1 to met5
     - as the 100 MHz grade
   * - setup at ss with 5% OCV, hold at ss, tt and ff in both modes
     - met
   * - hold buffers
     - under 8% of standard-cell area
   * - standard cells at full load, at tt on the derivative's workload at
       10 ns
     - at most 40.137 mW (release 3.2)
   * - standard cells in ARMED, same workload
     - at most 3.647 mW (release 3.2)
   * - idle ratio, same workload
     - at most 15%
   * - read-to-write loop
     - 9 cycles
   * - coverage and mutants
     - the sign-off bars, on the 64-bin configuration

The cell ceiling is twice the estimate of 37,500 cells, taken on the mission's
basis of 38,000, since only the window ROM halves and the counters lose a bit.
The power bounds stand in the settings file and the idle check holds the
layout to them. All the power and SRAM figures of this section rest on the
macro's typical-only view and are estimates until the layout is measured.

We take the work in this order: the parameter through the model and its
schedule check, then the RTL and the bench with the 128-bin configuration
proved unchanged, then the floorplan, placement and placed timing at ss of
the derivative, then the flow to GDS and sign-off.

Near-range gate (release 2.3)
=============================

At 60 GHz the transmitters couple into the receivers through the package and
the radome, and the sensor's mounting reflects too. Both return strongly in
the first range bins of every snapshot. Those cells pass the CFAR test in most
snapshots, take places under ``DET_CAP`` ahead of people further out, and
software discards them after they have been sent. Release 2.3 stops them in
the block. It is release 2.2 with one register field more, made as a change
of all layers on release 2.2's routed layout, and drops in for release 2.2 on
the mission outline. Releases 3.2 and 4.0 are not changed.

Field and copy
--------------

``CFAR_CFG`` gains ``MIN_RANGE`` in bits 22:16 (Darter-RSP interface, section
Registers). It is read-write, is cleared to 0 by ``rst_fab_n`` and is written
with the other fields of the register. The sequencer copies it with
``TRAIN_LOG2``, ``GUARD``, ``ALPHA`` and ``DET_CAP`` on the step from ARMED to
ACQUIRE, so a write acts from the next snapshot, and a write within two
``clk_fab`` cycles of that step may or may not apply to the snapshot that
starts (order free, as for the other fields).

* A restart in ACQUIRE (a second beat with ``adc_first``) keeps the copy
  taken on the step from ARMED, as for the other fields, so a write during
  ACQUIRE acts only from the next step out of ARMED.
* ``rst_fab_n`` alone clears the field but not the core's copy, so the running
  snapshot keeps its gate and the next one starts with 0 unless the field is
  written again.
* ``rst_core_n`` clears the copy with the snapshot.
* ``rst_adc_n`` touches neither.

``ID`` stays 0x44525350. Software tells release 2.3 from release 2.2 by
writing the field and reading it back, since release 2.2 reads 0 in bits
22:16. With ``MIN_RANGE`` 0 every port, register read and trailer is release
2.2's, cycle for cycle, processing time included.

The gate
--------

A cell whose range bin ``r`` is below ``MIN_RANGE`` is never a detection:

* it is not sent,
* it is counted neither as sent nor as dropped in the trailer,
* it takes no place under the cap.

Its power still enters the training sums of its neighbours, so every other
cell's threshold, and the test of every cell at or above ``MIN_RANGE``, is
that of release 2.2. ``MIN_RANGE`` 127 leaves only bin 127. A value of 0 gates
nothing.

CFAR already marks the read that completes a cell's window with a test flag
(``lane_test``), which travels with the lane results to the detection FIFO
and the cap. A round reads position ``p`` from 0 to ``127 + 2(N + G)``, and
the cell under test at ``p`` is ``r = p - test_from`` with ``test_from =
2(N + G)``. The flag therefore becomes::

    memory_valid & (memory_position >= test_from + MIN_RANGE)

The sum is at most 22 + 127 = 149, inside the 8-bit position, and a gated
cell never reaches the queue, the cap or the trailer counts. A fourth lane
flag beside the mask flags would not do, because those act at the read, four
edges before the lane's result, and would judge bin ``r`` by the flag of bin
``r + 4`` (review row DR-34).

The change adds 14 flip-flops: 7 in the register file on ``clk_fab`` and 7
in the sequencer's copy on ``clk_core``. The copy is a 2:1 crossing from
``clk_fab`` to ``clk_core`` of the same phase, as for the other fields, and is
timed as such. It belongs to the hold-sensitive class of the core-fabric
paths. The compare and the read bits stand on two kept nets, ``range_open`` in
CFAR and ``min_range_read`` in the register file, so that the change can be
built ahead of the old logic (section ECO method).

ECO method
----------

Release 2.2's RTL, scripts, settings and database stay as they are, and make
rebuilds release 2.2's routed DEF from main byte for byte. The change is the
patch ``eco/near_range.patch`` (RTL and testbench), which make applies to a
copy in ``build/eco/src``. That copy is synthesized with release 2.2's
synthesis script, and its netlist is sign-off's ``files.synth`` for release
2.3.

``flow/eco_near_range.tcl`` builds the change into release 2.2's final
database. ``scripts/eco_cones.py`` traces, in the patched netlist, the cones
of the data pins of the 14 new registers and of the kept nets back to the
registers and ports that both netlists share, and the ECO script copies those
cones, gate for gate, with buffers left to repair. Register names match
between the two netlists, and gate and net names do not. A net of the patched
netlist that takes the same values as a net of release 2.2's layout, under
512 random values of the shared registers and ports, is read from the layout
where it stands. So the copies take the enable of the other ``CFAR_CFG``
copies and the register file's write decode as they are, and only the new
logic is copied. Sign-off's equivalence check proves the result. Two joins are
made by the ECO script itself:

* ``lane_test`` takes an AND of its old data net and ``range_open``. Because
  ``MIN_RANGE`` is never negative, ``p >= test_from + MIN_RANGE`` implies
  ``p >= test_from``, so the AND equals the patched flag and the old cone
  stays whole.
* Each of ``ahb_hrdata[22:16]`` takes an OR of its old net and
  ``min_range_read & ~window_active`` ahead of its port buffer. The read data
  reaches the port through the slave's combinational mux with no register,
  so these port cones change too (review row DR-32). Release 2.2 reads 0 in
  these bits of ``CFAR_CFG``, so the OR equals the patched read mux.

No old gate is left dead, so no start cell is removed. The new cells are
placed in free sites beside their fan-in, with every start cell held in its
place. A gate that reads an input port stands beside that port's buffer
instead. The register file's data mux reads ``ahb_hwdata[22:16]``, which the
bus toggles on every transfer, while the mux output changes only on a write,
so the added wire goes on the quiet side. The mission outline at 45% has room beside CFAR, the sequencer and the
register file. Each new flip-flop is a scan flip-flop put on the chain right
after the register of the same field (``alpha`` and ``cfar_alpha`` bit for
bit), with its clock pin on that register's leaf net and its scan enable on
that register's scan enable net. Setup, hold and slew are repaired on the
changed nets, only the nets whose pins changed lose their wires and are routed
again, and the layout is filled and streamed as in release 2.2. While repair
runs, every net whose pins the change left alone and every start cell is held
(``dont_touch``), so repair buffers only the changed nets and sizes only new
cells, and no start cell grows out of its place.

We make the change on all layers and not with the spare cells, for two
reasons. The new registers belong on the scan chains, and release 1.2.1's
spare-cell registers were not, so their faults went untested. The spare kit
also stays whole for a later metal-only change.

Frozen layout and the ECO's targets
-----------------------------------

Sign-off's configuration ``signoff/darter_rsp_eco.toml`` takes the locked
limits of the 100 MHz grade unchanged, and a ``[frozen]`` table that starts
from release 2.2's routed DEF as make rebuilds it. It keeps ``ports``,
``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree``. The 14
new flip-flops stand under ``except`` because the clock tree counts every
added sink. The ECO's own goals are no start cell moved, none removed, and at
most 300 cells added (about 0.7% of release 2.2's 45,287).

Bounds of the own checks
------------------------

The own checks of release 2.3 read their bounds from ``flow/outline_eco.tcl``,
which takes the mission outline's settings and overrides only these, so that
release 2.2's settings file stays as it is (review row DR-36):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - bound
     - release 2.3
     - release 2.2
   * - standard cells at full load, tt
     - 41.675 mW
     - 43.8 mW (41.262 measured)
   * - standard cells in ARMED, tt
     - 3.70 mW
     - 4.07 mW (3.631 measured)
   * - idle ratio
     - 15%
     - 15%
   * - ``clk_core`` at ss, latest sink
     - 3.5 ns
     - 3.1 ns
   * - ``clk_core`` at ss, skew
     - 0.6 ns
     - 0.50 ns

The full-load bound is release 2.2's measured 41.262 mW plus 1%. In ARMED the
new flip-flops sit on ungated leaves: a sky130hd scan flip-flop with its pin
and leaf wire draws about 4.4 uW of clock power at 100 MHz and half that at
50 MHz, so 7 on ``clk_core`` and 7 on ``clk_fab`` add about 46 uW before the
extra leaf wire and about 70 uW with it. 3.631 + 0.070 gives 3.70 mW, so the
bound holds no margin over that estimate. Release 2.2 plus 1% would leave only
36 uW (review row DR-35). Release 2.2 kept 3.1 ns
and 0.50 ns on ``clk_core`` as a margin for a late change, with 34 and 50 ps to
spare. The ECO may spend that margin up to the mission's limits of 3.5 and 0.6
ns, and the clock check reports the figure against both.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - target of release 2.3
     - bound
   * - sign-off with ``signoff/darter_rsp_eco.toml``: setup at ss with 5%
       OCV, hold at ss, tt and ff in both modes, every locked limit
     - SIGNOFF PASS
   * - frozen layout: ports, pins, pin order, outline, placement, clock tree
     - kept, with the new flip-flops excepted
   * - cells added, moved, removed
     - at most 300, none, none
   * - ``clk_core`` at ss, latest and skew
     - 3.5 ns and 0.6 ns, reported against 3.1 and 0.50 ns
   * - every other tree, both modes, and ``clk_core`` to ``clk_fab``
     - 3.5 ns, 0.6 ns and 0.3 ns
   * - hold buffers
     - under 8% of standard-cell area
   * - standard cells at full load and in ARMED, idle ratio
     - 41.675 mW, 3.70 mW, 15%
   * - processing with ``MIN_RANGE`` 0
     - at most 13,565 cycles on the workload
   * - outline, pins in order, bank places and spare kit against release 2.2
     - unchanged (``make check-dropin``)
   * - scan
     - 8 chains within 5% of each other, every new flip-flop on a chain, the
       shift through all of them
   * - routed netlist
     - equivalent to the patched copy's netlist and RTL
   * - coverage and mutants on the patched copy
     - the sign-off bars

The power figures rest on the SRAM's typical-only view and are estimates, as
in release 2.2.

We take the work in this order: this section, the interface and the model,
then the patch with its testbench cases, then the ECO script judged on the
placed change (the cells added, where they went, the new paths at ss and their
hold at ff) before any routing, then sign-off and the release.

Test plan
=========

The Python reference model in ``model/`` is bit-exact to this document. It
writes the test cases in ``tests/cases/`` (input beats, settings, the
expected detection stream and the final cube) and checks the dispatch order of
every stage for both butterfly counts. The self-checking testbench is written
from this document and Darter-RSP interface by a developer who did not write
the RTL. It is limited to twelve runs, selected with ``+test=NAME``, which
must together run in under 40 s in Verilator. Every run of the bench and of the
extra bench goes at two ``clk_core`` periods, 10 ns for the 100 MHz grade and
12.5 ns for the required 80 MHz, with ``clk_fab`` at twice the period, and
coverage and mutants are taken at both.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - ``workload``
     - two snapshots (``scene_a``, ``scene_b``) 24,000 cycles apart with
       ``det_ready`` high and no window traffic in ARMED. Checks the
       detection streams against the model, prints ``processing_cycles`` and
       gives the activity for the idle and full-load power. In the ARMED
       window it checks that the gated clocks stop (section Clocking), and
       the second snapshot's first beat comes after more than 4,000 cycles
       of ARMED with every gate closed.
   * - ``burst``
     - four chirps of 512 beats back to back, ``clk_adc`` 100 ppm fast, with
       back-to-back window reads and window writes of zero to cells of a later
       chirp. Checks that no beat is lost (no OVERFLOW) and the stream.
   * - ``reset_core``
     - ``rst_core_n`` alone in ARMED with every gate closed, in ACQUIRE, in
       each pass, in CFAR with the stream
       stalled and during a window access, and an access on every port in the
       first cycle after it ends
   * - ``reset_fab``
     - ``rst_fab_n`` alone in ARMED with every gate closed, during each pass,
       with the pin falling in the
       address phase and in the data phase of a register write and of a
       window read that waits for the core, transfers while it is low, and
       an AHB transfer at each of the first four ``clk_fab`` edges after it
       ends
   * - ``reset_adc``
     - ``rst_adc_n`` alone in mid-burst, in ACQUIRE, in ARMED with every gate
       closed and in other states, and a beat in the first cycle after it
       ends
   * - ``reset_all``
     - all three resets together at the minimum length from a random start
       state, then a full snapshot
   * - ``reset_sweep``
     - each reset at the minimum length in each cycle of a transfer between
       clocks (FIFO pointer, window handshake, event stretch, fabric notice)
   * - ``backpressure``
     - ``det_ready`` held low from the snapshot's last beat, before its
       first word, past the next snapshot's ``adc_first``, and the ``dense``
       case with caps 0, 1 and 1,024
   * - ``edge_cases``
     - ``empty``, ``single``, ``strong_weak`` and ``fullscale``
   * - ``framing``
     - overrun, ``adc_first`` early, late and missing, restart in ACQUIRE.
       Beats after beat 2,047 at full rate with a window read or write taken
       at the second to fourth ``clk_fab`` edge after the last beat. They are
       discarded, one with ``adc_first`` counts an overrun with no drop or
       restart, STATUS reads RANGE, and the ``empty`` case's cube stays
       unchanged after such beats.
   * - ``window``
     - window reads and writes in every state (in ARMED after the ingress
       and ADC-side gates have closed), in the last ACQUIRE cycles,
       the same-word read against ingress, and ``window_write`` (a window write
       in ACQUIRE that the block scaling must count)
   * - ``registers``
     - reset values, access types, ERROR responses, RW1C against events, and
       ``irq``

In every run the RTL assertions are on from the first time their domain's
synchronized reset is asserted, except while it is asserted. The bench checks the AHB-Lite and
``det_*`` protocols, and no control output may be unknown after reset.
Sign-off's bench runs at the ``NUM_BFLY`` chosen at the first synthesis.
``make bench NUM_BFLY=3`` runs the same runs on the RTL with three
butterflies, for both range-bin counts, and the model checks the dispatch
order of both counts. With three butterflies the 64-bin ``workload`` run
fails its full-load window check, since the range pass is shorter than the
ARMED window. That failure stays open in ``signoff/pending``.

At 12.5 ns the spare register behind the ingress request register fills only
where a ``clk_adc`` edge passes a ``clk_core`` edge, about once in 5,000 beats
with ``clk_adc`` 100 ppm fast. The extra bench's ``ingress_spare_fill`` run
places such a crossing in each of ten 40-beat bursts, on a ``clk_fab`` edge in
five of them and between two in the others, under back-to-back window writes
that move by one ``clk_fab`` cycle from burst to burst. It reads back every
beat and window word. Its probed build counts the fills and hand-backs, at
least one of each at 12.5 ns and none at 10 ns.

Short-range runs
----------------

The 64-bin runs are the same bench built with ``DARTER_SHORT_RANGE``, on the
model's cases in ``tests/cases/short/``, and are written from this document
and Darter-RSP interface by a developer who did not write the RTL. They run at
10 ns only, the period of the part's grade. The
128-bin runs above keep every check, stimulus and figure of release 2.2's
bench. The 64-bin set must also run in under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers, in the 64-bin configuration
   * - ``workload``
     - two snapshots 12,000 cycles apart with the windows and bounds of
       section Workload (ARMED window of at least 18,000 ns, more than 2,000
       cycles of ARMED with every gate closed before the second snapshot),
       the streams against the model, and ``FIGURE processing_cycles``
       against 8,000
   * - ``burst``
     - four chirps of 256 beats back to back, ``clk_adc`` 100 ppm fast, with
       the window busy. No beat is lost (no OVERFLOW).
   * - ``gaps``
     - ``adc_valid`` gaps of random length inside and between chirps, on
       eight cases of the model. These include ``empty``, ``single``,
       ``strong_weak`` and ``fullscale``, which the 128-bin set runs as
       ``edge_cases``.
   * - ``backpressure``
     - ``det_ready`` held low from the snapshot's last beat, before its
       first word, past the next snapshot's ``adc_first``, which then counts
       one overrun per discarded beat, and the ``dense`` case with caps 0, 1
       and 1,024
   * - ``window``
     - window reads and writes in every state, the same-word read against
       ingress, and the two-cycle ERROR from 0x6000 to 0x7FFF
   * - ``framing``
     - snapshot overrun, ``adc_first`` early, late and missing, restart in
       ACQUIRE. An AFE sending 128 samples a chirp, which must give 1,024
       overruns a snapshot (``OVERRUN_COUNT`` and ``IRQ_STATUS.OVERRUN``),
       and a 64-sample snapshot taken correctly afterwards. Beats after beat
       1,023 while a window read holds ACQUIRE, each counted as an overrun.
   * - ``reset_core``, ``reset_fab``
     - each reset alone in mid-traffic (in ACQUIRE, in each pass, during a
       window access) and an access in the first cycle after it ends
   * - ``reset_adc``
     - ``rst_adc_n`` alone in ARMED with every gate closed, in mid-burst in
       ACQUIRE, in RANGE and in CFAR, and a beat in the first cycle after it
       ends
   * - ``reset_all``
     - all three resets together at the minimum length from a random start
       state, then a full snapshot
   * - ``reset_sweep``
     - each reset at the minimum length in each cycle of a transfer between
       clocks (FIFO pointer, window handshake, event stretch, fabric notice),
       alone and together, as in the 128-bin run. It adds ``rst_adc_n`` in
       24 phases of a pointer transfer while beats are discarded in RANGE.
       Beats taken at the pin 100 ns or more before the pin falls must count,
       beats taken after it must not, and the pass must go on to the model's
       stream.
   * - ``registers``
     - reset values with ``ID`` = 0x44525353

The extra bench's held-group and port-gate runs (``engine_write_gap``,
``window_write_armed``, ``ingress_window_adjacent``,
``core_reset_write_pending`` and ``shift_gates_closed``, which covers entry
into and exit from shift) and the gate probes run on the 64-bin
configuration too.

Near-range gate runs
--------------------

The cases of the near-range gate are written from section Near-range gate
(release 2.3) and Darter-RSP interface by a developer who did not write the
patch, and the model writes their vectors into ``tests/cases/near_range/``
(``gen_vectors.py --near-range``). They go into existing runs, so the bench
keeps its twelve, and into two new runs of the extra bench. Release 2.2's runs
keep every check and stimulus. Only the expected value of ``CFAR_CFG`` changes,
since bits 22:16 now hold ``MIN_RANGE``.

The ``boundary`` input has targets at range bins 0 and 1, 7 and 8, and 126 and
127, each in an angle cell of its own. In four other angle cells a strong cell
stands at the far edge of the training cells of a weaker target (bins 0 and 5,
3 and 8, 122 and 127, and 4 and 127 across the end of the axis). The weaker
target stays below threshold only while the gated strong cell still trains it,
and the model checks this when it writes the case. The ``dense`` input is the
noise of the ``dense`` case, in which every cell detects.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - covers
   * - ``registers``
     - a write of 0x00084012 to ``CFAR_CFG`` reads back 0x00084012, and a
       walking one over bits 16 to 23 reads back with bit 23 at 0. Release
       2.2's random patterns now expect ``MIN_RANGE`` in the read data too.
       Sign-off also runs this on the routed netlist.
   * - ``edge_cases``
     - after release 2.2's seven cases, the ``boundary`` input at
       ``MIN_RANGE`` 1, 8 and 127 (``CFAR_CFG`` 0x0001C012, 0x0008C012 and
       0x007FC012). Bin ``MIN_RANGE`` - 1 is never sent or counted, bin
       ``MIN_RANGE`` is judged as in release 2.2, and the weaker targets beside
       gated cells stay below threshold. At ``MIN_RANGE`` 8 the cap is 4
       against 7 gated and 7 ungated detections, so the trailer must read 4
       sent and 3 dropped. Each setting is written while the snapshot before
       it runs and must read back at once. ``MIN_RANGE`` 8 is written in
       ACQUIRE, 200 beats before a restart with ``adc_first``, and the
       restarted snapshot must still gate at 1. ``MIN_RANGE`` 127 is written
       in RANGE.
   * - ``reset_fab``
     - release 2.2's random writes to ``CFAR_CFG`` at the edges after
       ``rst_fab_n`` rises now set ``MIN_RANGE`` too, which must read back
       when the write was served and read 0 when it was refused
   * - ``near_range_cap`` (extra bench)
     - the ``dense`` input at ``MIN_RANGE`` 20 with ``DET_CAP`` 100 (3,456
       ungated detections, 100 sent and 3,356 dropped) and at 127 with
       ``DET_CAP`` 10 (32 ungated, 10 sent and 22 dropped). Every round starts
       with gated cells, so a gated cell that took a place under the cap or
       entered a count would change the words or the trailer.
   * - ``near_range_fab_reset`` (extra bench)
     - ``rst_fab_n`` alone in the azimuth pass of a ``boundary`` snapshot at
       ``MIN_RANGE`` 127. The snapshot still sends bin 127 alone, ``CFAR_CFG``,
       ``DET_CAP`` and ``CTRL`` read their reset values, and the block then
       goes to IDLE. The next snapshot is started by writing ``ENABLE`` alone
       and must give the model's stream for ``CFAR_CFG`` 0x00004012, bins 0
       and 1 included.

``rst_core_n`` and ``rst_adc_n`` get no gate case. Neither leaves a snapshot
running, and the copy is taken again at the next start, so what they do to
the copy cannot be seen at the ports. The order-free write within two
``clk_fab`` cycles of a snapshot start is not aimed at either.

We ran the bench with ``scripts/run_bench.sh`` and the extra bench with
``scripts/run_extra.sh`` on the patched copy of the sources, and the same
benches on release 2.2's RTL as the bad input:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - patched copy
     - release 2.2's RTL
   * - bench runs passed
     - 12 of 12
     - 9 of 12 (``registers``, ``edge_cases`` and ``reset_fab`` fail)
   * - extra bench runs passed
     - 13 of 13, the two new ones in 1.0 s and 0.9 s (both builds)
     - ``near_range_cap`` and ``near_range_fab_reset`` fail
   * - ``FIGURE processing_cycles``
     - 13,565
     - 13,565
   * - bench CPU time, 12 runs
     - 31.0 s
     - 28.9 s with release 2.2's bench
   * - ``edge_cases`` and ``registers`` CPU time
     - 8.2 s and 5.5 s
     - 6.1 s and 5.7 s with release 2.2's bench

The two columns of CPU time come from runs made one after the other, and the
gate cases add about 2 s. CPU time moves with the load of the machine, and
release 2.2's bench took between 28.3 and 34.6 s in the same session, which
leaves about 3 s to the limit of 40 s at the worst load seen. On release 2.2's
RTL the gated snapshots send the gated bins and the trailers count them (at
``MIN_RANGE`` 8 the trailer reads 4 sent and 10 dropped against 4 and 3). On
the patched copy the ten runs other than ``edge_cases``
and ``registers`` print the same lines as release 2.2's bench on release 2.2's
RTL, with the processing cycles of every snapshot, and so do the first seven
snapshots of ``edge_cases``. The benches also failed on four edited copies of
the patch: a copy of ``MIN_RANGE`` that follows the register (``edge_cases``
and ``near_range_fab_reset``), the field without its reset (``reset_fab`` and
``near_range_fab_reset``), a copy taken again at a restart in ACQUIRE
(``edge_cases``), and ``>`` in place of ``>=`` in the test flag
(``edge_cases``). The 64-bin configuration of the new bench keeps release
4.0's ``CFAR_CFG`` fields and passes its twelve runs on main's RTL. Sign-off's
bench, gate-level, coverage and mutant checks were not run on the patched
copy.

RTL freeze
==========

The RTL is frozen at commit 9efdc78 (unchanged since commit 968ebf8), with
``NUM_BFLY = 2``, 41,027 synthesized standard cells of 425,215 um2, and the
outline above: core 2,829.00 x 2,121.60 um, die 2,849.24 x 2,143.36 um, die
area 6,106,947 um2. Coverage (99.4% of lines, 98.7% of branches) and mutants
(28 of 30 and 17 of 20) passed in the whole sign-off run on it. Any later RTL
change needs a reason from a report, a review or a failing test, and is
recorded in runs/.

Two changes were made after the freeze. The root gates ``clk_ingress`` and
``clk_adc_write`` were added because the idle power ratio missed its limit
(18.48% against 15%, runs/009_own_checks.rst, broken down in
runs/011_power_breakdown.rst). The AHB front end lost its asynchronous clear
because a manager running across ``rst_fab_n`` could see OKAY for a transfer
that was not made, and the window bridge's read-data register lost its reset
(review row CR-5). The outline stays as frozen.

Release 1.2 adds a third change. Each CFAR lane registers its own copy of the
window controls, because the shared copy left the setup of the lane adders
dependent on the leaf cuts (review row RL-1, run record 018). It adds 15
flip-flops, and the outline stays as frozen.

Release 1.2.1 changed the function as a metal ECO of release 1.2. Its commit
keeps the RTL of release 1.2 and the change of the register file (``CAPPED``,
Darter-RSP interface, section Interrupt) as a patch, with the ECO script that
built the change from spare cells on the routed database. Release 2.0 takes
that change of the register file, with the testbench and the model, into the
sources as ordinary RTL. This is the fourth change after the freeze, and the
outline stays as frozen.

