Verification
============

The top-level testbench (``tb/tcr_tb.sv``) drives ``tcr`` through its ports alone, as the
spacecraft's command chip would. It was first written from the block plan, the interface
specification and the loop notes. The register file and the loop's pilot copy were read later,
while the cases in which two requests meet were added. Each run plays one uplink case into
``smp_data``, takes every frame off the stream port, checks it against the transmitted payload
and against the settings its codeword started with, and uses the register bus as the flight
software would. A run ends with ``BENCH PASS`` or ``BENCH FAIL`` after a summary line.

Testbench
---------

Clocks and stimulus
~~~~~~~~~~~~~~~~~~~

* ``clk_core`` runs at the period given by ``+period_ns`` (12.5 ns by default) and ``clk_reg``
  at twice that period, with rising edges aligned.
* ``clk_sample`` runs at five core periods plus 480 ppm and starts 0.37 period late, so its
  edges drift across the core edges during a run.
* The clock stop step can hold ``clk_core`` and ``clk_reg`` low together for a number of sample
  periods while ``clk_sample`` runs on.
* The cases live in ``tests/cases/bench/<case>/`` and are written by the reference model's
  channel generator (``model/make_bench_cases.py``). The first line of every file records
  the command that wrote it. ``samples.hex`` holds one ``smp_data`` word a sample,
  ``frames.hex`` the code and information bits of each transmitted codeword, and
  ``meta.hex`` the settings to program, the position of the first pilot and any noise gap.
* The bench places every codeword in the sample stream from the idle length, the gap and the
  code lengths, at two samples a symbol. The last sample of codeword k is the one after its
  last symbol centre.
* ``+case=`` selects a case, and ``+samples=``, ``+frames=`` and ``+meta=`` replace single
  files, which is how the bench was checked against a corrupted copy.
* ``+test_mode`` holds ``test_mode`` at 1 for the whole run. The interface specification
  names no effect of it but the bypass of the reset synchronizers, so the block must decode
  as usual. ``scan_en`` stays at 0 in every run.
* ``+threshold=`` writes ``SYNC.THRESHOLD`` before a stream run starts.
* Once a case has ended, a run can go on sending samples of its own (zeros or a constant) for
  the steps that need a running stream after the frames are checked.

Checks on every frame
~~~~~~~~~~~~~~~~~~~~~

* **Stream rules.** A beat is held until ``m_axis_tready``, a frame is a status beat followed by
  n/64 data beats, ``m_axis_tlast`` marks the last one only, at least one idle cycle follows
  it, and ``m_axis_tvalid`` is 0 throughout a core reset.
* **Which codeword.** A frame is placed by SEQ from the previous frame. After an event that can
  skip codewords (start, core reset, sample reset, RESYNC, a noise gap, ``CTRL.ENABLE`` low)
  it is placed by time instead, as the latest whole codeword of its code whose last sample
  went out before the status beat. SEQ must then have advanced by no more than the codewords passed,
  and only a set number of codewords may pass without a frame.
* **Payload.** Every data beat must equal the transmitted information bits whenever DECODED is
  1 or the model decodes the codeword.
* **Status beat.** CODE matches the transmitted code, bit 15 is 0, ITER2 and PHASE are 0
  without pass 2, and DECODED equals PASS1_OK without pass 2. DECODED must be 1 where the
  model decodes the codeword. A decoded codeword's PHASE must lie within ±45° (±32 units),
  which leaves a wide margin over the 7.4° rms tracking error in the loop notes.
* **Settings.** The bench keeps, for every codeword, the CTRL and CAPS in force at its start
  (the end of its pilot block). With ``ET_EN`` at 0, PASS2_RUN must be 1 and both ITER fields
  must equal the clamped caps. With ``ET_EN`` at 1, PASS2_RUN is the inverse of PASS1_OK, the
  counts lie within the caps, and a pass that did not converge ran to its cap. A write
  within 40 samples of a codeword start may go either way, so that codeword must fit one of
  the two settings.
* **Noise-free cases.** A run given ``+clean`` declares that no channel decision is wrong.
  The first iteration then satisfies every check and changes no decision, so with
  ``ET_EN`` at 1 every frame must show ITER1 = 1, PASS1_OK, DECODED and no pass 2. Any
  corrupted sample or symbol on the way to the decoder breaks this. This bench excuses the
  first frame of a run, which the loop's first carrier correction reached too late before the
  loop waited for its corrections. The port bench checks the first frames (section *Port
  bench*).
* **Reference decoder.** A run given ``+flips`` sends chosen codeword symbols inverted, by
  negating their symbol-centre samples, in a noise-free case. The bench turns each
  codeword's symbol-centre samples by the phase of its own pilot block, as the loop does, and
  takes an LLR as fixed only when it comes out the same for a symbol anywhere within 15% of
  16 times that projection. At 1,024 LSB, ``LLR.SCALE`` 255, 12 and 4 then give channel LLRs
  of exactly ±31, ±3 and ±1. Its own layered min-sum decoder, written from the plan, gives
  ITER1 and PASS1_OK. The re-estimate of a noise-free codeword is the loop's residual phase,
  so the re-derotated symbols keep their size and sign and pass 2 starts again from the same
  LLRs. PASS2_RUN, ITER2, DECODED and every payload bit of the last pass therefore follow too,
  whether or not the passes converge. The share of inverted symbols is 12 to 28 in 512,
  mostly near the largest that still converges at the 8-lane caps, where a small arithmetic
  slip changes the iteration count or the outcome. The first frame is not compared, as
  above. A run given ``+reference`` compares its frames the same way with the
  case as sent, with no symbols inverted by the bench, and turns ``ET_EN`` on after the first
  frame has given the lane count.
* **Lane count.** The bench reads the lane count from the first frame at the caps with
  ``ET_EN`` at 0 (9 + 9, 7 + 7 and 5 + 4 at 16 lanes, 4 + 4, 3 + 3 and 2 + 2 at 8).
* **DROPPED.** The flag is taken when a status word is built, which the ports do not show.
  Every drop must therefore be flagged by a frame sent after it, no later than the first
  frame whose own codeword ended after it, and every flagged frame must follow a drop not
  yet flagged.

Checks across a run
~~~~~~~~~~~~~~~~~~~

* Every codeword from the first frame to the last whole codeword has a frame, a counted drop
  or a reason (an event window). ``FRAME_COUNT.SENT`` and ``.DROPPED`` and
  ``SAMPLE_DROPS.FAILED`` must equal the bench's own counts.
* ``irq_frame`` may rise only when ``IRQ_ENABLE.FRAME`` is 1 and a last beat was accepted
  since the last clear, with 40 core cycles of slack for an event that crossed during the
  clear. ``irq_lock`` may rise only when enabled and outside the windows in which no lock
  change can happen. Both must be low with their enable at 0.
