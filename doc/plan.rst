Grasswren-TCR block plan
========================

The block is the telecommand receiver of a spacecraft command chip. It takes matched-filtered
BPSK samples at two samples a symbol, recovers carrier and symbol timing from pilot symbols,
and decodes the CCSDS rate-1/2 short LDPC codes (n = 128, 256, 512) in up to two passes.
Between the passes a data-aided re-estimator measures the residual carrier phase from the
first pass's posteriors and re-derotates the buffered codeword. Decoded frames leave on an
AXI4-Stream port, and an AXI4-Lite register file controls the block. It is one flat block on
sky130hd, top module ``tcr``, sign-off level ``tcr``.

This document is the specification. Ports, registers, the frame format and reset behaviour
are in the interface specification (``doc/interface.rst``), and what the chip must deliver
is in the integration notes.

Data flow
---------

.. code-block:: text

   smp_data -> input FIFO -> carrier and timing loop -> symbol buffer SB0/SB1
                (clk_sample | clk_core)      |  pilot sync, lock
                                             v
   symbol buffer -> LLR scaling -> posterior banks PB0..PB3 <-> decoder lanes <-> check banks CB0, CB1
                                      |
                                      +-> re-estimator -> LLR scaling -> posterior banks (pass 2)
                                      +-> output packer -> m_axis_*

We keep one codeword in the decoder at a time. A codeword is written into one symbol buffer
while the previous one is decoded out of the other buffer. The sequencer (``tcr_seq``) runs
each codeword through these steps:

#. pass-1 load: symbols read two a cycle from the buffer, scaled to LLRs and written into the
   posterior banks;
#. pass 1: layered decoding up to the pass-1 iteration cap or until the stop rule holds;
#. if pass 1 did not converge, or early termination is disabled: correlation of the pass-1
   posteriors with the buffered symbols, phase estimate, re-derotation and pass-2 load into
   the same posterior words, then pass 2;
#. output: the information bits are read out of the posterior banks into the packer's frame
   store, which sends the frame on the stream.

The symbol buffer is released after the pass-2 load, or after pass 1 when pass 2 is not run.

Units
-----

=========================  ====================  ============================================
unit                       module                contents
=========================  ====================  ============================================
input FIFO                 ``tcr_in_fifo``       16 x 24-bit asynchronous FIFO, Gray pointers
carrier and timing loop    ``tcr_loop``          cubic interpolator, derotator, pilot phase
                                                 and timing detectors, PI loop filters,
                                                 carrier and timing NCOs, pilot correlator
LLR scaling                ``tcr_llr``           symbol to LLR, shared by both loads
decoder                    ``tcr_dec``           lanes, rotators, schedule, scoreboard,
                                                 diagonal hold, stop rule, banks PB and CB
re-estimator               ``tcr_reest``         correlation, CORDIC, re-derotation
sequencer                  ``tcr_seq``           codeword steps, buffer roles, pass-1 load
symbol buffers             ``tcr_symbuf``        SB0 and SB1 with their port multiplexers
output packer              ``tcr_packer``        frame store, AXI4-Stream
register file              ``tcr_regs``          AXI4-Lite, interrupts, counters
wrappers                   ``tcr_sram_512x32``,  kit SRAMs, ``sdlclkp`` clock gates,
                           ``tcr_sram_256x32``,  two-flop synchronizers, reset synchronizers
                           ``tcr_clock_gate``,
                           ``tcr_sync``,
                           ``tcr_reset_sync``
=========================  ====================  ============================================

The lane count ``LANES`` (8 or 16) is a parameter of ``tcr``. It is set to the value whose
first synthesis comes nearest 35,000 cells. The cell counts are in the section
`Size`_.

Uplink format
-------------

The uplink is a continuous sequence of transfer frames. Each frame is a pilot block of 32
BPSK symbols followed by one codeword of n BPSK symbols. The pilot pattern is the register
``PILOT`` (reset value 0x034776C7, the first half of the CCSDS LDPC start sequence), sent
most significant bit first. A bit of value 0 is sent as the symbol +1 and a bit of value 1 as
-1, for pilots and code bits alike. The codeword's bits are sent in index order, bit 0 first.

Samples arrive at two a symbol (16 Msample/s at 8 Msym/s). The sample rate is within
±100 ppm of twice the symbol rate. Each sample is a 12-bit two's-complement I and Q pair. The
nominal symbol amplitude after the matched filter is about 1,000 LSB.

Carrier and timing loop
-----------------------

The loop interpolates the symbol-centre and mid-symbol points from the raw samples with a
cubic interpolator driven by the timing NCO, derotates each point by the carrier NCO phase,
and passes one symbol every two samples to the pilot correlator and, inside a codeword, to the
symbol buffer. The symbol written to the buffer is 16-bit I in bits [31:16] and 16-bit Q in bits
[15:0], scaled so that a sample of value x gives a symbol of about 16x.

* **Pilot correlator.** It correlates the last 32 symbols with the pilot pattern. While
  unlocked it searches at every symbol. A detection marks the end of a pilot block, so the
  next symbol is codeword bit 0.
* **Lock.** ``LOCK_COUNT`` consecutive detections, each exactly 32 + n symbols after the
  previous one, declare lock. While locked, the correlator is checked only at the expected
  symbol, and ``LOSS_COUNT`` consecutive misses there declare loss of lock. A miss while
  locked still starts the codeword at the expected symbol, and its status beat carries the
  missed-pilot flag.
* **Codewords.** Every detection, and every expected pilot position while locked, starts a
  codeword. n is taken from the codeword's configuration (section
  `Per-codeword configuration`_).
* **Loop updates.** The phase and timing detectors work on pilot symbols only, against the
  known pilot values. The PI loop filters update once a pilot block and hold their frequency
  terms across the codeword, so the carrier phase keeps advancing at the estimated frequency.
  Every symbol of a codeword is interpolated and derotated with the corrections of the pilot
  block that starts it.
* **Settings.** While unlocked, the loop reads ``PILOT``, ``SYNC`` and ``LOOP`` directly from
  the registers. While locked it uses the copy latched at the last codeword start.

The fixed-point design of the loop is in the section `Loop arithmetic`_.

LLR scaling
-----------

A symbol's real part x (16-bit signed) becomes the channel LLR

.. code-block:: text

   llr = clamp((x * SCALE + 2^15) >>> 16, -31, +31)

where ``SCALE`` is the 8-bit unsigned register field, ``>>>`` an arithmetic shift, and the
result is held in 8 bits. The ±31 clamp keeps a channel LLR far inside the posterior's ±127,
so a saturated posterior never flips its sign through the decoder's update alone. With the
nominal amplitude (x about 16,000) the reset value 64 gives an LLR of about 16.

