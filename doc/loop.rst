Carrier and timing loop
=======================

The loop (``tcr_loop``) turns the matched-filtered sample stream into derotated symbols at the
symbol centre, finds the pilot blocks and frames the codewords. Samples come from the input
FIFO at two a symbol, one every five core cycles on average. The chain is:

.. code-block:: text

   samples -> history -> cubic interpolator -> derotator -> half-symbol points
                                 ^                  ^                |
                            timing NCO         carrier NCO       correlator -> decision, framing
                                 ^                  ^                |
                                 +-- loop filters <-- phase and timing errors

The interpolator makes one point every half symbol from the raw samples, and the derotator
turns each point by the carrier phase. Points alternate between symbol centres, which become
symbols, and mid-symbol points, which only feed the timing detector and the search. All loop
corrections are computed once a pilot block by a small serial engine (``tcr_loop_update``).
The points behind a detection are dropped and made again once the corrections are in, so that
the whole codeword is interpolated and derotated with the corrections of the pilot block that
starts it (see `Codeword framing`_). The datapath is time-multiplexed over the four or more
core cycles between points, with one multiplier in the derotator and one for each of I and Q
in the interpolator. Each multiplier is written in radix-4 Booth form, which synthesizes to about two
thirds of the cells of the generic product.

Word lengths
------------

=========================  ==========  ===============================================
quantity                   width       unit or scale
=========================  ==========  ===============================================
input sample I, Q          12 signed   sample LSB
history sample             11 signed   2 sample LSB (the sample LSB dropped)
interpolated point         12 signed   sample LSB, saturated at ±2,047
sine table                 8 unsigned  amplitude 128 with a separate sign, 256 steps a cycle
carrier phase              24          2^-24 cycle
carrier frequency          16 signed   2^-24 cycle a sample (``frequency`` output)
timing position            30 signed   2^-24 sample, integer part 6 bits
timing rate                16 signed   2^-24 sample a point
mu                         6           2^-6 sample
interpolator weight        8 signed    2^-7
symbol I, Q                16 signed   16 times the sample scale, saturated at ±32,767
soft value                 4 signed    4,096 symbol LSB, clipped at ±7
correlations C, T          9 signed    soft-value units
phase error                16          2^-16 cycle
timing error               11 signed   2^-10 symbol
=========================  ==========  ===============================================

At the nominal amplitude (1,000 sample LSB) a symbol is about 16,000 and a soft value about 3.9.
The interpolated point is rounded to one sample LSB before the derotator, because the
matched-filter noise at the highest Eb/N0 we test is still many times that step, and the LLR
scaling reads only the top bits of the symbol.

Derotator
---------

The carrier NCO adds the frequency word to its phase once a point, and the loop filter adds
its phase corrections to the same accumulator. Points are one sample apart to within the
timing rate, so the word stays in cycles a sample, and the small difference is removed by the
pilot corrections like any other phase error. The top 8 bits of the phase address a
quarter-wave table of 64 entries sampled at half-step offsets, so the phase is used with a
constant offset of half a step (0.7°) that the loop removes as well. One 12 x 8 multiplier
makes the four products over four cycles. The sign of the sine or cosine is applied to the
Booth digits.

.. code-block:: text

   y_i = (P_i cos θ + P_q sin θ + 4) >>> 3        P interpolated point, table amplitude 128
   y_q = (P_q cos θ - P_i sin θ + 4) >>> 3        both saturated at ±32,767

The derotator therefore needs at least four cycles between points, which the interpolator
never beats. An assertion in the derotator checks the spacing. When a detection drops the
points in flight (see `Codeword framing`_), the NCO is wound back by one frequency step for
each point that had reached the derotator, one a cycle, so the point made again first gets
the phase the first dropped one had, plus the correction.

Interpolator
------------

The timing NCO holds the time of the next point against the newest sample. Each sample moves
it back by one, and each point issued moves it on by one plus the rate word. A point is issued
when it lies more than one sample in the past, so the four samples around it are in the
history. Its integer part selects the samples a, b, c, d (b and c either side of the point),
and the top 6 fraction bits are mu. The sample is registered once before it enters the
history, so that the history and the NCO count the same samples in the same cycle. The cubic
Lagrange interpolator is computed as a weighted sum:

.. code-block:: text

   y = h_a a + h_b b + h_c c + h_d d
   h_a = -m (m - 1)(m - 2) / 6        h_b = (m + 1)(m - 1)(m - 2) / 2
   h_c = h_b(1 - m)                   h_d = h_a(1 - m)
   m = mu + 1/128

The weights are a table of 128 entries (h_a and h_b at 64 values of mu), times 128 and rounded.
Taking m at the middle of each mu step makes 1 - m the mirrored table index, so h_c and h_d
come from the same table. The h_b entries below mid-range are trimmed by one where needed so
that every set of four weights sums to exactly 128, which keeps the gain flat across mu.

The engine reads one tap a cycle from the history, oldest first, and both I and Q products of
that tap are accumulated in the same cycle with the same weight. The read index steps back by
one each cycle and forward by one when a sample arrives meanwhile. A point takes four cycles of
the engine and leaves it seven cycles after the issue, rounded to one sample LSB.

The history is 24 samples deep, because of the wait at a loop update. A point takes 22 cycles
from its issue to the correlator's decision, so up to five points can be in flight behind the
judged point's neighbour. These are dropped and the NCO is wound back by one point plus the
rate for each. No point is issued while the update engine runs (at most 41 cycles, 11 samples
at the FIFO's closest spacing of four cycles), and a full timing correction can move the
first point 2 samples further back. With the point's own taps and a sample arriving during the
fetch, the deepest read is entry 23. Measured lags in the loop bench reach 14 samples. The
engine then catches up at one point every four cycles against one sample every five, which
takes about 300 cycles, well inside a codeword. An assertion checks the lag against the depth.

We chose the weighted sum over the Farrow form because the Farrow coefficients cost about ten
adders a component, while the weight table is shared by I and Q.

Correlator
----------

The last 63 half-symbol points are kept as soft values. At every point the correlator sums
eight taps a cycle over four cycles:

.. code-block:: text

   C = sum over k of p(k) s(2k)                       k = 0..31
   T = sum over k of d(k) s(2k+2)                     k = 0..30
   p(k) = +1 for pilot bit k at 0, -1 for 1
   d(k) = (p(k+1) - p(k)) / 2                         0, +1 or -1

where s(0) is the newest point and pilot bit 0 is the last pilot symbol. Even taps are points
of the same kind as the newest one, so the same sums serve centre and mid-symbol points. C is
the pilot correlation of the newest point. T is the data-aided Gardner sum of the previous
point, whose mid-symbol points between pilot symbols of opposite sign are now the even taps
one place further on. Both sums therefore read the same nine taps of each group, and T is
ready exactly when the previous point is judged. The taps and the group's pilot bits are
registered ahead of the adder trees, so the multiplexers and the active pilot select are not
in the tree's stage. The detection metric is

.. code-block:: text

   M = max(|Re C|, |Im C|) + min(|Re C|, |Im C|) / 2

which is within 12% of ``|C|`` at any carrier phase. A full pilot block at the nominal amplitude
gives M of about 125. ``SYNC.THRESHOLD`` is in units of 4, so a point passes when
M ≥ 4 THRESHOLD.

We chose max + min/2 over the sum of the two magnitudes because the latter reads up to 41% high
at 45° and so doubles the false alarm rate on data at the same miss rate.

Errors and loop filters
-----------------------

At a detection the engine takes C and T of the last pilot point and runs a 10-step CORDIC in
vectoring mode on C. It keeps the ten turn directions and then turns T through the same ten
steps on the same datapath, divides for the timing error and scales each of the four terms
with a barrel shifter, one term every two cycles. It is busy for about 40 cycles. This
gives

.. code-block:: text

   phase error  e_p = arg C                                 2^-16 cycle
   timing error e_t = Re(T conj C) / |C|^2                  2^-10 symbol, limited to ±1

For the raised-cosine pulse with roll-off 0.35 and the reset pilot pattern, e_t is -τ to within
2% for a sampling delay τ up to half a symbol, so no further scaling is applied. A pattern with
other than 13 sign changes gives a proportionally different timing gain.

The loop filters are proportional-integral and act once a detection. With s = log2(n) + 1
(8, 9 or 10), which stands in for the 2(32 + n) samples between pilot blocks:

.. code-block:: text

   carrier phase     += e_p 2^-CARRIER_KP
   carrier frequency += e_p 2^-(CARRIER_KI + s)
   timing position   += 2 e_t 2^-TIMING_KP            samples
   timing rate       += 2 e_t 2^-(TIMING_KI + s)

Between updates the frequency and the rate stay as they are, so the carrier phase keeps
advancing through the codeword. The gain fields are shifts, 0 meaning a gain of one.

The pilot phase cannot tell carrier frequencies one cycle a pilot block apart. After every
frequency update the carrier frequency is therefore folded into plus or minus half a cycle a
block of the code in force, by adding or subtracting one cycle a block:

=====  =======================  ==============
n      one cycle a block        fold limit
=====  =======================  ==============
128    52,429                   ±26,214
256    29,127                   ±14,563
512    15,420                   ±7,710
=====  =======================  ==============

in units of 2^-24 cycle a sample (2^24 / (2(n + 32))), so the alias one cycle a block away
from the carrier can never hold the loop.

Half a cycle a block from the carrier, the pilot phase errors alternate near ±180° and give the
loop no direction, and the register-gain loop can stay there with every other codeword
derotated 180° off. Such a codeword decodes to its complement with DECODED at 1. The engine
therefore keeps the sign of its last register-gain phase error and whether it was beyond a
quarter cycle. When the next error is also beyond a quarter cycle and of the other sign, the
frequency is moved by half a cycle a block towards zero before the fold. Another step needs two
more such updates, and a missed pilot or a new track clears the held error. With 7° of phase
noise a block an error beyond a quarter cycle is far out in the tail, so tracking never takes
the step.

Acquisition changes the gains twice:

* At the first detection of a track, phase and timing are corrected in full and the
  frequency terms are left alone.
* At the second detection, the carrier phase is corrected in full and the frequency takes a
  fixed gain of 1/4 a block. The timing loop uses its register gains.
* From the third detection on, all four register gains apply, and from the fourth on the
  half-cycle step can act.

The loop acquires and holds carrier offsets up to 0.47 cycle a pilot block, 0.47/(n + 32)
cycle a symbol (8.6e-4 at n = 512). Nearer half a cycle a block, noise carries the frequency
across the fold now and then, and each crossing loses a codeword. An offset beyond half a cycle
a block can lock the loop one cycle a block away, where no codeword decodes. A code change
while locked does the same when the new code's range does not hold the offset, since the next
update folds the frequency for the new code.

We chose the gain of 1/4 at the second detection from the carrier recursion in
``model/carrier_recursion.py`` (phase and frequency PI on the wrapped phase error, the half-cycle
step, the fold and the 2n stand-in for the block length, one step a pilot block). A full
frequency step there takes the whole phase difference between the first two pilots as
frequency, so a phase step near 180° sets the frequency near half a cycle a block. With 7° of
pilot phase noise a block at n = 128, the frequency error after the second detection is 449
rms with 1/4 against 1,787 with the full step, and the 99.9% pilot phase error in the next three
blocks 36° against 60°. The price is a slower start on a large offset. An offset of 2e-4 cycle
a symbol at n = 512 leaves up to 34° of phase error in the first four codewords, against 3° with
the full step.

The same recursion, noise-free, gives at most two bad codewords (error above 80°) after steps of
150° to 180° with an offset of ±1.5e-4 cycle a symbol, at every n. The port bench's noise-free
runs near the edge of the range (``tests/ports/edge_sweep.py`` at n = 128, 256 and 512, no step
or a step of 165° to 180° between the first two pilots) give these results on the RTL:

=============================  ====  ===========================  ===========================
offset, cycle a block          runs  last codeword lost, 0-based  complements from codeword 4
=============================  ====  ===========================  ===========================
0.43 to 0.47, no step          18    7                            0
0.43 to 0.47, step             54    6                            0
=============================  ====  ===========================  ===========================

Codewords 2 and 3 (0-based) can decode to their complement. Near the edge of the range the phase error
across them can pass 180° before the frequency has settled, and two pilots cannot tell a step
near 180° from an offset of half a cycle a block, so only later pilots resolve it.

With the reset gains (phase 1/2, frequency 1/4 a block) the carrier loop poles are at a radius
of 0.71 a block. With 7° of phase noise a block (32 pilot symbols at Es/N0 = 0 dB) the recursion
gives 4.8° rms of carrier phase error at the codeword starts in tracking, and no half-cycle
step in 660,000 blocks.

Search and lock
---------------

Each point is judged one point later, when its neighbour's metric is known.

* **Search.** With no track, a point is a detection when M passes the threshold and is a peak
  against both neighbours, which are half a symbol away. A detection on a mid-symbol point
  swaps the roles of centre and mid-symbol points, which moves the symbol grid by half a symbol.
* **Track.** A detection starts a codeword and a track. From then on the correlator is judged
  only at the expected position, the centre point 32 + n symbols after the previous pilot
  end. A detection there counts towards lock and a miss drops the track, so the search resumes.
  A data word that looks like the pilot cannot displace a track.
* **Lock.** ``LOCK_COUNT`` detections in a row, each at the expected position, set ``locked``.
* **Flywheel.** While locked, a miss at the expected position still starts a codeword there,
  with ``cw_pilot_missed``. The loop filters are not updated on a miss.
* **Loss.** ``LOSS_COUNT`` misses in a row clear ``locked`` and the track. The miss that
  loses lock starts no codeword.
* **Resync.** ``resync`` clears lock and track, abandons the codeword in progress and sets
  both frequency terms to zero.
* **Stream loss.** Thirty core cycles in which no sample leaves the FIFO act as a resync that
  keeps the frequency terms. ``samples_lost``, raised by the FIFO for one or more cycles when
  samples were dropped, restarts the loop in exactly the same way.
* **Refill.** The sample and soft-value histories are not reset. After a core reset, a resync
  or a stream loss, no search detection is taken until 37 centre points have arrived, which
  refills the 63 soft values behind the judged point and its two neighbours, and the samples
  behind their first points. Until then stale or power-up contents could give a false
  detection. A pilot block needs 64 points in the window anyway, so only a block that ends in
  the first 37 symbols is lost.

While unlocked, the pilot pattern, the sync settings and the gains are the live register
values. Every pilot position (detection, or expected position while locked) copies them
together with the code, and while locked the copy is used. The expected position of a track
always comes from the code copied at its last pilot position, which is the code of the
codeword that pilot started, so a code written in mid-codeword never moves the next pilot.
The frequency step and the fold at the second detection are still scaled by the live code
while unlocked, so a code written between the first two detections scales that one step for
the wrong length.

We added the track to the plan's rule of searching at every symbol while unlocked. At the
reset threshold a 32-symbol correlation over random data passes about once in 2,000 points
at Es/N0 = 0 dB, so roughly every other block holds a false detection. Without the track such
a detection would restart the lock count between two true pilots.

Codeword framing
----------------

A detection at point t makes the next centre point the first codeword symbol. The decision
on t comes when its neighbour t + 1 leaves the correlator, and by then points from t + 2 on
are in flight. A detection that starts a loop update drops them before they are judged, so
they make no symbol, no symbol count, no centre and mid-symbol toggle and no metric shift.
Both NCOs are wound back by the dropped points, and no point is issued until the update
engine has applied every correction. The first codeword symbol is then made from the history
with the new phase, frequency, timing position and rate. A dropped point can already be in
the correlator's soft history, where it stays, because the next pilot decision is at least
160 symbols away and a restart waits for 37 centre points. A flywheel codeword starts no
update and drops nothing.

``cw_start`` is raised two cycles after the decision, and at least three cycles before the
first ``sym_valid``. After an update the first ``sym_valid`` comes 62 to 65 cycles after the
decision, and the symbols then come every eight cycles until the interpolator has caught up.
When a codeword is still open at a new start or at a resync, ``cw_abort`` is raised for one
cycle, one cycle before the ``cw_start`` that replaces it. The codeword length
comes from the code copied at its start. No codeword starts while ``enable`` is 0, and one that
has started runs to its end.

``locked``, ``lock_event`` and ``frequency`` cross to the register domain and are cleared
by ``clear_n``. ``lock_event`` is high for exactly two cycles after each change of the lock
state. It is made from the lock state and its delayed copy, which the core reset clears
together, so a reset raises no event.

Reset values
------------

===================  =====  ===================================================
field                value  meaning
===================  =====  ===================================================
SYNC.THRESHOLD       25     M ≥ 100, 0.8 of the nominal pilot metric
SYNC.LOCK_COUNT      2      lock at the second detection in a row
SYNC.LOSS_COUNT      3      loss at the third miss in a row
LOOP.CARRIER_KP      1      phase gain 1/2
LOOP.CARRIER_KI      2      frequency gain 1/4 a block
LOOP.TIMING_KP       2      timing phase gain 1/4
LOOP.TIMING_KI       4      timing rate gain 1/16 a block
===================  =====  ===================================================

This makes SYNC 0x3219 and LOOP 0x4221. At the threshold and Es/N0 = 0 dB (Eb/N0 = 3 dB at
rate 1/2) a simulation of the soft correlator missed 2% of pilot blocks at a random carrier
phase and passed 5 x 10^-4 of data points.

A first detection corrects the timing position but not the rate, so with a sample clock offset
the rate integrator takes the first codewords to settle. The port bench's runs with a clock
offset (``tests/ports/clock_sweep.py`` on the RTL of commit ``ce8fcc3``: n = 512, Eb/N0 4 dB,
no carrier offset, eight runs of 28 codewords at each point) give these losses:

==========  ==========  ======================  ======================
offset      LOOP        codewords lost of 224   lost from codeword 8 on
==========  ==========  ======================  ======================
0           0x4221      2                       1
+70, -70    0x4221      2, 1                    0, 0
+100, -100  0x4221      5, 2                    0, 0
+100, -100  0x2221      7, 2                    4, 0
+300, -300  0x4221      65, 79                  25, 39
+300, -300  0x2221      25, 30                  9, 10
==========  ==========  ======================  ======================

Within the ±100 ppm of the uplink format the reset gains lose codewords only before codeword 8,
and hardly more than with no offset. At 300 ppm the sampling point drifts about 0.16 symbol a
block until the rate has settled, and a TIMING_KI of 2 (LOOP 0x2221) loses about 40% as many
codewords, but it gains nothing within ±100 ppm, so the reset value stays.

Verification
------------

The unit benches are ``tests/loop/run.sh`` and ``tests/fifo/run.sh``. The loop bench feeds a
sample stream with one sample every five cycles (four or six now and then) and compares the
hard decisions of every locked codeword with the transmitted bits. It checks lock by the end
of the third pilot block, the symbol count of every codeword, frame order, the two-cycle lock
event, loss of lock on a noise gap and a resync in mid-stream. Its streams are in
``tests/cases/loop`` and are written by ``model/make_loop_cases.py`` with the project's channel
model. Every stream starts with 57 random data symbols ahead of the first pilot block, and the
codewords are LDPC codewords of random information.

==================================  ======  =========  ===========  ==================================
stream                              n       lock at    errors       note
==================================  ======  =========  ===========  ==================================
no noise, 1.5e-4 cycle/symbol       512     2nd block  0 / 2,560
Eb/N0 4 dB, -2e-4, τ = 0.45         512     2nd block  7.1%         ideal BPSK 5.6%
Eb/N0 3 dB, 2e-4                    128     2nd block  7.7%         ideal BPSK 7.9%
Eb/N0 6 dB, noise gap of 4 blocks   512     2nd block  2.9%         lock lost in the gap, regained
Eb/N0 4 dB, resync at sample 4,000  512     2nd block  7.0%         relocked at the 2nd block after it
==================================  ======  =========  ===========  ==================================

Every stream has a random carrier phase and a clock offset of 20 to 50 ppm. The limits in the
bench are 0 errors for the clean stream and 13% (15% at n = 128) for the others. The
earlier fixed-point design (Farrow interpolator, 12-bit derotated samples) gave 0, 310, 198,
73 and 164 errors on the same streams, in the order of the table. The FIFO bench checks a steady
stream, overflow with a slow core clock, and a core reset and a sample reset each alone in
mid-stream, with every sample numbered so that a stale or repeated entry shows.

The FIFO bench also lets ``core_rst_n`` fall 0.3, 0.8, 2.5, 12, 31 and 55 ns before a sample
edge with SAMPLE_DROPS.SAMPLES at 255 and a sample at every edge. Every sample from that edge
on must then be taken after the release or counted, once, and a sample at an edge within 1 ns
of the fall may go either way. A second reset follows each, and its count must go on exactly
from the first. The binary count and its Gray copy must agree at every sample edge. Zero-delay
simulation cannot show a metastable load, so the bench checks the structure instead:
``tcr_in_fifo.drop`` may change only at ``clk_sample`` edges and ``tcr_in_fifo.sample_valid``
only at ``clk_core`` edges, also when either reset falls between edges. The bench drops each
reset while ``sample_valid`` is 1 to see the second.