* During a register reset the AXI4-Lite ready outputs must be 0 at once and both interrupts
  0 from the fourth ``clk_reg`` cycle, since they clear through the synchronized reset.
* Every register access must complete within 200 ``clk_reg`` cycles, with its response after
  its request and no unknown read data.
* Register reads and writes are driven and sampled on falling edges of ``clk_reg``, so each
  rising edge judges the handshake on settled values. RREADY and BREADY rise with the request
  and stay high, so every response is taken at the first rising edge with RVALID or BVALID at
  1, and that signal must be 0 after the edge. With no response waiting, every read and every
  write takes three ``clk_reg`` edges.
* A watchdog ends the run after the case's sample time plus 1 ms of simulated time, and every
  wait for a frame gives up three n = 512 frame times after the stream ends.

Runs
----

==============================================  ====================================================
run (plusargs)                                  what it does
==============================================  ====================================================
``+test=workload +case=workload_caps``          10 back-to-back n = 512 codewords at 8 Msym/s with
                                                ``ET_EN`` at 0, so every pass runs to its cap.
                                                Prints ``FIGURE frame_cycles``, the largest count
                                                of core cycles from a codeword's last sample to
                                                its frame's last beat, checked against 5,120.
                                                Its activity is the power workload.
``+test=stream +case=n128_caps``                20 back-to-back codewords of n = 128 at the caps,
                                                ``FIGURE frame_cycles_128`` checked against 1,280.
``+test=stream +case=timing +test_mode``        n = 256 with 0.3 symbol of delay and 50 ppm of
                                                sample clock offset, with ``test_mode`` at 1.
                                                After the stream, zero samples run on and
                                                ``sample_rst_n`` falls twice for 5 ns between
                                                two core edges, with the write pointer at 12
                                                and at 25. In test mode the pin resets both
                                                pointer sets at once, so no sample may be
                                                counted as dropped afterwards.
``+test=stream +case=fullscale_mixed +flips``   21 noise-free codewords of all three lengths at
``+threshold=32 +clock_stops``                  1,024 LSB, with symbols inverted on purpose. The
                                                first seven run with ``LLR.SCALE`` at 255 (LLRs
                                                of ±31) and ``ET_EN`` at 0, so the saturated
                                                posteriors go through every iteration. The next
                                                seven run with ``LLR.SCALE`` at 12 (±3) and
                                                ``ET_EN`` at 0, and the last seven with 4 (±1)
                                                and ``ET_EN`` at 1. The carrier sits at -90°,
                                                and THRESHOLD 32 asks for M = 128, which a pilot
                                                block of soft values of exactly 4 just reaches
                                                on Q alone. Every frame but the first is
                                                compared with the reference decoder. The clock
                                                stop step described below follows.
``+test=stream +case=stoprule +reference``      A plain n = 128 codeword, then eight n = 128
                                                codewords and one n = 512 codeword of all-zero
                                                information with chosen symbols inverted, at
                                                channel LLRs of ±2 and ±1 (``LLR.SCALE`` 8 at
                                                1,024 and 512 LSB). In each of them the
                                                decoder reaches an iteration in which every row
                                                reads even parity while decisions still change,
                                                all in one lane position (0 to 7, and 6 in the
                                                n = 512 codeword). Only the change flags of the
                                                stop rule see such an iteration. The reference
                                                decoder gives 2 iterations without convergence
                                                for the n = 128 codewords, at their cap, and 3
                                                iterations for the n = 512 codeword, one more
                                                than the iteration that holds the changes.
``+test=stream +case=lane_phase``               5 noise-free n = 512 codewords at 0.05 symbol of
                                                delay with ``ET_EN`` at 0. The codeword symbols
                                                are turned by +60° and -60° in alternate groups
                                                of eight, and the pilot is not. Pass 1 sees
                                                half the amplitude on every symbol, the
                                                re-estimate over all symbols comes out near 0°,
                                                and pass 2 must decode every codeword. An
                                                estimate that weights the two groups unequally
                                                turns one of them past 90° and pass 2 fails.
``+test=lock +case=lock``                       Acquisition under carrier and timing offsets,
                                                the lock interrupt and its clear, loss of lock in
                                                a 2,200-symbol noise gap with exactly LOSS_COUNT - 1
                                                flywheel frames, reacquisition within three
                                                codewords, then RESYNC in mid-codeword: lock
                                                drops at once, the codeword in progress gives no
                                                frame, and lock returns within three codewords.
``+test=reset_core +case=resets256``            ``core_rst_n`` alone while a frame is held half
                                                sent. STATUS shows LOCKED and FRAME_PENDING before
                                                the reset. The pin falls between the ready edge and
                                                the handshake edge of a COMMAND RESYNC write, which
                                                must answer OKAY. ``m_axis_tvalid`` is 0 right after
                                                the pin falls, and a STATUS read handled at the
                                                first edge more than two ``clk_reg`` cycles after it
                                                must return exactly CORE_RESET, with PHASE at 0.
                                                Then SLVERR and no effect for COMMAND during the
                                                reset, no interrupt and the dropped-sample count.
                                                The pin rises 0.3 core period after a COMMAND write
                                                is offered, so its handshake comes within two
                                                ``clk_reg`` cycles of the release, and the write
                                                must answer SLVERR and have no effect. The next
                                                COMMAND write must answer OKAY and clear the
                                                counters, so a COMMAND write after the release acts
                                                exactly when it answers OKAY. Five frames then end
                                                at chosen edges. The first gives the edge at which
                                                IRQ_STATUS.FRAME is set (one cycle before
                                                ``irq_frame``), and reads of FRAME_COUNT at that
                                                edge and one edge later place the SENT increment. A
                                                write-1-to-clear at the event's edge must leave the
                                                bit set, and one edge later must clear it.
                                                CLEAR_COUNTERS at the increment's edge must leave
                                                SENT at 0, and one edge earlier at 1. SEQ from 0 and
                                                whole frames follow.
``+test=reset_reg +case=reset512``              ``reg_rst_n`` alone while codeword k fills and a
                                                held frame finishes inside the reset. Before the
                                                first reset, a write and a read are handled with
                                                BREADY and RREADY low, and both responses must be
                                                gone right after the pin falls. The first read after
                                                the release returns the reset value, every register
                                                is back at its reset value but
                                                ``SAMPLE_DROPS.SAMPLES``, lock is kept, k keeps its
                                                settings and k + 1 takes the reset values. A second,
                                                short reset falls where codeword j copies its
                                                settings, and j must show one set or the other. At
                                                the end ``sample_rst_n`` falls between the ready and
                                                handshake edges of a SAMPLE_DROPS read, with SAMPLES
                                                non-zero. That read must answer OKAY with no unknown
                                                bit, and the read that follows, more than two
                                                ``clk_reg`` cycles after the pin fell, must show
                                                SAMPLES at 0 and FAILED kept.