Decoder
-------

Code structure
~~~~~~~~~~~~~~

The parity-check matrix of each code is a 4 x 8 array of M x M blocks, M = n/8 (16, 32, 64),
as defined in CCSDS 231.0-B, *TC Synchronization and Channel Coding*, LDPC section. Each block
is zero, a circulant Φ^k or, on the diagonal of the left half, I + Φ^k. Row t of Φ^k has its
one in column (t + k) mod M. Every row has weight 8.

===  ==============================  ==============================  =============================  =============================
n    block row 0                     block row 1                     block row 2                    block row 3
===  ==============================  ==============================  =============================  =============================
128  I+7, 2, 14, 6, Z, 0, 13, I      6, I+15, 0, 1, I, Z, 0, 7       4, 1, I+15, 14, 11, I, Z, 3    0, 1, 9, I+13, 14, 1, I, Z
256  I+31, 15, 25, 0, Z, 20, 12, I   28, I+30, 29, 24, I, Z, 1, 20   8, 0, I+28, 1, 29, I, Z, 21    18, 30, 0, I+30, 25, 26, I, Z
512  I+63, 30, 50, 25, Z, 43, 62, I  56, I+61, 50, 23, I, Z, 37, 26  16, 0, I+55, 27, 56, I, Z, 43  35, 56, 62, I+11, 58, 3, I, Z
===  ==============================  ==============================  =============================  =============================

Z is the zero block, I the identity and a number k the circulant Φ^k. The right half of each
matrix has full rank over GF(2), so the codes are systematic with the first n/2 bits as
information bits, and the parity bits follow by solving the right half.

Algorithm
~~~~~~~~~

Decoding is layered normalized min-sum. A layer is one block row, and the layers are
processed in the order 0, 1, 2, 3 in every iteration. For each row of a layer and each edge e
(a one of the row, in column c_e):

.. code-block:: text

   R_old(e) = 0 in the first iteration of a pass, else rebuilt from the row's check record
   Q(e)     = P(c_e) - R_old(e)                          9-bit signed
   |Q|'(e)  = min(|Q(e)|, 31)                            5-bit magnitude
   s(e)     = 1 if Q(e) < 0 else 0
   min1, min2, idx = the smallest and second smallest |Q|' and the edge of the smallest
   S        = XOR of s(e) over the row's eight edges
   norm(m)  = m - (m >> 2)                               m = 0..31 gives 0..24
   R_new(e) = (-1)^(S xor s(e)) * (norm(min2) if e == idx else norm(min1))
   P'(c_e)  = clamp(P(c_e) + R_new(e) - R_old(e), -127, +127)

min1 and min2 start at 31, and an edge replaces min1 only when its magnitude is strictly
smaller, so the first edge in slot order wins a tie. The result does not depend on the slot
order, because with a tie min1 equals min2. For m = 1, 2, 3, 4, 5 the normalized magnitude is
1, 2, 3, 3, 4, and it never exceeds 24. Since channel LLRs are within ±31 and ``|R|`` ≤ 24, a
posterior at +127 gives Q ≥ 103 on every edge.

All rows of a layer read the posteriors as they were before the layer. In a diagonal block
I + Φ^k a column is touched by two rows of the same layer. Both edges read the pre-layer
posterior P, and the posterior written is clamp(P + Δ1 + Δ2, -127, +127) with
Δi = R_new - R_old of each edge, clamped once.

The hard decision of a column is 1 when its posterior is negative and 0 otherwise.

Every row has even weight, so the complement of a codeword is also a codeword. A carrier
phase error near 180° therefore decodes to the inverted word with the converged flag set. The
pilot-aided carrier loop resolves the ambiguity before the codeword, and the decoder cannot.

Stop rule
~~~~~~~~~

A pass ends after an iteration in which both of these hold:

* every row found even parity in the hard decisions of the posteriors that it read, and
* no posterior written in the iteration changed its hard decision.

If nothing changed during the iteration, every row read the final decisions, so the final
decisions satisfy every check. Otherwise the pass ends at its iteration cap. The pass is
called converged when it ended by the stop rule, or when the rule held in its last
iteration. With early termination disabled (``CTRL.ET_EN`` = 0) every pass runs to its cap and
pass 2 always runs, and the converged flag still reports the rule in the last iteration.

Check records
~~~~~~~~~~~~~

Each row has one 32-bit record in a check bank, written in every iteration:

=======  ===========================================================
bits     field
=======  ===========================================================
4:0      norm(min1)
9:5      norm(min2)
12:10    idx, the slot of min1
20:13    the signs of R_new, slot 0 in bit 13
31:21    zero
=======  ===========================================================

R_old(e) is rebuilt as the sign bit of slot e applied to norm(min2) at slot idx and to
norm(min1) at the other slots. Lanes 0 to LANES/2-1 use CB0 and the others CB1, and the
record addresses are the decoder's own, read by no other unit. The first iteration of each
pass takes every R_old as zero, so no bank is cleared.

Posterior layout
~~~~~~~~~~~~~~~~

The posterior banks PB0 to PB3 hold one codeword: 8-bit posteriors, four a bank word. A
physical word at address a is the same address in all four banks, 16 positions P = 0..15,
position P in byte P mod 4 of bank P div 4. A codeword uses addresses 0 to n/16-1.

With 16 lanes, S = M/16 (1, 2, 4) and column c of block column j (bit index i = jM + c) is at
address jS + (c mod S), position c div S. Row t = g + lS of a layer is taken by lane l in row
group g (g = 0..S-1). For a block Φ^k, row group g then needs address jS + ((g + k) mod S) at
every lane, and lane l takes position (l + q) mod 16 with q = floor((g + k)/S), so the read
rotator turns the 16 positions by q and the write rotator turns them back.

With 8 lanes, S8 = M/8 (2, 4, 8). Column c of block column j is in logical word
w = jS8 + (c mod S8) at logical position c div S8 (0..7). Logical word w is physical address
w div 2, positions 8(w mod 2) to 8(w mod 2)+7, so a row group uses two banks in each cycle.

The package ``tcr_pkg`` has the function that maps a bit index to its address and position
for a code and lane count. The sequencer, the re-estimator and the packer use it.

Pipeline and the 9-cycle limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane takes one row, one edge a cycle, eight cycles a row, and keeps min1, min2, idx, the
sign product and a FIFO of the eight Q values. The edge table counts rising clock edges from
E0, the edge that registers a layer's last read address:

