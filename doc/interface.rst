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
by the flow, and in the RTL ``scan_out`` is 0 and ``scan_in`` is not read. ``scan_in[k]`` and
``scan_out[k]`` are the ends of chain k (integration notes, section *Test*).

Samples
-------

A sample is taken at each rising edge of ``clk_sample`` with ``smp_valid`` at 1, into a FIFO of
16 entries. There is no back-pressure. The core reads at most one sample every four core
cycles, which drains the FIFO at the nominal 16 Msample/s. The loop drops the LSB of each
12-bit half, so ``smp_data[12]`` and ``smp_data[0]`` are not used. The uplink format (pilot
block and codeword) is given in the plan, section *Uplink format*.

The stream must continue for at least one symbol (two samples) after a codeword's last
symbol, because the interpolator needs the samples on both sides of a symbol centre. When no
sample leaves the FIFO for 30 core cycles (a sample leaves it three to five core cycles after
the clk_sample edge that takes it), the loop treats the stream as lost. It abandons the codeword
in progress, drops lock (STATUS.LOCKED falls and IRQ_STATUS.LOCK is set if it was locked) and
searches again, keeping its frequency estimate.

A sample is dropped when it is presented with the FIFO full, and while the FIFO's write side is
held in reset by ``core_rst_n``, which lasts from the assertion until the release has crossed
into the sample domain. Each dropped sample is counted in ``SAMPLE_DROPS.SAMPLES`` two
``clk_sample`` edges after it was presented. A core reset that falls close to a ``clk_sample``
edge either drops and counts the sample of that edge or flushes it with the FIFO's contents,
which are not counted.

The loop cannot trust its symbol count once samples are lost inside the block, so a dropped
sample and a sample reset restart it as a lost stream does. Only the codeword in progress is
lost. The restart comes within four core cycles of the assertion of a sample reset, and within
one ``clk_sample`` cycle and three core cycles of the edge at which a sample was dropped.

Stream frames
-------------

Each decoded codeword leaves as one frame: a status beat with ``m_axis_tuser`` at 1, then
n/64 data beats with ``m_axis_tuser`` at 0. ``m_axis_tlast`` marks the last data beat.
Beats follow the AXI4-Stream rules: once ``m_axis_tvalid`` is 1, the beat is held until
``m_axis_tready`` is 1 at a rising edge of ``clk_core``. The only exception is a core reset,
which drops ``m_axis_tvalid`` at once. While ``m_axis_tvalid`` is 0 the other stream outputs
carry no meaning. Frames leave in the order in which their codewords started, with at least
one idle cycle after each ``m_axis_tlast``.

Status beat:

=======  ===============  =================================================================
bits     field            meaning
=======  ===============  =================================================================
7:0      SEQ              codeword number since core reset, mod 256, dropped ones counted
9:8      CODE             0: n = 128, 1: n = 256, 2: n = 512 (CTRL.CODE 2 or 3)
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

Back-pressure and dropped codewords
-----------------------------------

The frame store holds two frames, so one frame can be sent while the next is written. When
both slots are full, the decoder keeps its finished codeword until a slot frees, and one more
completed codeword waits in the symbol buffer. The next codeword to complete is dropped whole.
A drop takes a SEQ number, so it shows as a gap in SEQ, is counted in FRAME_COUNT.DROPPED and
sets DROPPED in the next status beat. A frame that has entered the frame store is never
dropped or cut by back-pressure.

The DROPPED flag is taken when the status word is built, one cycle before the frame is handed
to the frame store. A drop in that cycle is flagged in the following frame.

Registers
---------

Addresses are byte addresses with bits [1:0] ignored. Every register is 32 bits, and
``s_axil_wstrb`` selects the bytes written.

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
0x024    STATUS           RO      0x00000000   [0] LOCKED, [1] CORE_RESET, [2] BUSY,
                                               [3] FRAME_PENDING
0x028    FRAME_COUNT      RO      0x00000000   [15:0] SENT, [31:16] DROPPED
0x02C    SAMPLE_DROPS     RO      0x00000000   [15:0] SAMPLES, [31:16] FAILED
0x030    COMMAND          WO      0x00000000   [0] RESYNC, [1] CLEAR_COUNTERS
0x034    PHASE            RO      0x00000000   [15:0] PHASE, [31:16] FREQUENCY
=======  ===============  ======  ===========  ================================================

Unused bits read as 0 and ignore writes. The reset values of STATUS, FRAME_COUNT, SAMPLE_DROPS
and PHASE are those after all three resets with the core running.