``+test=reset_sample +case=resets256``          First ``smp_valid`` falls for 16 sample periods in
                                                the middle of codeword p, starting when the FIFO has
                                                taken 4 modulo 8 samples. The pause is a lost
                                                stream: lock drops, p gives no frame, p + 1 does,
                                                lock returns within two codewords, and no sample is
                                                counted as dropped, since the core reads faster than
                                                samples arrive. Then ``sample_rst_n`` falls alone
                                                for 40 samples in the middle of codeword k, with
                                                samples presented through the release. That gap is a
                                                lost stream too, so lock drops, k gives no frame,
                                                the codeword before it does, the search finds the
                                                next pilot, and no sample is counted as dropped.
                                                With the receiver locked again, half of PILOT is
                                                inverted in the middle of codeword k + 3 and
                                                restored in the middle of k + 4. Codewords k + 3 to
                                                k + 6 must all give frames, lock must hold, and
                                                exactly one of the pilots of k + 4 and k + 5 must be
                                                missed, which the bench accepts as a flywheel start.
                                                In the run PILOT is inverted in codeword 6 and the
                                                pilot of codeword 8 is missed.
``+test=backpressure +case=workload_caps``      ``m_axis_tready`` held low for four codeword
                                                times from a status beat, then random. Frames
                                                must stay whole and in order, at least one
                                                codeword must be dropped, and STATUS.FRAME_PENDING
                                                must read 1 while the stream is held.
``+test=registers +case=settings +clean``       Reset value and access type of every register, byte
                                                strobes, SLVERR on six unmapped addresses with no
                                                effect, address bits [1:0] ignored, a read and a
                                                write handled at one edge (the read must return the
                                                value from before the write), a read one edge after
                                                a write (it must return the new value), four writes
                                                back to back in three edges each, a write whose
                                                response waits six cycles for BREADY while a second
                                                write is offered (BVALID and BRESP hold, no ready
                                                until the response is taken, then the second write
                                                is accepted in the cycle after), write address
                                                offered five cycles before write data and then write
                                                data before address (no ready until both, then both
                                                together), six reads back to back, each request at
                                                the falling edge after the previous read was taken
                                                and each read three ``clk_reg`` edges long, a read
                                                whose RDATA must hold while RREADY stays low for six
                                                cycles and the read address moves on, then
                                                noise-free traffic at 1,900 LSB, -90° and 0.04
                                                symbol of delay with a non-default pilot (the
                                                default pattern bit-reversed) and SYNC at 0x3338.
                                                THRESHOLD 56 asks for M = 224, which a pilot block
                                                reaches only with every soft value at its limit of
                                                7. For two codewords PILOT has two bits wrong (M =
                                                196), and nothing may be detected. Then
                                                STATUS.LOCKED must be 0 after two pilot blocks and 1
                                                after the third (LOCK_COUNT 3). The traffic goes on
                                                with code changes written in mid-codeword, CAPS and
                                                ET_EN changed mid-codeword (including CAPS at 0),
                                                the frame interrupt set, masked, unmasked and
                                                cleared, STATUS.BUSY, PHASE against the status beat,
                                                CLEAR_COUNTERS, and ``CTRL.ENABLE`` low for two
                                                codewords. Last comes the quadrature block described
                                                below.
==============================================  ====================================================

Every run that ends its stream also checks that lock was held during the last codeword and,
where the run is a plain stream, that it dropped once the samples stopped (a lost stream
acts as a resync).

The quadrature block follows a RESYNC with PILOT at 0 (every pilot symbol +1) and THRESHOLD
29 (M ≥ 116). The bench sends 60 symbols of zeros, then 80 symbols of a constant 892 LSB set
at 90° to the case's carrier, so that it reaches the derotated Q alone, then zeros again. Every
set of interpolator weights sums to 128, so the points of a constant are exact at whatever mu
the timing loop left. They are at most 16 x 892 = 14,272, which is a soft value of 3, so M
stays at 96 and nothing may be detected. No frame may follow within 5,120 cycles of the last
sample. The carrier must lie on an axis, where the derotator's table entry is 128 and the
other part of the block stays in the loop's dead zone.

The clock stop step (``+clock_stops``) follows the checks of the fullscale_mixed run and needs
a noise-free case. With the stream stopped, a core reset starts both FIFO pointers at 0. Both
core clocks are then stopped twice with the FIFO empty while 24 zero samples are presented.
The FIFO must take 16 of them each time, so SAMPLE_DROPS.SAMPLES must rise by 8 and then by
16. The two rounds start from write pointers 3 and 22, as in the port bench's overflow run.
The case is then sent again from its first sample with ``ET_EN`` at 1, and both core clocks
stop for 8 sample periods from 60 samples after the first pilot symbol, just before the first
detection. SAMPLES must not rise again, FRAME_COUNT.SENT must rise by two with DROPPED
unchanged, and no other frame may follow within one n = 512 frame time. The two n = 512
codewords that open the case must give frames with SEQ 0 and 1, PASS1_OK, DECODED, ITER1 of
1, no pass 2, PHASE 0 and the sent payload. No symbol is inverted in the replay, so any
symbol corrupted on its way to the decoder shows as a second iteration. ``+stop_offset=``,
``+stop_length=`` and ``+presented=`` change the 60, the 8 and the 24.

Second bench entry
~~~~~~~~~~~~~~~~~~

The main bench holds the twelve runs the sign-off command allows, so three more runs are a
second bench entry of the same testbench in ``signoff/tcr.toml``. The sign-off command counts
them for coverage and mutants but not at a release. The two plain n = 256 streams were moved
here to make room for lane_phase and stoprule in the main bench, because on both draws below
they catch no mutant that the main bench misses. On the ``--seed 2`` draw lane_phase and
stoprule each catch one that no other run does.

==============================================  ====================================================
run (plusargs)                                  what it does
==============================================  ====================================================
``+test=stream +case=codechg``                  12 codewords at Eb/N0 7 dB whose code changes at
                                                every codeword from the start.
``+test=stream +case=n256``                     6 codewords of n = 256 at Eb/N0 5 dB with early
                                                termination, checked against 2,560 cycles.
``+test=stream +case=carrier``                  n = 256 with 2e-4 cycle/symbol of carrier offset,
                                                60° of phase and a 45° phase step.
==============================================  ====================================================

Port bench
----------