====  ==================================================================
edge  event
====  ==================================================================
E0    last read address registered in the SRAM wrapper, beside the macro
E1    the SRAM takes the address
E2    read data, out after the falling edge, captured beside the macro
E3    read rotator output register
E4    Q and the minimum update
E5    minimum update done, row summary registered
E6    new message and Q + R_new
E7    write rotator output register, which is the SRAM wrapper's write register
E8    the SRAM writes the word
====  ==================================================================

The last read to the first write-back of a layer is therefore at most 9 edges, with one
spare. An assertion in ``tcr_dec`` checks the limit in every simulation. The spare edge is not
a fallback for a slow read (section `Memories`_).

Hazards and the scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~

No word is read on port 1 in the same cycle as it is written on port 0. A per-word scoreboard,
tagged with the layer, marks a word pending at read issue and stalls a later read of it until
its write has reached the SRAM. A read of a word whose only pending write is a held diagonal
update of the same layer passes and reads the pre-layer value. The write path holds Δ1 (10
bits, unclamped, per position) in a hold buffer of up to S words and writes nothing for that
word until the second edge adds Δ2. At n = 512 the two touches of a word are up to three row
groups apart, at n = 256 one, and at n = 128 in the same row group.

Re-estimator
------------

The re-estimator works on the pass-1 posteriors P(i) and the buffered symbols
y(i) = (I(i), Q(i)).

.. code-block:: text

   x(i)   = clamp(P(i), -31, +31)
   Cr     = sum over i of x(i) * I(i)        32-bit signed
   Ci     = sum over i of x(i) * Q(i)        32-bit signed

The phase φ of (Cr, Ci) is found by a CORDIC in vectoring mode, in 16-bit binary angle units
(65,536 = 2π), on X = Cr >>> 6 and Y = Ci >>> 6:

.. code-block:: text

   if X < 0: X, Y, z = -X, -Y, 32768  else z = 0
   for i in 0..15:
       if Y >= 0: X, Y, z = X + (Y >>> i), Y - (X >>> i), z + A(i)
       else:      X, Y, z = X - (Y >>> i), Y + (X >>> i), z - A(i)
   φ = z mod 65536

with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The cosine and
sine of φ come from a CORDIC in rotation mode on 18-bit signed values:

.. code-block:: text

   z = φ as a signed 16-bit value
   if z >= 16384 or z < -16384: X, Y, z = -9949, 0, z - 32768 (wrapped to 16 bits)
   else:                        X, Y     = 9949, 0
   for i in 0..15:
       if z >= 0: X, Y, z = X - (Y >>> i), Y + (X >>> i), z - A(i)
       else:      X, Y, z = X + (Y >>> i), Y - (X >>> i), z + A(i)
   c, s = X, Y                                about 16,384 cos φ and 16,384 sin φ

Each symbol is then re-derotated and scaled for pass 2:

.. code-block:: text

   x2(i)   = clamp((I(i) * c + Q(i) * s + 2^13) >>> 14, -32768, 32767)
   llr2(i) = LLR scaling of x2(i)

Only the real part is needed, so the re-derotation is two multiplies and an add a symbol, one
symbol a cycle, and the buffer is not written back. The correlation reads two symbols a
cycle. At n = 512 the step takes about 256 + 40 + 512 + 20 = 830 cycles, within the limit of
1,100 cycles from the last pass-1 write-back to the start of pass 2, which an assertion in
``tcr_seq`` checks.

Output packer
-------------

At the end of decoding the sequencer reads the n/32 physical words that hold the n/2
information bits, and the packer takes the hard decisions into a free slot of its frame store.
The store has two slots of one status word and up to eight data words, so one frame can be
sent while the next is written. If no slot is free, the decoder waits with the codeword, and
codewords that complete in the meantime are dropped (section `Buffers and dropped
codewords`_). The frame format is in the interface specification.

Codeword sequencing
-------------------

Buffers and dropped codewords
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop writes codeword symbol i at address i of the filling buffer. When the n-th symbol is
written, the buffers swap and the codeword starts, if the decoder has released the other
buffer. Otherwise the completed codeword is dropped, its buffer is filled again by the next
codeword, the drop is counted in ``FRAME_COUNT.DROPPED`` and flagged in the next status beat.
Because the decoder holds one codeword and its frame-store slot until the slot is free, long
back-pressure on the stream loses whole codewords and never corrupts one.

Sequencing rules
~~~~~~~~~~~~~~~~

* A codeword takes its SEQ number when its n-th symbol is written, whether it then starts or
  is dropped. An aborted codeword, or one that begins while ``CTRL.ENABLE`` is 0, takes none.
* A codeword that completes in the same cycle as its buffer is released starts, and is not
  dropped.
* The DROPPED flag is taken when the status word is built, one cycle before the frame is
  handed to the packer. A drop in that cycle is flagged in the following frame.
* The decoder starts two cycles after the last host write of a load. The correlation reads
  each posterior word once for every symbol pair, and the pass-2 load writes one position a
  cycle.

Per-codeword configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

At each codeword start (a pilot detection, or an expected pilot position while locked) the
sequencer copies ``CTRL.CODE``, ``CTRL.ET_EN``, ``CAPS``, ``LLR.SCALE``, ``PILOT``, ``SYNC`` and
``LOOP`` into the filling buffer's descriptor. The code length that counts the codeword's
symbols, the scaling, the caps and the decoder's tables all come from that descriptor, which
travels with the codeword to its status beat. A register write therefore affects the next
codeword to start, never one that is filling or being decoded. The caps are clamped at the
codeword start to the maxima in the table below (a value of 0 is taken as 1).

Cycle budget
------------

At 8 Msym/s a codeword of n symbols and its pilot block arrive every 10(n + 32) core cycles,
and the budget is taken as 10n to leave the pilot time as margin. A codeword's time in the
decoder is the pass-1 load (two symbols a cycle), pass 1, the re-estimation with the pass-2
load, pass 2 and the output step. The decoder's pass length is a fixed start cost plus a fixed
cost an iteration, since its stalls depend only on the schedule, and the re-estimator's time
is fixed by n. Both were measured on the unit benches.

=====================================  ============  ============  ============
step (cycles)                          n = 512       n = 256       n = 128
=====================================  ============  ============  ============
pass-1 load                            256           128           64
one pass of i iterations, 8 lanes      17 + 260 i    16 + 136 i    9 + 92 i
one pass of i iterations, 16 lanes     17 + 138 i    12 + 81 i     9 + 61 i
re-estimation and pass-2 load          822           438           246
output, about                          40            30            20
caps at 8 lanes, pass 1 + pass 2       4 + 4         3 + 3         2 + 2
total at the caps, 8 lanes             3,232         1,444         716
caps at 16 lanes, pass 1 + pass 2      9 + 9         7 + 7         5 + 4
total at the caps, 16 lanes            3,636         1,754         897
budget 10n                             5,120         2,560         1,280
=====================================  ============  ============  ============