* **CTRL.ENABLE**. While 0, the loop still runs but no codeword starts.
* **CTRL.CODE**. 0, 1 and 2 select n = 128, 256 and 512. The value 3 selects n = 512 and reads
  back as 3.
* **CTRL.ET_EN**. 1 enables the stop rule and skips pass 2 after a converged pass 1.
* **CAPS**. Iteration caps of pass 1 and pass 2, clamped at each codeword start to the maxima
  of the code (plan, section *Cycle budget*). A cap of 0 is taken as 1. The register reads
  back the value written.
* **LLR.SCALE**. LLR scaling factor (plan, section *LLR scaling*).
* **PILOT**. PILOT must have a sharp autocorrelation, as the reset value has. A constant
  pattern gives no frame position and is not allowed.
* **SYNC** and **LOOP**. Correlator threshold, lock and loss counts and loop gains, with their
  reset values and units in the loop notes. LOCK_COUNT and LOSS_COUNT of 0 are taken as 1.
  SYNC bits [7:6] read as 0.
* **IRQ_STATUS**. LOCK is set at every change of STATUS.LOCKED. FRAME is set, and
  FRAME_COUNT.SENT counts the frame, at the first clk_reg edge that comes two or more core
  cycles after the core edge that accepts the frame's last beat. Writing 1 clears a bit.
  ``irq_lock`` is LOCK and IRQ_ENABLE.LOCK, ``irq_frame`` likewise, each registered one
  ``clk_reg`` cycle behind IRQ_STATUS.
* **STATUS**. LOCKED is the loop's lock state. CORE_RESET is 1 while the core is in reset.
  BUSY is 1 while a completed codeword waits for the decoder or is in it, until its frame is
  in the frame store, and FRAME_PENDING while the frame store holds a frame not yet sent in
  full. CORE_RESET follows ``core_rst_n`` through a two-flop synchronizer, so it
  changes two ``clk_reg`` cycles after the pin.
* **FRAME_COUNT**. SENT counts frames whose last beat was accepted, DROPPED the codewords
  dropped. Both wrap.
* **SAMPLE_DROPS**. SAMPLES counts dropped samples and is cleared only by ``sample_rst_n``.
  FAILED counts frames sent with DECODED at 0. Both wrap.
* **COMMAND**. RESYNC drops lock, abandons the codeword in progress, sets the carrier
  frequency and timing rate estimates to zero and restarts the search. CLEAR_COUNTERS clears
  SENT, DROPPED and FAILED. Each bit acts once for each write with the bit at 1 and byte 0
  strobed. A write while STATUS.CORE_RESET is 1 answers SLVERR and has no effect. Reads answer
  0 with OKAY.
* **PHASE**. PHASE is the phase φ of the last pass 2 in 16-bit binary angle units (65,536 =
  2π). FREQUENCY is the carrier loop's whole 16-bit signed frequency word, in units of 2^-24
  cycle a sample. Both read 0 while the core is in reset and until they are first set after
  it.

Bus transfers
-------------

The write address and write data channels share one ready signal (``s_axil_awready`` equals
``s_axil_wready``). It is 1 for one cycle, in the cycle after ``s_axil_awvalid`` and
``s_axil_wvalid`` are both 1 with no write response waiting. Address and data are therefore
accepted together, and a master that offers one channel before the other waits until both are
offered. The write takes effect at the handshake edge. ``s_axil_bvalid`` rises in the next
cycle and holds until ``s_axil_bready`` is 1.

``s_axil_arready`` is 1 for one cycle, in the cycle after ``s_axil_arvalid`` is 1 with no read
data waiting. ``s_axil_rdata`` and ``s_axil_rresp`` are registered at the handshake edge from
the register values before that edge, and ``s_axil_rvalid`` rises in the next cycle and holds,
with its data, until ``s_axil_rready`` is 1.

Each channel pair takes one transfer at a time, so writes and reads each complete at most once
every three ``clk_reg`` cycles. The write and read paths are independent of each other.

=============================================  ========  =================================
access                                         response  effect
=============================================  ========  =================================
write or read of a register in the table       OKAY      as the table gives
write to a read-only register                  OKAY      none
read of COMMAND                                OKAY      reads 0
write to COMMAND while STATUS.CORE_RESET is 1  SLVERR    none
write to an offset of 0x038 or above           SLVERR    none
read of an offset of 0x038 or above            SLVERR    reads 0
=============================================  ========  =================================

Register writes and a running codeword
---------------------------------------

