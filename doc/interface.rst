Grasswren-TCR interface specification
=====================================

The block has three clock domains. The core (``clk_core``, 80 MHz) holds the receiver, the
decoder and the stream. The register domain (``clk_reg``, 40 MHz, the core clock divided by
two outside the block with rising edges aligned) holds the AXI4-Lite register file and the
interrupts. The sample domain (``clk_sample``, 16 MHz, asynchronous) captures samples into the
input FIFO. Each domain has its own active-low reset.

Ports
-----

=====================  =====  =====  =============  ==========================================
port                   dir    width  clock          function
=====================  =====  =====  =============  ==========================================
``clk_core``           in     1                     core clock, 80 MHz
``clk_reg``            in     1                     register clock, 40 MHz, aligned to clk_core
``clk_sample``         in     1                     sample clock, 16 MHz, asynchronous
``core_rst_n``         in     1      async          core reset, active low
``reg_rst_n``          in     1      async          register reset, active low
``sample_rst_n``       in     1      async          sample reset, active low
``smp_data``           in     24     clk_sample     I in [23:12], Q in [11:0], two's complement
``smp_valid``          in     1      clk_sample     sample present
``m_axis_tdata``       out    32     clk_core       frame beat
``m_axis_tvalid``      out    1      clk_core       beat valid
``m_axis_tready``      in     1      clk_core       beat accepted
``m_axis_tlast``       out    1      clk_core       last beat of a frame
``m_axis_tuser``       out    1      clk_core       status beat
``s_axil_awaddr``      in     12     clk_reg        write address
``s_axil_awvalid``     in     1      clk_reg
``s_axil_awready``     out    1      clk_reg
``s_axil_wdata``       in     32     clk_reg        write data
``s_axil_wstrb``       in     4      clk_reg        byte strobes
``s_axil_wvalid``      in     1      clk_reg
``s_axil_wready``      out    1      clk_reg
``s_axil_bresp``       out    2      clk_reg        OKAY (0) or SLVERR (2)
``s_axil_bvalid``      out    1      clk_reg
``s_axil_bready``      in     1      clk_reg
``s_axil_araddr``      in     12     clk_reg        read address
``s_axil_arvalid``     in     1      clk_reg
``s_axil_arready``     out    1      clk_reg
``s_axil_rdata``       out    32     clk_reg        read data
``s_axil_rresp``       out    2      clk_reg        OKAY (0) or SLVERR (2)
``s_axil_rvalid``      out    1      clk_reg
``s_axil_rready``      in     1      clk_reg
``irq_lock``           out    1      clk_reg        lock interrupt, level, registered
``irq_frame``          out    1      clk_reg        frame interrupt, level, registered
``test_mode``          in     1      static         1 in scan test: reset synchronizers bypassed
``scan_en``            in     1      shift clocks   1 during shift: clock gates open
``scan_in``            in     8      shift clocks   scan chain inputs
``scan_out``           out    8      shift clocks   scan chain outputs
=====================  =====  =====  =============  ==========================================

``test_mode`` and ``scan_en`` must be 0 in functional operation. The scan chains are stitched
by the flow; in the RTL ``scan_out`` is 0 and ``scan_in`` is not read.

Samples
-------

A sample is taken at each rising edge of ``clk_sample`` with ``smp_valid`` at 1. There is no
back-pressure. The stream must continue for at least one symbol (two samples) after a
codeword's last symbol, because the interpolator needs the samples on both sides of a symbol
centre. When no sample arrives for 30 core cycles, the loop treats the stream as lost: it
abandons the codeword in progress, drops lock (STATUS.LOCKED falls and IRQ_STATUS.LOCK is set)
and searches again, keeping its frequency estimate. A sample is dropped and counted in ``SAMPLE_DROPS.SAMPLES`` when the FIFO is full
or while the core is in reset. The uplink format (pilot block and codeword) is given in the
plan, section *Uplink format*.

Stream frames
-------------

Each decoded codeword leaves as one frame: a status beat with ``m_axis_tuser`` at 1, then
n/64 data beats with ``m_axis_tuser`` at 0. ``m_axis_tlast`` marks the last data beat.
Beats follow the AXI4-Stream rules: once ``m_axis_tvalid`` is 1, the beat is held until
``m_axis_tready`` is 1 at a rising edge of ``clk_core``. Frames leave in the order in which
their codewords started, with at least one idle cycle after each ``m_axis_tlast``.