The caps are those of the plan, halved and rounded down at 8 lanes, and are the clamps of
``CAPS`` for the built lane count. The testbench measures the whole path from a codeword's
last sample to its frame's last beat, which adds the loop and the buffer swap: 3,274 cycles at
n = 512 and 755 at n = 128, both at the caps (run ``workload`` and ``n128_caps``).

Memories
--------

=================  =====  =====================================  ==========================================
role               count  macro                                  ports used
=================  =====  =====================================  ==========================================
SB0, SB1           2      ``sky130_sram_2kbyte_1rw1r_32x512_8``  port 0 writes while filling, ports 0 and 1
                                                                 read while decoding
PB0 to PB3         4      ``sky130_sram_1kbyte_1rw1r_32x256_8``  port 1 reads, port 0 byte-masked writes
CB0, CB1           2      ``sky130_sram_1kbyte_1rw1r_32x256_8``  port 1 reads, port 0 writes
=================  =====  =====================================  ==========================================

Every wrapper registers the address, mask, select, write enable and write data beside the
macro, because the kit views limit those pins to 0.04 ns transition. A request presented in
cycle t is registered at the next edge, the macro takes it at the edge after, and read data
is captured beside the macro at the third edge, so it is valid in cycle t + 3.

Read data leaves the macro after the falling edge, about 0.4 ns later in the typical view, and
is captured half a cycle later. The macros have typical Liberty at 25 °C only, so timing takes
the 10% typical-view derate on them and every SRAM path figure is an estimate. The kit's
behavioural model drives the outputs unknown shortly after each rising edge, so a capture one
cycle later cannot be relied on. Closure of the half-cycle read is therefore mandatory and has
no fallback. The spare pipeline edge stays as margin for the write path.

Loop arithmetic
---------------

The loop's fixed-point design, its detection metric, gains, reset values and codeword pulse
rules are given in the loop notes (``doc/loop.rst``), which are part of this specification.

Clocks, resets and modes
------------------------

==============  ==========  ===================================================================
clock           period      relation
==============  ==========  ===================================================================
``clk_core``    12.5 ns     main clock: loop, LLR scaling, decoder, re-estimator, sequencer,
                            packer, the FIFO's read side and every SRAM
``clk_reg``     25 ns       ``clk_core`` divided by two outside the block, rising edges aligned
                            within ±0.15 ns, timed as synchronous: register file, interrupts
``clk_sample``  62.5 ns     asynchronous: sample capture and the FIFO's write side
==============  ==========  ===================================================================

Core and register domains share no synchronizers. Core-to-register events are pulses held
exactly two core cycles, which one register edge samples once, and register-to-core commands
last one register cycle and are edge-detected in the core, so each acts once. The ±0.15 ns
allowance between the two clock pins is added to the uncertainty between the two clocks (0.55
ns for setup and 0.20 ns for hold). Only Gray-coded pointers and counters, the FIFO's drop
flag and reset releases cross from the sample domain, through two-flop synchronizers.

The modes are ``func`` and ``shift``. In ``shift`` all three clock pins run at 20 MHz,
``test_mode`` and ``scan_en`` are 1, every reset synchronizer is bypassed and every clock gate is
open.

See the interface specification for what each reset does. Every register whose output crosses
between ``clk_core`` and ``clk_reg`` is cleared synchronously by a reset that is itself
asserted on its own clock edge, so that a reset of one domain never changes a crossing signal
between clock edges. Handshake outputs use the asynchronously asserted reset, so no port
accepts a transfer while the logic behind it is in reset.

A register that an asynchronously asserted reset does not clear must still see its enable and
data change only at its own clock edges. Where such a register takes a value from registers
that the reset does clear, the value first passes a single flop that resolves it. An event
that the reset could raise by clearing two registers at slightly different times passes a
flop of the reset's own domain first, whose output can then only fall. A multi-bit value that
the reset can leave mixed is held one more cycle and dropped when a later sample of the reset
shows it asserted.

Clock trees
-----------

Sinks
~~~~~

We count the sinks on the placed scan netlist. The central band is the region between the
macro rows. Over each macro's width it ends at that macro's port-0 edge, and between the
macros at the edges nearest the middle (y from 476.60 to 1,267.56 um), so the registers along
the shorter macros' port-0 edges belong to the band with the rest of their port. The north and
south sides hold the strips behind the macros and the channels between them.

==============  ===============  =====  =====  =====  =====================================
clock           sinks            band   north  south  note
==============  ===============  =====  =====  =====  =====================================
``clk_core``    registers        6,121  155    142    4,252 of them behind 72 clock gates
``clk_core``    SRAM clock pins  0      8      8      port 0 just outside the band edge
``clk_reg``     registers        31     0      182    register file by the south-east pins
``clk_sample``  registers        373    0      33     input FIFO at the west edge (352 of
                                                      them behind 16 gates of 22) and the
                                                      drop counter by the register file
==============  ===============  =====  =====  =====  =====================================

The core clock's gates are uneven. Two have over 450 registers each (the correlator history,
504, spread over 850 um of the band, and the re-estimator, 452, over 1,000 um), seven have 112
to 176, eight have 80, nine have 64, and the other 46 have 6 to 45.

Structure in the flow
~~~~~~~~~~~~~~~~~~~~~

The flow builds the whole core tree itself at the tree stage (design 4), and the ECO stage
adds no clock cell. Every core sink sees the same stages:

* a clkinv_16 beside the pin, whose net runs through the channel between PB2 and PB3 to the
  middle of the sinks;
* two centre inverters there, and beside them twelve branch inverters, six on each centre
  net, so that the two nets that carry six loads are a few microns long;
* each branch drives the long wire out to one of twelve region inverters, so no net that
  crosses the die carries more than one load;
* columns of up to 4 taps within 400 um, taps of up to 14 leaves, and one leaf cell beside its
  sinks: a clkbuf_8 for up to 14 free registers or SRAM clock pins within 120 um, or a copy of
  the clock gate (sdlclkp_4) for up to 8 of its registers within 100 um. So every sink sees six
  inversions and one leaf, and no gate has a tree below it.