The core copies its configuration at each codeword start, so a write never changes a codeword
that is filling or being decoded. The copy is taken in two steps, two core cycles apart:

* At the pilot position that starts the codeword, the loop takes CTRL.ENABLE, CTRL.CODE,
  PILOT, SYNC and LOOP. The code sets the codeword's length and the position of the next
  pilot, so a CTRL.CODE write never moves the pilot that follows the codeword in progress.
* Two core cycles later the sequencer takes CTRL.ENABLE again, CTRL.ET_EN, CAPS and
  LLR.SCALE.

A codeword is decoded only when ENABLE is 1 at both steps, and a codeword that has started
runs to its end when ENABLE is cleared. A codeword with ENABLE at 0 at either step is neither
decoded nor numbered.

While the receiver is locked, the loop handles each pilot block with the PILOT, SYNC and LOOP
values copied at the previous pilot position. A write in the middle of codeword k is
therefore copied at the start of codeword k + 1 and first used at the pilot block that starts
k + 2. The reset_sample run measured this for PILOT: a pattern written in the middle of
codeword 6 was first missed at the pilot of codeword 8. SYNC and LOOP are held by the same copy
in the RTL, but a write to them while locked has not been simulated. While the receiver is
unlocked, the search uses the registers directly and a write takes effect at once.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own
domain. The clocks must run while a reset is asserted and for four cycles of the slowest
clock after it is released.

=================  ===========================================================================
reset alone        effect
=================  ===========================================================================
``core_rst_n``     Loop, sequencer, decoder, packer and the FIFO's read side return to their
                   reset state. Lock is lost, and every codeword in hand is lost with it,
                   including the frames in the frame store, which are counted neither as sent
                   nor as dropped. ``m_axis_tvalid`` is 0 from the assertion, so a frame in
                   progress ends without ``m_axis_tlast`` and the receiver of the stream must
                   discard it. The FIFO pointers are cleared on both sides, and samples are
                   dropped and counted while the core is in reset. The register settings,
                   IRQ_STATUS and the counters keep their values. STATUS reads 0 apart from
                   CORE_RESET, which reads 1, and PHASE reads 0. A COMMAND write answers
                   SLVERR. No interrupt is raised by the reset itself, and a lock change or a
                   dropped codeword in the two core cycles before the assertion can go
                   unrecorded. After release the receiver searches for the pilot, and SEQ
                   restarts at 0.
``reg_rst_n``      The registers return to their reset values, IRQ_STATUS is cleared and both
                   interrupts are low. STATUS and PHASE keep showing the core's state. The
                   AXI4-Lite ready signals are 0 during the reset, and ``s_axil_bvalid`` and
                   ``s_axil_rvalid`` fall at the assertion, so a response that was waiting is
                   withdrawn and the master must abandon that transfer. The core keeps
                   running. A codeword that has started keeps its copied configuration, and
                   the next codeword takes the reset values. Frame, drop and lock events
                   during the reset are not recorded.
``sample_rst_n``   The FIFO's pointers are cleared on both sides and SAMPLE_DROPS.SAMPLES is
                   cleared. Samples presented during the reset are neither taken nor counted.
                   The loop abandons the codeword in progress, drops lock (IRQ_STATUS.LOCK is
                   set if it was locked) and searches again, keeping its frequency estimate.
=================  ===========================================================================

The first access after a reset ends is served normally. A register access offered in the
first ``clk_reg`` cycle after ``reg_rst_n`` is released completes with the reset values, once
the release has passed the synchronizer and the ready signals can rise. A sample is taken once
the release of ``sample_rst_n`` has passed the sample domain's two-flop synchronizer, so samples
in the first two ``clk_sample`` cycles after the release are neither taken nor counted. In the
first cycles after ``core_rst_n`` is released, samples are dropped and counted until the release
has crossed into the sample domain.

A sample reset clears the FIFO's read side on a ``clk_core`` edge, three or four core cycles
after the assertion, because the loop's registers that take the samples are not reset by it.
One sample that was written before the reset can still reach the loop in that time, ahead of
the restart.

The Gray copy of the sample drop count is cleared at once by ``sample_rst_n``, while its
synchronizer in the register domain has no reset. A read of SAMPLE_DROPS within two ``clk_reg``
cycles of the assertion of ``sample_rst_n`` can therefore return a value that is neither the
old count nor 0. Software must not rely on a SAMPLE_DROPS read taken during a sample reset.

Requests that meet
------------------