Status beat:

=======  ===============  =================================================================
bits     field            meaning
=======  ===============  =================================================================
7:0      SEQ              codeword number since core reset, mod 256, dropped ones counted
9:8      CODE             0: n = 128, 1: n = 256, 2: n = 512
10       PASS1_OK         pass 1 converged
11       PASS2_RUN        pass 2 was run
12       DECODED          the last pass run converged
13       DROPPED          at least one codeword was dropped since the previous status beat
14       PILOT_MISSED     the codeword started at an expected pilot position without a detection
15       zero
19:16    ITER1            pass-1 iterations
23:20    ITER2            pass-2 iterations, 0 if pass 2 was not run
31:24    PHASE            bits [15:8] of the re-estimated phase, 0 if pass 2 was not run
=======  ===============  =================================================================

Data beats: information bit i (i = 0..n/2-1, the hard decision, 1 for a negative posterior)
is bit i mod 32 of data beat i div 32. There are 2, 4 or 8 data beats for n = 128, 256, 512.

Registers
---------

Addresses are byte addresses with bits [1:0] ignored. Every register is 32 bits, and
``s_axil_wstrb`` selects the bytes written. An address not in the table answers SLVERR, and a
write to it has no effect.

=======  ===============  ======  ===========  ================================================
offset   register         access  reset        fields
=======  ===============  ======  ===========  ================================================
0x000    ID               RO      0x54435201   block identifier
0x004    CTRL             RW      0x0000000D   [0] ENABLE, [2:1] CODE, [3] ET_EN
0x008    CAPS             RW      0x000000FF   [3:0] CAP1, [7:4] CAP2
0x00C    LLR              RW      0x00000040   [7:0] SCALE
0x010    PILOT            RW      0x034776C7   pilot pattern, symbol 0 in bit 31
0x014    SYNC             RW      0x00003219   [5:0] THRESHOLD, [11:8] LOCK_COUNT,
                                               [15:12] LOSS_COUNT
0x018    LOOP             RW      0x00004221   [3:0] CARRIER_KP, [7:4] CARRIER_KI,
                                               [11:8] TIMING_KP, [15:12] TIMING_KI
0x01C    IRQ_ENABLE       RW      0x00000000   [0] LOCK, [1] FRAME
0x020    IRQ_STATUS       RW1C    0x00000000   [0] LOCK, [1] FRAME
0x024    STATUS           RO                   [0] LOCKED, [1] CORE_RESET, [2] BUSY,
                                               [3] FRAME_PENDING
0x028    FRAME_COUNT      RO      0            [15:0] SENT, [31:16] DROPPED
0x02C    SAMPLE_DROPS     RO      0            [15:0] SAMPLES, [31:16] FAILED
0x030    COMMAND          WO                   [0] RESYNC, [1] CLEAR_COUNTERS
0x034    PHASE            RO      0            [15:0] last re-estimated phase,
                                               [31:16] carrier NCO frequency, upper bits
=======  ===============  ======  ===========  ================================================

Unused bits read as 0 and ignore writes.

* **CTRL.ENABLE**. While 0, the loop still runs but no codeword starts.
* **CTRL.CODE**. 0, 1 and 2 select n = 128, 256 and 512. The value 3 selects n = 512.
* **CTRL.ET_EN**. 1 enables the stop rule and skips pass 2 after a converged pass 1.
* **CAPS**. Iteration caps of pass 1 and pass 2, clamped at each codeword start to the maxima
  of the code (plan, section *Cycle budget*). A cap of 0 is taken as 1.
* **LLR.SCALE**. LLR scaling factor (plan, section *LLR scaling*).
* **SYNC** and **LOOP**. Correlator threshold, lock and loss counts and loop gains, with their
  reset values and units in the plan, section *Loop arithmetic*. LOCK_COUNT and LOSS_COUNT of
  0 are taken as 1.
* **IRQ_STATUS**. LOCK is set when STATUS.LOCKED changes, FRAME when a frame's last beat is
  accepted. Writing 1 clears a bit. ``irq_lock`` is LOCK and IRQ_ENABLE.LOCK, ``irq_frame``
  likewise, both registered.
* **STATUS**. LOCKED is the loop's lock state, CORE_RESET is 1 while the core is in reset, BUSY
  while a codeword is being decoded and FRAME_PENDING while the frame store holds a frame.
  CORE_RESET follows ``core_rst_n`` through a two-flop synchronizer, so it changes two
  ``clk_reg`` cycles after the pin. A COMMAND write inside those two cycles is taken as if the
  core were running.