A tap takes leaves of one kind only, gate copies or free leaves, since a gate copy with eight
registers reaches them about 0.2 ns after a free leaf with one, which leaf sizes do not make
up. Leaves and taps never mix the band with a side. A tap of leaves behind a macro row takes
leaves over at most 300 um and stands at the mouth of the nearest channel, so its net runs out
through the channel and its leaves stand behind the macro beside their registers. The mouth
is the middle of the gap between neighbouring macros or between a macro and the core's edge;
at the east end of the north row that gap includes the keep-out, so the mouth stands about 90
um east of the open channel. Taps in the band have no span limit beyond their 14 leaves.

An SRAM's port-0 clock pin lies just outside the band (0.53 um inside the 256-word macros'
port-0 edge, and on the west edge of the 512-word macros), so it hangs on a side tap while its
port's registers hang on band taps. Put in the band with them, the clock pins changed the
leaves enough that the balance ended at 0.563 ns of skew at the tree stage (run back-17)
against 0.417 ns, so they stay on the side taps.

The gates are copied because the largest ones would otherwise need a tree of three levels
below them, which does not fit in 3.5 ns once the trunk above is counted (release 1.0's
deepest gated branch). Each copy shares its gate's enable, and takes its test enable from the
nearest leaf of the scan-enable tree: on the scan_en port's own net, the copies made the
enable 0.87 ns later at every scan flop (run back-14). The copies are netlist changes of the
flow, so equivalence, gate-level simulation and the scan shift are run on the final netlist.

Balance
~~~~~~~

The tree is balanced in two passes on placement parasitics at the slow corner. The measure of
a cell is the middle of the earliest and latest sink below it.

1. Siblings, from the leaves up. The cells that one parent drives are brought to the latest
   middle among them: a sibling later than their median by more than the tolerance takes a
   larger size, an early one the size nearest the target, and a free leaf may also take the
   master of a delay buffer (clkdlybuf4s15 to clkdlybuf4s50, sizes 1 and 2), which is the same
   function, slower. A sibling still early by more than a size step gets one delay cell at its
   input. Since the levels below are already balanced, that one delay cell moves a whole
   subtree.
2. Levels, from the branches down. Siblings share their parent's net, so each cell resized or
   delayed moves the others, and what is left between families adds up. Each level is then
   balanced once more against the latest middle of the whole level, as in release 1.1.

The tolerance is 0.03 ns on the trunk and 0.05 ns at the leaves. On the trunk a delay cell is
tried for a gap of 0.12 ns, with clkbuf_4, clkbuf_8 and clkbuf_16 among the delay cells since a
large inverter input slows the small ones (0.32 to 0.47 ns). Even so the smallest step at a
trunk input is about 0.2 ns, so gaps below that are closed by size alone. At the leaves a delay
cell goes in for a gap of 0.30 ns in the first pass and 0.35 ns in the second. A cell whose
loads see more than 0.36 ns of transition on the trunk, or 0.22 ns at the leaves, is sized up
first, and every cell is checked again from the top once both passes are done. The leaf bound
keeps the clock pins under 150 ps at the typical corner (0.23 ns left three pins at 150.97 ps
on run back-14). A gate copy cannot be sized above sdlclkp_4, so gate leaves can end at
0.231 ns.

Level by level at the tree stage of run back-18, which is the same as trial t6's (placement
parasitics, slow corner, OCV and the aging derate, ``make tree-levels``); the middles are those
of the sinks below each cell of the level.

=========  ======  ======  ===========  ==========  ==========================================
level      cells   delay   middles      transition  sizes after balancing
                   cells   (ns)         (ns)
=========  ======  ======  ===========  ==========  ==========================================
pin        1       0       2.916        0.292       clkinv_16
centre     2       0       2.914-2.917  0.162       clkinv_16, clkinv_8
branch     12      9       2.908-2.949  0.333       5 clkinv_16, 5 clkinv_8, 2 clkinv_4
region     12      2       2.908-2.949  0.340       10 clkinv_16, 2 clkinv_8
column     47      4       2.813-3.068  0.305       clkinv_1 to clkinv_16
tap        144     42      2.746-3.100  0.354       clkinv_1 to clkinv_16
free leaf  418     0       2.724-3.125  0.220       184 clkbuf, 234 clkdlybuf4s
gate leaf  1,122   36      2.708-3.121  0.231       469 sdlclkp_4, 573 sdlclkp_2, 80 sdlclkp_1
=========  ======  ======  ===========  ==========  ==========================================

The budget is 3.2 ns of the 3.5 ns insertion target, leaving 0.3 ns for routed wires, and 0.45
ns of the 0.6 ns skew target, leaving about 0.11 ns for the change to extracted parasitics
(release 1.1: 0.436 ns at the tree stage, 0.544 ns routed) and about 0.04 ns of margin. At
the tree stage back-18 reaches a latest of 3.125 ns, a mean of 2.906 ns and a skew of 0.417 ns
with 93 delay cells (release 1.1: 3.165, 2.945 and 0.436 ns with 533), and 0.559 ns routed. A leaf gap of 0.30 ns in the
second pass gave 0.391 ns with 131 delay cells (trial t5): each 0.05 ns of leaf gap costs about
40 delay cells, and the plan takes the smaller count.

The register tree is delayed at its root by delay cells, each moving its mean by 0.2 ns or more,
until its registers' mean arrival is within 0.05 ns of the core registers' at the slow corner.
Its earliest and latest registers must lie inside the core tree's window at the slow and at the
fast corner (``scripts/clock_report.tcl`` at both). The delay cells slow down more than the core
tree's buffers from the fast corner to the slow one, so the delay cell at the pin and the size
of the pin's buffer (clkbuf_2 to clkbuf_16, a smaller one within the trunk's 0.36 ns) are then
chosen together for the widest margin to the core window at both corners. The
sample clock gets a clkbuf_16 on its pin ahead of a stock tree, each half of the die with a
leaf net of its own. The three clock pins are on met4, the trunk's vertical layer.

Designs tried
~~~~~~~~~~~~~

=========================================  =====  ======  ==========================================
design (tree stage unless marked)          skew   latest  what limits it
=========================================  =====  ======  ==========================================
release 1.0: own trunk of four inverter    0.749  3.860   routed; the builder's local trees, a gate
levels, builder's local trees, band twins                 with three levels below it, twins after
after routing                                             routing that nothing balances again
1 (1c): inverter levels cut by count and   0.761  3.624   upper nets differ two to one in wire; one
span, gates copied, balanced by size                      size step moves a stage more than the gap
2: builder over the copied gates           1.335  4.889   the builder clocks the gates 1 ns after the
                                                          free registers' leaves