+------------------------------------------+------------------------------------------------------+
| case                                     | outcome                                              |
+==========================================+======================================================+
| write to a configuration register while  | the codeword keeps its copy, and the next codeword   |
| a codeword fills or decodes              | to start takes the new value                         |
+------------------------------------------+------------------------------------------------------+
| CTRL, CAPS or LLR write in the           | the codeword can take ENABLE and CODE from before    |
| ``clk_reg`` cycle in which a codeword    | the write and ET_EN, CAPS and SCALE from after it,   |
| starts                                   | since the two copy steps are two core cycles apart   |
+------------------------------------------+------------------------------------------------------+
| PILOT, SYNC or LOOP write while locked   | first used at the pilot after next (see section      |
|                                          | `Register writes and a running codeword`_)           |
+------------------------------------------+------------------------------------------------------+
| IRQ_STATUS write-1-to-clear in the cycle | the event wins and the bit stays 1                   |
| an event sets the same bit               |                                                      |
+------------------------------------------+------------------------------------------------------+
| CLEAR_COUNTERS in the cycle a counter    | the clear wins and that increment is lost. SENT      |
| increments                               | counts a frame at the ``clk_reg`` edge at which      |
|                                          | IRQ_STATUS.FRAME is set, one cycle before            |
|                                          | ``irq_frame``, as measured in the reset_core run     |
+------------------------------------------+------------------------------------------------------+
| read and write handshakes at the same    | both complete, and the read returns the value before |
| edge on one register                     | the write                                            |
+------------------------------------------+------------------------------------------------------+
| write address offered before write data  | no handshake until both are offered, then both are   |
|                                          | accepted together                                    |
+------------------------------------------+------------------------------------------------------+
| back-pressure on the stream with both    | the decoder holds its codeword, one more waits in    |
| frame-store slots full                   | the symbol buffer, and the next to complete is       |
|                                          | dropped whole, counted and flagged                   |
+------------------------------------------+------------------------------------------------------+
| a codeword completes while the decoder   | that codeword is dropped, counted and flagged        |
| holds the other buffer                   |                                                      |
+------------------------------------------+------------------------------------------------------+
| a codeword completes in the cycle its    | the codeword starts and is not dropped               |
| buffer is released                       |                                                      |
+------------------------------------------+------------------------------------------------------+
| a drop in the cycle a status word is     | flagged in the following frame                       |
| built                                    |                                                      |
+------------------------------------------+------------------------------------------------------+
| RESYNC in the cycle of a pilot detection | the restart wins and no codeword starts              |
+------------------------------------------+------------------------------------------------------+
| core reset during a frame on the stream  | the frame ends without ``m_axis_tlast``              |
+------------------------------------------+------------------------------------------------------+
| read of STATUS or PHASE during a core    | LOCKED, BUSY, FRAME_PENDING and PHASE read 0 from    |
| reset                                    | three core cycles after the assertion, CORE_RESET    |
|                                          | reads 1 from two ``clk_reg`` cycles after it         |
+------------------------------------------+------------------------------------------------------+
| COMMAND write within two ``clk_reg``     | taken as if the core were running: OKAY, and         |
| cycles of the assertion of               | CLEAR_COUNTERS clears the counters, while RESYNC has |
| ``core_rst_n``                           | nothing left to act on                               |
+------------------------------------------+------------------------------------------------------+
| COMMAND write within two ``clk_reg``     | SLVERR and no effect                                 |
| cycles of the release of ``core_rst_n``  |                                                      |
+------------------------------------------+------------------------------------------------------+
| SAMPLE_DROPS read within two ``clk_reg`` | SAMPLES can be neither the old count nor 0 (see      |
| cycles of the assertion of               | section `Resets`_)                                   |
| ``sample_rst_n``                         |                                                      |
+------------------------------------------+------------------------------------------------------+
| ``reg_rst_n`` while a response waits     | the response is withdrawn, and a write already       |
|                                          | accepted has taken effect until the reset clears it  |
+------------------------------------------+------------------------------------------------------+
| ``reg_rst_n`` asserted in the ``clk_reg``| the port withdraws the ready signals, so the master  |
| cycle before the handshake edge of a     | must abandon the write, but the write can still take |
| write                                    | effect, every field of it, until the reset clears    |
|                                          | the registers two or three ``clk_reg`` cycles after  |
|                                          | the assertion                                        |
+------------------------------------------+------------------------------------------------------+
| posterior or symbol buffer word read and | never happens: the decoder's scoreboard and the      |
| written in one cycle                     | sequencer keep them apart                            |
+------------------------------------------+------------------------------------------------------+