* **FRAME_COUNT**. SENT counts frames whose last beat was accepted, DROPPED the codewords
  dropped. Both wrap.
* **SAMPLE_DROPS**. SAMPLES counts dropped samples (FIFO full or core in reset), FAILED the
  frames sent with DECODED at 0. SAMPLES is cleared only by ``sample_rst_n``.
* **COMMAND**. RESYNC drops lock and restarts the search. CLEAR_COUNTERS clears SENT, DROPPED
  and FAILED. Each bit acts once for each write with the bit at 1. A write while the core is
  in reset answers SLVERR and has no effect. Reads answer 0 with OKAY.
* **PHASE**. The phase φ of the last pass 2 and the carrier frequency word, for monitoring.

Register writes and a running codeword
---------------------------------------

The core copies the configuration at each codeword start (plan, section *Per-codeword
configuration*), so a write never changes a codeword that is filling or being decoded. A
CTRL.CODE write also leaves the position of the next pilot alone, since that follows from the
code of the codeword in progress. A write
to PILOT, SYNC or LOOP while the receiver is unlocked takes effect at once in the search.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own
domain. The clocks must run while a reset is asserted and for four cycles of the slowest
clock after it is released.

=================  ===========================================================================
reset alone        effect
=================  ===========================================================================
``core_rst_n``     Loop, sequencer, decoder, packer and the FIFO's read side return to their
                   reset state. Lock is lost and any codeword is abandoned. ``m_axis_tvalid``
                   is 0 from the assertion, so a frame in progress ends without ``tlast``
                   and the receiver of the stream must discard it. The FIFO pointers are
                   cleared on both sides, and samples are dropped and counted while the core
                   is in reset. Registers keep their values. STATUS.CORE_RESET reads 1, and a
                   COMMAND write answers SLVERR. No interrupt is raised by the reset itself.
                   After release the receiver searches for the pilot, and SEQ restarts at 0.
``reg_rst_n``      The registers return to their reset values, IRQ_STATUS is cleared and both
                   interrupts are low. The AXI4-Lite ready signals are 0 during the reset.
                   The core keeps running. A codeword that has started keeps its copied
                   configuration, and the next codeword takes the reset values. Frame and lock
                   events during the reset are not recorded.
``sample_rst_n``   The FIFO's pointers are cleared on both sides and SAMPLE_DROPS.SAMPLES is
                   cleared. Samples presented during the reset are not taken. The core sees
                   a gap in the samples, and lock may be lost.
=================  ===========================================================================

The first access after a reset ends is served normally: a register access in the first
``clk_reg`` cycle after ``reg_rst_n`` is released completes with the reset values (the ready
signals rise once the release has passed the synchronizer), and a sample is
taken once the release has passed the sample domain's two-flop synchronizer: samples in the
first two ``clk_sample`` cycles after the release are neither taken nor counted. In the first
cycles after ``core_rst_n`` is released, samples are dropped and counted until the release has
crossed into the sample domain.

The Gray copy of the sample drop count is cleared at once by ``sample_rst_n``, while its
synchronizer in the register domain has no reset. A read of SAMPLE_DROPS within two ``clk_reg``
cycles of the assertion of ``sample_rst_n`` can therefore return a value that is neither the
old count nor 0. Software must not rely on a SAMPLE_DROPS read taken during a sample reset.

Requests that meet
------------------

==========================================  ===================================================
case                                        outcome
==========================================  ===================================================
write to a configuration register while a   the codeword keeps its copy; the next codeword
codeword fills or decodes                   to start takes the new value
IRQ_STATUS write-1-to-clear in the cycle    the event wins and the bit stays 1
an event sets the same bit
CLEAR_COUNTERS in the cycle a counter       the clear wins and that increment is lost
increments
AXI4-Lite read and write at the same        the order is free: each completes, and the
cycle                                       read returns the value before or after the write
back-pressure on the stream while the next  the next codeword waits in the decoder, and
codeword finishes decoding                  codewords completing meanwhile are dropped whole
a codeword completes while the decoder      that codeword is dropped, counted and flagged
holds the other buffer
core reset during a frame on the stream     the frame ends without ``tlast``
posterior or symbol buffer word read and    never happens: the decoder's scoreboard and the
written in one cycle                        sequencer keep them apart
==========================================  ===================================================