3 (back-15, routed): star root, balanced   0.544  3.021   533 delay cells; branch nets at 0.389 ns
on the sinks below each cell                              of transition at the tree stage
3 at the tree stage (back-16)              0.436  3.165   as above
4 (t6): split centre, taps of one kind,    0.417  3.125   gate leaves early by up to 0.35 ns keep
siblings balanced from the leaves up                      their gap; 93 delay cells
4 (back-18, routed)                        0.559  2.973   two clock pins at 151.67 ps behind a gate
                                                          copy at sdlclkp_1
4 (back-20, routed, release 1.2)           0.560  2.974   13 leaves sized up in the first ECO
                                                          round; worst clock pin 137.75 ps
4 (back-22, routed, trunks first)          0.583  3.044   trunk wires on met3 and met4 with a via
                                                          stack at each pin; worst pin 142.45 ps
=========================================  =====  ======  ==========================================

Trunk pin access
~~~~~~~~~~~~~~~~

The trunk nets, from each pin to the input of the leaves, carry a rule of twice the minimum
width and spacing on met3 and met4, assigned after global routing. Every routing stage fails
on a trunk net that has lost it, and prints the trunk report's counts after global routing
(the guides below met3 off any pin) and after detailed routing (stubs and segments off any
pin, and the long stubs that join two pins apart from those that run from one), so a run shows
where the rule is lost.

The report's stub allowance is the access that a pin needs: a via to met2 at most one met2
pitch away and a via to the first met3 track that the rule allows, 1.66 um beyond the pin
shape. Every leaf input is a trunk pin (1,540 leaves), and with the trunk nets routed among
the signal nets the detailed router joined neighbouring trunk pins to each other on met1 and
met2 inside their gcells and climbed to met3 once for the group. On release 1.2's final
layout 1,366 of the 2,002 long stubs join two or more pins of their net below met3, and 636
run from one pin to the net's own met3. The router has no lowest layer for one net, and the
global router gives every pin its whole gcell (6.9 um) on li1 to met2.

The flow therefore routes the trunk nets first and holds them. The trunk nets are
detailed-routed alone, with met3 as the lowest routing layer and every other net held, so that
below met3 a trunk net has only the via stack at each pin. Their wiring is then held while the
other nets are routed.

* A held net is made special for the while: its wire is detached and kept in the block, its
  shapes are copied as special wires, which the router treats as fixed, and its guides are
  set aside. Releasing it destroys the special wires and attaches the wire again.
* Held trunk shapes on met3 and met4 are grown by what the rule adds to the spacing (0.3 um),
  so a signal routed at the default spacing keeps the rule's.
* While the trunk nets are routed, each SRAM pin on met3 or met4 keeps room in front of it: an
  obstruction on both layers from the pin out to 3 um beyond the macro's edge and 0.3 um wider
  on each side, so that no held trunk wire closes a pin's way in. A trunk net that the route
  leaves in that room is routed with the other nets instead, so that the router can move it.
* The router keeps the design that it read at its first call in a session, so the trunk route
  and the route of the other nets run in sessions of their own. The trunk route runs in
  passes of 20 iterations. After each pass the trunk nets' antennas are checked and repaired,
  while the diodes still find room, and a trunk net that keeps a marker or was given a diode
  is routed again alone, in four passes at most. A net still marked after that is routed with
  the other nets, where the trunk report will count it.
* The antenna rounds keep every trunk wire held. A trunk net that a repair still gives a diode
  loses its wire and is routed alone in the next session.
* The antenna repair places diodes only, no jumpers, with every cell on a trunk net locked.
* A trunk net that the trunk route left to the other nets stays with them in every later
  route, and is not held.
* In the ECO rounds every cell on a trunk net stays where it is, a resized clock leaf too, and
  the trunk wires are detached while the global router works incrementally, which would
  remove them. The trunk net of a leaf that the round resizes loses its wire, since its held
  via stack was placed for the old master's pin, and the round then runs in sessions: the
  edits, a trunk session that routes such nets alone, and the route of the other nets with
  the trunks held. A trunk net that the trunk session leaves with a marker against held
  signal wiring is routed alone once more in a further session, after the signal nets of its
  markers lose their wires; only if it is marked again is it routed with the other nets. A
  trunk net that an ECO antenna round gives a diode goes to a trunk session in the same way.

The stages print the sinks of each trunk net by their distance in gcells to the nearest sink
of their net (clock cells only, since an antenna diode stands beside the pin that it
protects). Sinks are not moved apart: with the trunks routed first no trunk wire runs below
met3 between two pins, and the spread tried as attempt A cost 0.034 ns of tree-stage skew
where release 1.2 had 0.040 ns of routed margin. The room at the SRAM pins stays: routing the
SRAM pin nets first and holding them instead (attempt C) left 16 trunk nets unfinished by the
trunk route against 11.

The attempts at the cause and their figures are in the run records ``2026-12-24-tree4`` and
``2026-12-24-trunks``.

Antennas
--------

The flow repairs antennas against the technology LEF's rules with OpenROAD's checker: three
iterations on the global route (jumpers and diodes, 30% margin), then after each detailed route
up to four rounds of diodes only (`Trunk pin access`_). The checker reads antenna values from
the LEF views, and two of them are changed at run time:

* The SRAM LEF copies give every input pin a gate area of 0.06 um², which the kit views leave
  out. Without it no SRAM input counts as a gate, and a net into one is checked only at its
  other gates.
* The diode cell's pin loses the gate area that the kit LEF gives it, 0.4347 um², equal to its
  diffusion. The cell has no poly; with that value the checker would count every diode as gate
  area as well, and pass nets whose gates are over the limit in the GDS. The global-route stage clears it before the first repair, and the database carries the
  change to every later stage and to the final database that sign-off reads.

The checker sees neither the SRAMs' own metal nor their gates. The GDS antenna check
(``make check-antenna-gds``, scripts/gds_antenna.drc) measures every gate of the final GDS, the
SRAMs' included, with each layer's net as the layers up to it join it, so a driver or a diode
counts only from the layer that joins it.

Timing budget
-------------

The targets are at the slow corner (ss, 1.60 V, 100 °C) with 5% OCV early and late on cells and
nets, and a further 8% late derate on every cell for end-of-life aging, so a late cell delay D
counts as 1.05 x 1.08 D = 1.134 D. Hold is checked at the slow and fast corners. The SRAMs
have a typical view only and take 10% instead of 5%, with the aging factor on top.

A register-to-register path in the core meets 12.5 ns when

.. code-block:: text

   1.134 D <= 12.5 - 0.4 (uncertainty) - 0.6 (skew) - 0.55 (derate on unshared clock path)
              - 0.3 (setup)
   D       <= 9.4 ns