``tests/ports/run.sh`` builds the whole block with the RTL files of ``design.json`` and the models
in ``tb/models`` and makes ten runs of ``tests/ports/tb_ports.sv`` on eight noise-free cases. The cases are in
``tests/cases/ports`` and are written by ``model/make_port_cases.py``. The bench programs the
case's CTRL, CAPS, LLR and SYNC over the register bus, plays the samples at every ``clk_sample``
edge with ``m_axis_tready`` held at 1, and matches every frame's data beats against the
information bits of every codeword sent. The checks below hold in every run:

* a frame is a status beat and n/64 data beats, ``m_axis_tlast`` on the last only, with an idle
  cycle after it,
* CODE is the code sent and bit 15 is 0, and
* a frame with DECODED at 1 carries the bits of a codeword that was sent (in the edge runs,
  from frame decode_from on).

No run excuses its first frame. The build and all fourteen runs take about 20 s, four runs at
a time. The bench can stop ``clk_core`` and ``clk_reg`` together, both low, while the samples
go on.

=======================  ==========================================================================
run                      what it sends and checks
=======================  ==========================================================================
first_n128, first_n256,  CTRL 0x1, 0x3 or 0x5, CAPS 0x11, LLR.SCALE 4. 70 idle symbols and three
first_n512               codewords with the carrier at 180° from the NCO's reset phase and no
                         offset. Pilots are at 1,000 LSB and codeword symbols at 1,024 or 1,900
                         LSB, which gives channel LLRs of 1 and 2. Every frame, the first
                         included, must have SEQ in order, PASS1_OK, PASS2_RUN and DECODED at 1,
                         both ITER fields at 1, PHASE within ±45° and the sent bits.
sample_reset_n128,       CTRL 0x9 or 0xB at the nominal amplitude with IRQ_ENABLE.LOCK set.
sample_reset_n256        Once locked, IRQ_STATUS is cleared, and in the middle of codeword 4
                         ``sample_rst_n`` falls 7.5 ns before a sample edge, when the FIFO is
                         empty, and rises 10 ns after the second edge, so four samples are lost.
                         Within 40 samples STATUS.LOCKED must be 0 and IRQ_STATUS.LOCK and
                         ``irq_lock`` 1. Lock must be back by the middle of codeword 6. Every
                         codeword but 4 must leave exactly once, decoded and in order, no frame may
                         carry PILOT_MISSED, and at the end SAMPLE_DROPS.SAMPLES must be 0 and
                         FRAME_COUNT.SENT the frames taken.
sample_reset_loss10      As above at n = 256 with SYNC 0xA219 (LOSS_COUNT 10) and 20 codewords.
step180_n256             CTRL 0x3, CAPS 0x22, a carrier offset of -1.5e-4 cycle a symbol and a
                         180° phase step from the first symbol of the second pilot block. Every
                         codeword from 5 on (the fourth pilot block after the step) must leave
                         decoded with its bits. STATUS.LOCKED must be 1 and FREQUENCY within a
                         32nd of a cycle a pilot block of the offset (-1,258 ± 910) in the last
                         codeword. The bound is wider than the phase detector's dead zone and far
                         below the whole cycle a block that the detector cannot see.
step169_n128             As above at n = 128 with CTRL 0x1 and a step of 168.7° (-1,258 ± 1,638).
edge_step177_n256        CTRL 0xB, CAPS 0x22, 70 idle symbols and 30 codewords with a carrier offset
                         of -1.61e-3 cycle a symbol (0.464 cycle a pilot block) and a 177° step from
                         the first symbol of the second pilot block. Every codeword from 8 on must
                         leave decoded with its bits, no frame from 8 on may carry bits never sent,
                         and LOCKED and FREQUENCY are checked as in step180_n256.
edge_step175_n512,       As above at n = 512 (CTRL 0xD, 28 codewords, -8.27e-4 cycle a symbol, 0.450
edge_step170_n128        a block, 175°) and at n = 128 (CTRL 0x9, 2.85e-3, 0.456 a block, 170°).
edge_n128                As above at n = 128 with CTRL 0x9 and -3.05e-3 cycle a symbol (0.488 a
                         block, beyond the range that the loop holds) with no step, from codeword
                         22 on. Without noise, the sweep of ``tests/ports/edge_sweep.py`` on commit
                         ``ce8fcc3`` lost codewords at 0.49 cycle a block up to codeword 18 without
                         a step and 21 with one at n = 128, and up to codeword 12 at n = 256 and
                         512, as the frequency crossed the fold while it settled. The bound of
                         the other edge runs is the loop notes' figure for offsets up to 0.47.
pause_n128               The first_n128 case with both core clocks stopped for 8 sample periods from
                         60 samples after the first pilot symbol, so the first detection falls in
                         the pause or just after it. The FIFO's backlog then reaches the loop at
                         four-cycle spacing while the update engine holds the interpolator, which
                         reads the history's deepest entries. The frames are checked as in
                         first_n128, and SAMPLE_DROPS.SAMPLES must be 0.
overflow_n128            The first_n128 case with two overflows in its idle samples. In each, 3
                         samples are taken with the core running, the FIFO is left to empty, both
                         core clocks stop, and 24 samples are presented. SAMPLE_DROPS.SAMPLES must
                         be 8 after the first and 16 after the second. The write pointer is then
                         3 and 22, where a full FIFO's Gray pointer differs in bit 1 alone from
                         the pointer three or one writes earlier. The receiver must then acquire
                         and decode as in first_n128.
=======================  ==========================================================================

Each check was seen to fail once. The status, payload, lock, interrupt, FREQUENCY and decode
checks fail on a loop that applies its first corrections after the codeword has started, keeps
its symbol count across a sample reset and takes a half-cycle phase step as frequency. The
three edge runs with a step fail on a loop without the half-cycle frequency step, which ends
with FREQUENCY about half a cycle a block from the offset and delivers every other codeword
as its complement with DECODED at 1 (from frame 8 on in all three). edge_n128 passes on that
loop too. The
others (frame count, PHASE range, CODE, bit 15, the stream rules, lock before the reset and at
the end, the IRQ clear, SAMPLES, SENT and the frame order) failed in a throwaway copy of the
bench with each expectation inverted. The pause and overflow runs fail on the mutants they
were written for (see `Mutants`_). A pause of 20 sample periods loses 7 samples and fails
pause_n128 on SAMPLES and on the frames, and 70 samples a round fail the overflow run's
check that 37 symbols are left for the refill ahead of the first pilot block.

Requests that meet
------------------

The interface specification gives an outcome for each case in which two requests meet. The
table names the run that places each case and what it checks, or notes that it is not placed.

============================================  ============================================
case in the interface specification           run and check
============================================  ============================================
configuration write during fill or decode     registers, fullscale_mixed, reset_reg
                                              (settings of every codeword)