so the RTL is staged for about 9.2 ns of cell delay, scan mux included. The clock-path term
takes about 3 ns of the 3.5 ns insertion delay as unshared, at 1.134 late against 0.95 early.
OpenSTA removes common-path pessimism by default (same-pin mode), and neither the flow nor our
scripts change that, so only the unshared part of a clock path is derated against the other.

The 0.3 ns of setup is that of the common flop with rising data. The slow Liberty gives, at
0.15 ns of clock transition:

==========================  ===============================  ===============================
flop or gate                data at 0.3 ns, rise / fall      data at 0.75 ns, rise / fall
==========================  ===============================  ===============================
sdfxtp_1 (D)                0.30 / 0.52 ns                   0.42 / 0.69 ns
sdfrbp_1 (D)                0.34 / 0.73 ns                   0.48 / 0.92 ns
sdlclkp_2 (GATE)            0.29 / 0.49 ns                   0.41 / 0.65 ns
==========================  ===============================  ===============================

A path that ends on falling data at a slow edge therefore has less room than the budget
shows: at the 0.75 ns data limit about 9.1 ns of cell delay into an sdfxtp_1 and 8.9 ns into
an sdfrbp_1 (583 of the 7,503 flops are sdfrbp), against 9.4 ns. A clock gate's enable is checked at the
gate's own clock pin, which the tree reaches a leaf stage before the gate's registers, so the
enable path loses that stage as well. Port paths are budgeted against the clock's mean arrival,
and their registers lie within the port skew of that mean. None of these terms is added to the
staging rule. The derated report by path group (``scripts/derated_slack.tcl``) shows what is
left for each, and run back-30 gives +0.053 ns aged for register-to-register paths, +0.626 ns
for the clock gates, +0.548 ns for scan and +1.270 ns for the tightest port group (tready_in).

The SRAM read is captured half a cycle after the falling edge at which the data leaves the
macro. With the typical view's clock-to-data of about 0.4 ns, derated by 1.10 x 1.08, the data
arrives about 6.75 ns after the rising edge and leaves the capture flop over 4 ns. The first
placement gives +1.79 ns on the worst capture path after wire delay (runs, ``place-2``), an
estimate because it rests on the typical-only view.

Floorplan
---------

The outline was sized at RTL freeze from the synthesized cell area and the macros at 46%
utilization in a 1.5:1 rectangle, widened to 2,622.46 um for the north macro row with its
60 um channels and the keep-out. It is now fixed: the floorplan takes a die of 2,622.46 x
1,748.96 um and a core of 2,592.10 x 1,727.20 um whatever the netlist, and the floorplan
check fails on any other die.

=====  ==================  ==================  ===========  ==============================
macro  lower left (um)     upper right (um)    orientation  row
=====  ==================  ==================  ===========  ==============================
SB0    60.00, 1,267.56     743.10, 1,684.10    R0           north, port 0 faces the band
PB0    803.10, 1,286.60    1,282.88, 1,684.10  R0           north
PB1    1,342.88, 1,286.60  1,822.66, 1,684.10  R0           north
CB0    1,882.66, 1,286.60  2,362.44, 1,684.10  R0           north
SB1    60.00, 60.06        743.10, 476.60      MX           south, port 0 faces the band
PB2    803.10, 65.30       1,282.88, 462.80    MX           south
PB3    1,342.88, 65.30     1,822.66, 462.80    MX           south
CB1    1,882.66, 65.30     2,362.44, 462.80    MX           south
=====  ==================  ==================  ===========  ==============================

* Both macro types carry port 0 on their south edge, so R0 in the north row and MX in the
  south row face the central band. Every macro has 60 um of channel on each side, and each top
  edge lies 0.5 um above a multiple of 6.9 um, the global router's gcell. The SRAM
  obstructions stay 0.62 um inside the outline, so they end below a gcell edge. At 0.8 um they
  reached 0.18 um into the gcell row of the first pin-cell rows, which the router then closed
  vertically, and all of the overflow of 133 that global routing had ended with sat there.
* The central band (y from 476.60 to 1,267.56 um) holds the logic in data-flow order: FIFO and
  loop at the west edge, LLR scaling and the re-estimator beside the symbol buffers, the
  decoder's lanes and rotators among PB0 to PB3 with CB0 and CB1 to their east, the packer at
  the east edge and the register file at the south-east, beside its pins.
* Keep-out: x ≥ 2,422.46 and y ≥ 1,548.96 um (the 200 x 200 um north-east corner of the die).
  No rows, cells or macros lie there, and routing blockages cover met1 to met3.
* Pins: ``smp_*`` on the west edge and ``m_axis_*`` on the east edge, on met3 at the band's
  height. On the south edge, on met2: ``core_rst_n`` and ``reg_rst_n`` at the centre,
  ``sample_rst_n`` near the west, the register bus and interrupts at the south-east and the
  test ports between them. The clock pins ``clk_core`` and ``clk_reg`` (centre) and
  ``clk_sample`` (west) are on met4, 0.6 um wide, each clear of the met4 straps.
* Power: met1 rails, met4 vertical straps 1.6 um wide on a 110.4 um pitch, met5 horizontal
  straps 3.2 um wide on a 108.8 um pitch, and a macro grid joining the SRAMs' met4 supply pins
  from met5. The met4 pitch leaves 120 tracks between straps, room for the double-width,
  double-spacing clock trunks. Static IR drop is at most 2% of the supply on each rail, with
  each SRAM taken at the larger of 3 mW and its Liberty power (about 3.1 mW and 4.4 mW at
  80 MHz).
* Signals use met1 to met4.

Each SRAM signal pin has exactly one cell on its net, a register on an input and a read-data
gate on an output. The flow places these cells in the rows beside their pins, 3 um outside the
macro grid's halo, before the rest of the logic, and holds them there. Port 0 then faces the
band and port 1 sits in the channels and in the strips between the macros and the die edge, so
the nets that leave port 1 run through the channel mouths. Their track supply and demand, with
the met2 adjustment of 0.1 taken off and the met4 straps (two 1.6 um straps in each 110.4 um)
and two double-width trunks counted, are these:

=========================================  ==========================  ==========  ========
region                                     tracks across it            supply      demand
=========================================  ==========================  ==========  ========
mouth of a 60 um channel in a row          met2 130, met4 65           172         43
strip behind a macro, 49.5 to 53.7 um      met1 158 (126 used), met3   205         35
                                           79
=========================================  ==========================  ==========  ========