CTRL, CAPS or LLR write in the start cycle    accepted by the settings check, not placed
PILOT, SYNC or LOOP write while locked        reset_sample (PILOT only)
write-1-to-clear against its event            reset_core (FRAME only)
CLEAR_COUNTERS against an increment           reset_core (SENT only)
read and write at one edge on one register    registers
write address before write data               registers (both orders)
back-pressure with both slots full            backpressure
completion while the other buffer is decoded  backpressure
codeword completes as its buffer is freed     not placed
drop in the cycle a status word is built      not placed, either frame accepted
RESYNC at a pilot detection                   not placed
core reset during a frame                     reset_core
STATUS or PHASE read during a core reset      reset_core
COMMAND within two cycles of the assertion    reset_core (RESYNC only)
COMMAND within two cycles of the release      reset_core
SAMPLE_DROPS read at a sample reset           reset_reg (OKAY and no unknown bit only)
``reg_rst_n`` while a response waits          reset_reg (withdrawal only)
buffer word read and written in one cycle     not visible at the ports
============================================  ============================================

Coverage of the design review
-----------------------------

===========================================  =====================================================
finding                                      runs
===========================================  =====================================================
1, diagonal hold against the scoreboard      fullscale_mixed, bit for bit at all three lengths;
                                             every other run decodes without a hang
2, saturated posterior flips sign            fullscale_mixed
11, diagonal merge of saturated sums         fullscale_mixed
12, normalization rounding                   fullscale_mixed
3, n = 128 over the 10n budget               n128_caps, with its frame-cycle figure
4, 9-cycle pipeline limit                    the RTL assertion fires in any run built with
                                             assertions on
7, phantom events at a lone reset            reset_core, reset_reg
8, back-pressure overwrites a codeword       backpressure
9, FIFO pointers reset independently         reset_core, reset_sample (outcome only, see below)
13, back-pressure and posterior regions      backpressure
14, configuration latch and pilot            registers (code change mid-codeword, non-default
                                             pilot)
16, register reset during a settings copy    reset_reg (second reset)
===========================================  =====================================================

The requirement to test each reset alone in mid-traffic, with an access in the first cycle
after it ends, is met by the three reset runs: a register read, a COMMAND write and a
sample stream that continues through the release. The sustained workload is the workload
run, and the 10n budget is checked in every stream run.

Results
-------

All twelve runs of the main bench and the three of the second entry pass on the RTL with
``LANES`` at 8, built with Verilator 5.046 and ``--assert``. The sign-off command's bench check
gives 11.6 s of simulation for the twelve runs (``rtl_simulation_s``), clock stop step
included, on a machine shared with other jobs. Run by hand, the fullscale_mixed run takes
1.4 s without the step and 1.7 s with it. The three runs of the second entry took 1.9 s more
when run by hand.

=====================  =====================  ==========  =========
figure                 run                    value       limit
=====================  =====================  ==========  =========
frame_cycles           workload               3,274       5,120
frame_cycles           fullscale_mixed        3,268       5,120
frame_cycles_256       fullscale_mixed        1,827       2,560
frame_cycles_256       timing                 480         2,560
frame_cycles_256       n256 (second entry)    616         2,560
frame_cycles_256       carrier (second        480         2,560
                       entry)
frame_cycles_128       fullscale_mixed        946         1,280
frame_cycles_128       n128_caps              754         1,280
codewords dropped      backpressure           2 of 10
=====================  =====================  ==========  =========

The bench was checked against bad inputs. A copy of the workload's ``frames.hex`` with one
information bit of codeword 3 inverted, passed with ``+frames=``, ends in ``BENCH FAIL`` with
"frame SEQ 3 (codeword 3): data beat 2 is 014f68bc, sent 014f689c". The noisy n256 case run
with ``+clean`` fails on five frames with ITER1 of 2 or 3. A copy of the ``fullscale_mixed``
samples with 64 symbols of codeword 4 weakened to ±40 LSB fails with "LLR.SCALE 255 leaves the
channel LLRs open, no reference", since those LLRs are no longer fixed. The registers run
given the earlier settings case (1,000 LSB at 25°) through ``+samples=``, ``+frames=`` and
``+meta=`` never reaches M = 224 and fails with "STATUS.LOCKED is 0 after three pilot blocks
with LOCK_COUNT at 3". A scratch copy of the lane with norm(3) = 2 passes the ±31 and ±1
codewords and fails on the three ±3 codewords that do not converge ("frame SEQ 7 (codeword 7):
PASS1_OK 1, reference 0"). A missing case file, a short sample file and an unknown test name
fail as well. The read checks were seen to fail on three scratch copies of the register file.
With RVALID held for a second cycle after its handshake, the registers run fails with "RVALID
still 1 after the read of 000 was taken". With the read address taken only while RVALID was
low in the cycle before, which loses the address of a read that follows another at once, it
fails on the back-to-back reads alone ("read 1 back to back, 008: 54435201, response 0,
expected 00000035"), and with ARREADY held back for one cycle after RVALID falls it fails
there with "read 1 back to back took 4 clk_reg edges, not 3".

The clock stop step was checked in the same way. A stop of 20 sample periods in the replay
loses 7 samples and fails with "SAMPLE_DROPS.SAMPLES up by 23 after the clock stop in the
replay, 16 expected", "1 frames for 2 replayed codewords" and on FRAME_COUNT. A copy of the
``fullscale_mixed`` frames with one information bit of codeword 1 inverted, passed with
``+frames=``, fails with "replayed frame 1: data beat 2 is 016a9168, sent 016a9148". A
scratch copy of the bench that expects one replayed codeword and sends two fails with
"replayed frame 1, only 1 codewords replayed". The status and overflow checks fail on the
mutants they were written for (see `Mutants`_).

The checks of requests that meet were seen to fail in the same way, each on a scratch copy of
the register file with one change, built with the bench:

============================================  ===========  =============================================
change                                        run          first message
============================================  ===========  =============================================
write-1-to-clear wins over the frame event    reset_core   "write-1-to-clear at the edge of a frame
                                                           event: register 020 reads 00000001"
increment wins over CLEAR_COUNTERS            reset_core   "CLEAR_COUNTERS at the edge of a SENT
                                                           increment: register 028 reads 00000001"
write ready ignores a waiting response        registers    "write response waiting, cycle 1: BVALID 1,
                                                           BRESP 0, AWREADY 1, WREADY 1"
write ready on either channel                 registers    "write address offered alone, cycle 0:
                                                           AWREADY 1, WREADY 1, BVALID 0"
BVALID kept through the register reset        reset_reg    "BVALID 1 and RVALID 0 right after reg_rst_n
                                                           fell with both responses waiting"
COMMAND gated by the raw ``core_rst_n`` pin   reset_core   "COMMAND within two clk_reg cycles of the
                                                           release has no effect: register 028 reads
                                                           00000000"
============================================  ===========  =============================================

The checks added for the mutant check were each seen to fail on a scratch copy of the RTL with
the mutant written in by hand, as listed below.

Sign-off figures
~~~~~~~~~~~~~~~~

The figures come from the sign-off command 1.6d on the RTL with the half-cycle frequency step
in the loop, with the default draw (``--only lock,design,bench,coverage,mutants`` on
``signoff/tcr.toml``). The mutant check counts the main bench and both extra bench entries
(the second testbench entry and the port bench), and the command also reports the share that
the main bench alone catches, which is what binds at a release. The ``--seed 2`` draw was not
run again on this RTL.

=======================================  ==================  ============
check                                    result              bar
=======================================  ==================  ============
mutants, all benches, all modules        26 of 30 (86.7 %)   26 of 30
mutants, all benches, control logic      19 of 20 (95 %)     14 of 20
mutants, main bench, all modules         26 of 30 (86.7 %)   26 of 30
mutants, main bench, control logic       18 of 20 (90 %)     14 of 20
line coverage, main bench                98.7 %              90 %
branch coverage, main bench              97.6 %              90 %
=======================================  ==================  ============

Three mutants were proved equivalent and one was set aside as a scan-mode change. The bar of
26 is met with no mutant to spare, by the main bench alone as well, since the clock stop step
now catches the two mutants that only the port bench caught before. The one survivor of the
control draw is a lane's starting second minimum, which matters only when the first edge of a
row has a magnitude of 31 or more while the previous row's second minimum is smaller. The main
bench alone also misses a second one, which came with the half-cycle frequency step. In it the
FOLD state does not load the loop update's ``error_held``, so the step is never armed. The port
bench's edge run edge_step170_n128 catches it (FREQUENCY about half a cycle a block off, and
frames from 8 on that carry bits never sent), and no run of the main bench reaches a carrier
offset near the edge of the loop's range.

Mutants
~~~~~~~

Each survivor of the first run was studied in the RTL and given a test where we could find
one. The stimulus of these tests was chosen with the RTL in view (the delay that puts mu at
a given weight set, the symbol groups that the re-estimator reads in pairs, the inverted
symbols that stop the decoder at a chosen iteration), but every expected result comes from
the interface specification, the loop notes, the plan or the reference model. Every new
check was first seen to fail on a scratch copy of the RTL with its mutant written in by
hand, and the sign-off run then caught the mutant in the run named.

=========================================  =========================  =========================================
mutant                                     run that catches it        check
=========================================  =========================  =========================================
FIFO write-pointer synchronizer output     timing (test mode)         SAMPLE_DROPS.SAMPLES 1 after a sample
without reset (default draw), and its                                 reset between two core edges. The stale
first flop without reset (``--seed 2``)                               pointer lets the read side run a lap
                                                                      ahead, and the write side sees the FIFO
                                                                      full
Booth digit of the Q interpolation         registers                  "1 frames after a block of Q soft values
product (default draw)                                                of 3 with THRESHOLD 29"
re-estimator's second read address         lane_phase                 payload and DECODED of the first
(``--seed 2``)                                                        codeword. In a model of the fault the
                                                                      estimate leans about 45° towards the
                                                                      groups turned by -60°
change flag of lane position 6 in the      stoprule                   "PASS1_OK 1, reference 0" on codeword 7
stop rule (``--seed 2``)                                              and "ITER1 2, reference 3" on codeword 9
RDATA loaded at every register cycle       registers                  "read of ID waiting for RREADY: RVALID
(control draw)                                                        1, RDATA 00000035"
interpolator history entry 17 loaded       fullscale_mixed (clock     "replayed frame 0: status 00021600,
from entry 20 (default draw)               stops), and pause_n128     expected 00011600", ITER1 of 2. In the
                                           (port bench)               port bench "frame 0: status ff110800,
                                                                      expected SEQ 0, PASS1_OK, PASS2_RUN,
                                                                      DECODED, ITER 1 and 1"
FIFO Gray write pointer bit 1 stuck at     fullscale_mixed (clock     "SAMPLE_DROPS.SAMPLES up by 11 after
0 (default draw)                           stops), and overflow_n128  overflow 1 of 24 samples, 8 expected",
                                           (port bench)               and 22 against 16 after the second, as
                                                                      in the port bench
=========================================  =========================  =========================================

The history mutant cuts entries 17 to 20 off the shift into a ring of four that never takes a
new sample. In every other run the interpolator lags the newest sample by at most 16 entries,
so it never reads them. The pause run stops the core clocks at the first detection, and the
FIFO's backlog then arrives at four-cycle spacing while the update engine holds the
interpolator. The first points of codeword 0 are then made from entries 17 and 18, and the
first codeword is not decoded. Pauses of 6 to 10 sample periods from 56 to 64 samples after
the first pilot symbol catch it at all three lengths, and a pause at a tracked pilot does
not, because the loop's timing correction there is small.

The clock stop step of the main bench makes the same stop on the replayed fullscale_mixed
case. The first codeword is still decoded there at LLRs of ±31, but pass 1 needs a second
iteration. Stops of 6 to 10 sample periods from 56 to 64 samples after the first pilot symbol
catch the mutant, from 52 samples only those of 8 and 10 do, and from 68 samples none does.
All 21 of these stops pass on the RTL. The lane_phase and settings cases, with 0.05 and 0.04
symbol of delay, did not catch it at any of these stops, so the step runs on fullscale_mixed.

The FIFO mutant makes the read side see the write pointer one or three writes out in some
states, so it reads a sample a little early or a little late. Reads are at least four core
cycles apart and samples come every five, so it never reads an entry before it is written,
and no run at the normal rates sees a difference. The write side compares the same faulty
pointer with the read pointer to find the FIFO full. From a write pointer that ends in
binary 11 or 10 it finds it full three or one writes early, which only an overflow shows.

The Booth mutant changes the weights that end in binary 10 by +2 and those that end in 11 by
-1, so a constant changes only at a mu whose weight set gains in total. The registers case
has 0.04 symbol of delay for that reason, which leaves mu at 5 when the block is sent. At a
delay of 0.164 symbol mu settled at 19, where the changes cancel, and the mutant survived.
The delay must stay small, because the first detection of the registers run is made before
any timing correction and needs every pilot soft value at 7. With this pilot the run still
locks at 0.05 symbol, but at 0.055 and 0.06 symbol no pilot is detected at all. The noise-free
samples of the case's first pilot block (``model/channel.py``) show why. The smallest of its 32
centre points is 1,713 LSB at 0.04 symbol and 1,665 at 0.05. At 0.055 and 0.06 the
intersymbol interference takes two of them below the 1,664 that round to a soft value of 7 (the
smallest is 1,640 and 1,616), so the metric stays below the threshold's 224. This is the run's
threshold at work, not a fault.

The stop-rule codewords were found by a search with the reference model over random
inverted symbols at LLRs of ±1 and ±2. About one decode in 20,000 reaches an iteration with
every parity even and a decision changing, all in one lane position.

Four survivors remain on the default draw, the first four rows below. The other three rows
are survivors of the ``--seed 2`` draw on the RTL before the loop, FIFO and reset rework,
which was not run again. The pause run now reads the history down to entry 18, which may
catch the history mutant of that draw.

==========================================  ==================================================
survivor                                    why no test sees it
==========================================  ==================================================
timing error divisor, bit 1 stuck at 0      changes the divisor by 2 in about 420, so e_t by
(default)                                   at most 0.5 %, a few thousandths of a symbol at the
                                            first correction. No port shows the timing
                                            position, and the loop takes the rest out at the
                                            next pilot
LLR product of lane 1, bit 4 stuck at 0     moves the product by 16 in 65,536, which changes an
(default)                                   LLR only when x SCALE lies within 16 of a rounding
                                            point. The symbols the bench can know exactly (a
                                            constant, or a saturated symbol) are multiples of
                                            64 or ±32,767, which never set that bit near a
                                            rounding point
RESYNC acting in two cycles (default)       the second cycle drops the point judged in it, so
                                            the search's refill of 37 centre points ends one
                                            point later. A test needs a pilot block that ends
                                            at the last point of the refill, and the ports do
                                            not give the latency from the COMMAND write to the
                                            loop to that precision
scoreboard pending mark of logical word 7   the mark only matters for a read that must stall.
(default), and of word 27 (``--seed 2``)    An instrumented scratch copy of the decoder over
                                            all fifteen runs, at all three lengths, read word
                                            7 while pending 643 times and word 27 291 times,
                                            every time as the second touch of a diagonal
                                            block, which reads the held word. Neither ever
                                            stalled. Only words 4, 5, 6, 11, 12, 13 and 22 do
FIFO read pause without reset               delays the first read after a reset by three core
(``--seed 2``)                              cycles at most. Samples come every five cycles, so
                                            the loop gets the same samples in the same order a
                                            few cycles late, which no check can see
timing CORDIC turn 3 reversed in the        turns T by 14° too far, which shortens e_t to
timing pass (``--seed 2``)                  cos 14° = 0.97 of its value while T lies along C.
                                            The loop makes up the 3 % at the next pilot
interpolator history entry copied from      the entry is read only while the engine lags after
the wrong neighbour (``--seed 2``)          a large timing step at a first detection, in the
                                            first symbols of the codeword that follows, which
                                            the bench cannot predict
==========================================  ==================================================

What the bench does not cover
-----------------------------

* The decoder is compared bit for bit only with channel LLRs of ±31, ±3, ±2 and ±1 and with
  pass 2 starting from the pass-1 LLRs. Other LLRs are checked for consistency alone. The
  decoder vectors cover the rest.
* The runs of the second bench entry do not count at a release, so a release sees no carrier
  offset above 1e-4 cycle/symbol, no phase step and no stream whose code changes at every
  codeword. The ``codechg`` stream
  stopped after the first frame before the loop took its pilot spacing from the copied code,
  and now locks and decodes all twelve codewords.
* A stale or repeated FIFO entry is mostly not visible at the ports, because the loop
  resynchronizes after any gap longer than thirty core cycles. The FIFO unit bench numbers
  its samples for that. The bench checks the outcome (counts, lock and whole frames
  afterwards), that no sample is dropped around a stream pause or a short sample reset in
  test mode, which is where a wrong pointer comparison makes the FIFO look full, and the drop
  count of two overflows with the core clocks stopped.
* A CTRL, CAPS or LLR write is never placed in the ``clk_reg`` cycle of a codeword start on
  purpose. The ports show that cycle only to within the jitter of the sample FIFO crossing,
  and a CODE change that the loop takes at the wrong start breaks the stream. The settings
  check does accept the combinations the interface specification allows for such a write.
* A write-1-to-clear of IRQ_STATUS.LOCK is not placed on a lock change, and CLEAR_COUNTERS is
  placed only on a SENT increment, not on a DROPPED or FAILED one.
* RESYNC is not placed on a pilot detection, for the reason given with the RESYNC survivor.
* A codeword that completes in the cycle its buffer is released, and a drop in the cycle a
  status word is built, are not placed on purpose. The DROPPED check accepts either frame
  within 300 cycles of a drop.
* After a register reset that withdraws a write response, only the withdrawal is checked.
  The write (LLR with its own value) has no effect that the ports show.
* A locked-receiver write is checked for PILOT only, not for SYNC or LOOP.
* The clear collision assumes that SENT counts a frame at the edge at which IRQ_STATUS.FRAME
  is set. The interface specification took that edge from this run's measurement, so the run
  measures it with two reads and fails if the two differ.
* ``CTRL.CODE`` = 3, the loop gains and ``SYNC.LOSS_COUNT`` are left at their reset values in
  traffic. Only their reset values and access types are checked. The threshold is set in
  the fullscale_mixed and registers runs, and ``SYNC.LOCK_COUNT`` in the registers run.
* Outside the reference decoder run, PASS1_OK with ``ET_EN`` at 0 is not predicted. PHASE is
  checked only for range and against the PHASE register, and the carrier frequency word is
  not checked. Both depend on the loop's quantized phase detector, which ignores a residual
  phase below about 7° (the first step of a soft value at the nominal amplitude), so the bench
  cannot predict them closely.
* Pass lengths are not compared with the plan's measured table, only the frame latency with
  the budget.
* Only 8 lanes are simulated, since the lane count is a parameter the bench cannot set.
* Each case is one noise draw, so miss and false-alarm rates are not measured. A pilot missed
  on air is accepted as a flywheel start, and the run reports how many there were.
* The bench has been run on the RTL only. The gate-level runs of the sign-off command need the
  synthesized netlist and were not made.
* Scan shifting is not simulated. ``scan_en`` stays at 0, ``test_mode`` is 1 only in the
  timing run, and ``scan_out`` is not checked, because the final netlist drives it from the
  stitched chains.

Own checks on the layout
------------------------

The sign-off command leaves some targets to the project. These scripts cover them, and
``make signoff`` runs each on the final layout. Each was seen to fail on a bad input.

==========================  ===================================  ===================================
check                       what it reads                        seen to fail on
==========================  ===================================  ===================================
``make check-clock``        core skew and insertion delay (SRAM  the placed database without a tree:
(scripts/clock_report.tcl)  pins included) and the register      skew 28.8 ns; at the fast corner,
                            tree's window, at the slow corner    back-16's tree with the register
                            on the hand-off SPEF; the register   tree's two delay cells removed
                            tree's window again at the fast      (0.674 to 0.738 ns against the
                            corner on the fast SPEF              core's 0.971 to 1.140 ns)
``make check-trunk``        every segment of every trunk net:    back-3's final database (1,331 long
(scripts/trunk_report.tcl)  layer, width, the rule's width and   stubs, 83 segments touching no pin);
                            spacing; stubs below met3 by their   a copy with one net's rule and
                            reach past the pin                   another's wire removed
``make check-derated``      setup at the slow corner with and    a missing SPEF; a copy with 0.9 ns
(scripts/derated_slack      without the 8% aging derate, and     of uncertainty (-0.178 ns register
.tcl)                       hold at the fast corner, per path    to register)
                            group, with the five worst paths
``make check-views``        each hand-off view read back in a    a LEF and a Liberty with one pin
(scripts/read_views.tcl,    fresh session: LEF and Liberty       renamed; an SDC with a misspelt
scripts/read_gds.py)        against the netlist's ports and the  port; a missing model; a LEF with
                            flat paths, the SDCs against the     an unknown statement; back-3's GDS
                            netlist, the GDS against the LEF     (filler n-well in the keep-out)
``make check-final``        the fixed outline, utilization,      the placed database, before scan
(scripts/check_floorplan    keep-out contents, pin sides and     stitching: every chain fails; a
.tcl, final stage)          layers, macro orientations, scan     floorplan 2,700 um wide: the outline
                            chains and routing layers            items fail
``make check-scan``         a pattern shifted through every      a copy of the final netlist with one
(tests/scan)                chain of the final netlist           scan input tied low: 1 miss
``make check-antenna-gds``  every transistor gate of the final    tests/antenna's long_met3 and
(scripts/gds_antenna.drc,   GDS, the SRAMs' own included: for    diode_met4 cases (ratio 2,555
scripts/antenna_names.tcl)  each layer and cut, its side or cut  against 400); the final GDS of
                            area over the gate area of the net   commit 1e7f38d (run back-31):
                            that the layers up to it form,       three nets over the limit at met3
                            against the technology LEF's limit
                            at that net's diffusion