A mouth between two macros carries the port-1 address and select registers of the macro to its
west (9 nets), half of the read-data nets of each neighbour (16 + 16) and both port-1 clock
pins, and a strip carries at most the 32 read-data nets and the clock of its own macro. Both
stay under a third of their supply, so the macro rows, their orientation and the 60 um channels
are kept. In each strip only a band of rows one row deeper than the farthest pin cell is kept
for cells (8.5 to 12.9 um), and the rest of the strip is left to routing. With the macros'
top edges 0.5 um above the gcell grid, global routing ends with no overflow, and the stage
fails on any.

Test
----

Full scan with eight chains, each within one clock domain and balanced within it, shifted at
20 MHz. Every flip-flop is replaced by a scan flip-flop after the floorplan. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` behind ``tcr_clock_gate``, with ``scan_en`` on the test enable.
The scan ports stand in the RTL (``scan_out`` tied low) and are stitched by the flow. No chain
ends on a synchronizer's first stage.

Size
----

The estimate for the block is about 35,000 logic cells. The first synthesis (run ``synth-1``,
commit ``b6c233a``) gave 60,427 cells at 16 lanes and 51,547 at 8, so ``LANES`` is 8 and the
iteration caps are the halved ones: 4 + 4, 3 + 3 and 2 + 2. The loop was then rebuilt around
time-shared multipliers.

The RTL frozen at commit ``cef86a0`` synthesized to 44,938 logic cells at 8 lanes, 28% over the
estimate. The counts are those of the full design as specified here, and no function has been
removed to lower them. The first plan's figures were too low, so the planned size of each unit
is corrected to its synthesized count. The mends of four faults at the ports (section `RTL
freeze`_) brought the design to 47,440 cells in run ``back-23``, mostly in the loop, whose
interpolator now keeps 24 raw samples. The notes count the cells at the freeze.

========================  ==========   ======== ===========  ============================================
unit                      first plan   back-23  at freeze    what the first figure did not count
========================  ==========   ======== ===========  ============================================
input FIFO                1,000        1,252    1,267        A clock gate for each of the 16 entries, the
                                                             16-bit drop counter with its Gray copy, and
                                                             three reset synchronizers.
carrier and timing loop   9,000        14,139   11,857       The correlator (3,337) holds a 63-point soft
                                                             history and a timing correlation beside the
                                                             pilot correlation. The cubic interpolator
                                                             (3,359) has an 8-sample history, weight
                                                             tables and the timing NCO. The loop update
                                                             (2,458) is a serial CORDIC, a divider and
                                                             both PI filters. The carrier NCO, sine table
                                                             and derotator take 1,779, and lock, framing
                                                             and the held settings 924.
LLR scaling               1,000        2,870    2,859        Two lanes, because the pass-1 load takes two
                                                             symbols a cycle. Each 16 x 8 product is
                                                             split into two 16 x 4 products and staged
                                                             three deep for 80 MHz.
decoder                   13,000       14,093   14,116       The first figure was for 16 lanes. Eight
                          (16 lanes)            (8 lanes)    lanes take 6,592, the write rotator,
                                                             diagonal hold buffer and clamp 3,061, the
                                                             scoreboard, stop rule, host and bank ports
                                                             2,311, the read rotator and both schedules
                                                             1,106, and the pin and capture registers of
                                                             PB0 to PB3, CB0 and CB1 1,046.
re-estimator              5,000        8,987    9,019        Six 16 x 7 multipliers, which give four
                                                             products a cycle in the correlation and
                                                             I c + Q s in the re-derotation. The 32-bit
                                                             accumulators and their 32-bit shifters also
                                                             run both CORDICs. There are 487 operand,
                                                             product and pipeline registers.
packer and register file  4,000        3,874    3,638        Packer 2,568 and register file 1,070, within
                                                             the first figure.
sequencer                 none         1,298    1,255        Descriptors, load and output addressing,
                                                             shared port multiplexers.
symbol buffers            none         903      903          Pin and capture registers of SB0 and SB1,
                                                             port multiplexers.
reset synchronizers       none         24       24           Two synchronizers and the top level's
                                                             command edge detector.
total                     33,000       47,440   44,938
========================  ==========   ======== ===========  ============================================

Three causes run through several units.

* Every module is mapped for delay at the slow corner against the 12.5 ns period, which
  favours fast structures over small ones on long paths. In the first synthesis a generic
  multiplier took about 1,500 cells this way, which is why the loop and the re-estimator use
  narrow or time-shared multipliers.
* The RTL is staged for about 9.2 ns of cell delay (section `Timing budget`_), which added
  register stages to the correlator taps, the LLR scaling and the re-estimator.
* The kit SRAM views limit their address and mask pins to a 0.04 ns edge, so each wrapper
  registers its pins and captures its read data beside the macro (section `Memories`_). Over
  the eight macros that is 762 flip-flops and 1,692 cells.

Scan adds nothing to these counts, because each flip-flop is replaced by a scan flip-flop
one for one after the floorplan.

The counts come from the flow's synthesis script, which maps each module on its own at the
slow corner (ss, 100 °C, 1.60 V) and flattens the netlist afterwards. Logic cells are counted
without buffers and ties, and each cell belongs to the top-level instance in its name. The
unit figures add up exactly to the 44,938 of run ``back-2``, and the figures inside a unit
are counted the same way on the same netlist, by the second level of the instance name. A
synthesis flattened before mapping gives 36,849 cells. It merges 245 registers, most of them
pin registers that repeat one another across macros, and optimizes across module boundaries.
A merged pin register would drive two macros from one place, so the flow does not flatten
first.

RTL freeze
----------

The RTL is frozen at commit ``cef86a0``. Its synthesis gives 44,938 logic cells at
``LANES`` = 8 (buffers and ties left out), and the outline that 46% utilization in a 1.5:1
rectangle gives is fixed as follows.

========  ==========  ===========  ================
outline   width (um)  height (um)  area (um²)
========  ==========  ===========  ================
die       2,622.46    1,748.96     4,586,578
core      2,592.10    1,727.20     4,477,075
========  ==========  ===========  ================

The core holds 342,554 um² of cells at synthesis and 1,713,352 um² of macros (45.9%, floorplan
of run back-2). A later change of the RTL needs a reason from a report, a review finding or a
failing test, and is recorded in runs/.

The RTL of run ``back-23`` (commit ``796ad2b``) changes the frozen one for four faults that
failing tests showed at the ports: the first symbols of a codeword took the carrier phase from
before their pilot's detection, a sample reset left the receiver on a symbol grid slipped by
the lost samples, a carrier phase step near 180° left the loop locked one cycle a pilot block
off, and a core reset could corrupt the sample drop count (runs/2026-12-25-port-faults.rst).
In the same outline its 362,157 um² of cells and the macros fill 46.4% of the core at the
floorplan.