``make check-xcheck``       no control output unknown after      the RTL before the reset fixes of
(tests/xcheck)              reset, four-state, in Icarus         commit 5374188 (unknown response
                                                                 codes and pilot detection)
the final reports           every driver with loads has          the global-route database, which
(flow/report.tcl)           extracted parasitics                 has no wires: 53,823 drivers
the routing stages          every signal net's wires join all    the final database of run back-2:
(flow/lib/opens.tcl)        its pins in one piece                62 open trunk nets; one net's wire
                                                                 removed: 1 open
==========================  ===================================  ===================================

The routing stages print the trunk report's counts with the same judgement
(``flow/lib/trunk.tcl``), and ``scripts/trunk_report.tcl`` reads it from there: on back-16's
first routed database the report's listing is the same line for line as before the judgement
moved. ``scripts/trunk_causes.tcl`` and ``scripts/tree_levels.tcl`` are reading aids, not
checks; the first stops when there is no wrong segment to sort.

The GDS antenna check reads the drawn layers of the final GDS with KLayout: gates are poly
over diffusion, and a net's diffusion is diffusion outside poly. Each layer from li1 to met5 is
checked on the nets that the layers up to it form, so a driver or a diode counts only from the
layer that joins it, and its ratio is the side area (perimeter times the technology LEF's
thickness) over the net's gate area; each cut's ratio is its area over the gate area. The limit
is the technology LEF's piecewise linear curve at the net's diffusion area. Every transistor
gate over its limit is listed, so a cell input with two transistors is listed twice, and
scripts/antenna_names.tcl names its cell, pin and net from the final database. On run back-31
(the final layout of commit 1e7f38d) it lists net1511 (place13279/A, met3 5,549.5 against
4,512.7), net12516 (place12515/A, 5,307.1 against 4,869.1) and net9505 (_55905_/A, 6,073.5
against 5,581.9). OpenROAD's checker, run on that run's routed database before the ECO rounds
(``5_route.odb``) with the diode's gate area cleared, gives the same three nets with the same
ratios, and none with the kit's value. The check took 30 minutes on that
GDS. On run back-32 (commit d7138cd, the diode's gate area cleared) it lists none.
The small cases in tests/antenna (run by ``make ci``) hold the expected reports of four
generated layouts, among them a diode joined only through met4, which does not count at met3.

The trunk report allows a segment below met3 only as a stub that touches a pin of its net,
directly or through another stub, and reaches at most 1.66 um past the pin shape (one met2
pitch and the rule's met3 pitch) plus half its own width. The drawn spacing between shapes is
not measured, only the rule's. The end-of-life report groups the paths as register to
register, SRAM read capture, SRAM write and address, clock-gate enables, crossings under a
maximum delay, each port budget, the resets and scan, and fails if a path falls in no group.
The SRAM groups are estimates, since the SRAM timing view is typical only.

On the final layout of run back-11 (commit 130042d) the derate, views, floorplan, scan
and four-state checks pass. The clock report fails on the core skew (0.749 ns) and the core
insertion delay (3.860 ns), and the trunk report on 1,653 long stubs and 170 segments off any
pin below met3. On run back-14 (design 3 of the core tree) the clock report passes (skew 0.548
ns, insertion 3.037 ns), the views, floorplan, scan (with the clock gate copies) and four-state
checks pass, the derate check fails on the scan group (-0.632 ns) and the trunk report on 2,485
wrong nets or segments. On run back-15 (release 1.1) every own check passes but the trunk
report (skew 0.544 ns, insertion 3.021 ns, 2,466 wrong nets or segments). Those figures stand
in signoff/pending.

Running
-------

The sign-off command builds and runs the bench from the ``bench`` entry of ``design.json``
(``signoff run signoff/tcr.toml --only design,bench``). To run it by hand from the
repository root, build it with the RTL files of ``design.json`` and the two SRAM models and
clock-gate model of ``tb/models``:

.. code-block:: text

   verilator --binary --timing --assert --top-module tcr_tb -Mdir build/tb/obj \
     <design.json files> tb/models/*.v tb/tcr_tb.sv
   build/tb/obj/Vtcr_tb +test=workload +case=workload_caps +period_ns=12.5

A case is written again with the command in the first line of its files, run from the
repository root.
