Reference model
===============

The reference model is a Python package (``model/``, numpy only) that computes what the
block must produce for a given input, bit for bit wherever the block plan fixes the
arithmetic. It covers the three codes and their encoder, the layered decoder, LLR scaling,
the re-estimator and the two-pass flow of one codeword. A channel generator writes the
uplink that the top-level testbench feeds to ``smp_data``. Three generators turn the model
into files for the testbenches, and the files are kept in ``tests/cases/``.

Modules
-------

==========================  ===================================================================
module                      contents
==========================  ===================================================================
``model/codes.py``          parity-check matrices from the block tables, systematic encoder,
                            syndrome
``model/decoder.py``        layered normalized min-sum decoder with check records and the
                            stop rule, optional trace of the posteriors after each iteration
``model/layout.py``         posterior bank layout at 8 and 16 lanes, 128-bit word format
``model/llr.py``            symbol to channel LLR
``model/reestimator.py``    correlation, vectoring and rotation CORDICs, re-derotation
``model/receiver.py``       two-pass flow of one buffered codeword, caps, status beat fields
``model/channel.py``        matched-filtered BPSK uplink at two samples a symbol
==========================  ===================================================================

Decoder
-------

The decoder model follows the block plan, section *Decoder*, one layer at a time. Each layer
is computed for all M rows at once, which gives the same result as the lanes because every
row of a layer reads the posteriors as they were before the layer.

* Layers run in the order 0, 1, 2, 3. A row's eight edges are taken in block-column order,
  and a diagonal block I + Φ^k gives its identity edge before its circulant edge. This slot
  order only sets the idx field of the record, never a posterior.
* Q is checked against its 9-bit range, and its magnitude is clamped to 31 for the minimum
  search. min1 and min2 start at 31 and idx at slot 0, and min1 is replaced only by a strictly
  smaller magnitude.
* The check record holds norm(min1), norm(min2), idx and the eight signs of R_new, and
  R_old is rebuilt from it. Every R_old is zero in the first iteration of a pass.
* The deltas of the edges that share a column in a layer are summed, and the sum is added
  to the pre-layer posterior and clamped to ±127 once. Outside the diagonal blocks a column
  has one edge per layer, so this is the plain update.
* The stop rule is taken per iteration: every row's parity of the hard decisions it read is
  even, and no written posterior changed its hard decision. With ``et_enable`` the pass ends at
  the first iteration where the rule holds, and without it the pass runs to its cap. The
  converged flag is the rule in the last iteration.

``decode(llr, n, cap, et_enable, trace=True)`` also returns the posteriors after every
iteration. With ``count_saturations=True`` it counts the diagonal writes where clamping after
each delta would have given another posterior, which is how the decoder vectors were chosen
to cover the diagonal rule at the clamp.

The tests hold the vectorized model against a separate edge-by-edge decoder that packs and
unpacks the 32-bit check records, on random, noisy and sign-flipped full-scale inputs at every
code length.

Re-estimator and two-pass flow
------------------------------

The re-estimator model uses Python integers. Shifts of negative values floor, Cr and Ci wrap
at 32 bits, and the phase is taken modulo 65,536. The receiver model loads the pass-1 LLRs
from the buffered I parts, runs pass 1, and runs the re-estimator and pass 2 when pass 1 did
not converge or early termination is off. It reports the information bits of the last pass
and the status fields CODE, PASS1_OK, PASS2_RUN, DECODED, ITER1, ITER2 and PHASE. SEQ,
DROPPED and PILOT_MISSED depend on the sequencer and the loop, so the caller supplies them.
The caps are clamped as at a codeword start:

=========  =============  =============
n          16 lanes       8 lanes
=========  =============  =============
512        9 + 9          4 + 4
256        7 + 7          3 + 3
128        5 + 4          2 + 2
=========  =============  =============

Two properties of the arithmetic are worth knowing when reading results:

* The vectoring CORDIC is within 3 units (0.017 degrees) of atan2 for the correlation sizes
  that real codewords give. The error comes from rounding the angle table and is far below
  the phase noise of the estimate.
* Every row has even weight, so the complement of a codeword is a codeword. A symbol stream
  rotated by about 180 degrees decodes in pass 1 to the inverted word and reports PASS1_OK.
  Only the pilots resolve this ambiguity.

Channel
-------

The generator builds the uplink as idle (noise-only) stretches and transfer frames, each a
pilot block of 32 symbols followed by one codeword with random information bits. The signal
at the matched-filter output is the sum of raised-cosine pulses (roll-off 0.35, transmit and
matched filter together), so the symbol-centre samples carry no intersymbol interference and
have the set amplitude (1,000 LSB by default). Samples are taken at two a symbol.

* Noise is white Gaussian noise passed through the root-raised-cosine filter, so adjacent
  samples are correlated as the hardware sees them. Each of I and Q has the standard
  deviation A / sqrt(2 Es/N0), with Es/N0 = Eb/N0 + 10 log10(1/2). The pilot overhead is not
  counted in Eb/N0.
* The carrier offset (cycles a symbol), the phase and any phase steps are applied to the
  matched-filter output. At the offsets used (below 1e-3 cycles a symbol) the difference from
  a rotation ahead of the filter is far below the noise.
* A timing offset τ delays the symbols by τ symbols. A clock offset of p ppm makes the sample
  clock fast, so the sample spacing is 0.5 / (1 + p 10^-6) symbols.
* I and Q are rounded and saturated to 12 bits.

``ideal_symbols`` takes the samples at the ideal symbol centres and scales them by 16, which
stands in for a loop with perfect timing. With a carrier left in the samples it gives a
codeword with a known phase error.

Decodable Eb/N0
---------------

We decoded 1,000 codewords at each point through the receiver model, from ideal symbol
centres with a 10 degree phase error, the caps at their maxima and early termination on. The
counts are frame errors out of 1,000.

============  =======  =======  =======  =======  =======  =======  =======
lanes, n      2.5 dB   3.0 dB   3.5 dB   4.0 dB   4.5 dB   5.0 dB   6.0 dB
============  =======  =======  =======  =======  =======  =======  =======
16, n = 512   87       3        0
16, n = 256            56       4        1
16, n = 128                              19       3        1
8, n = 512             48       2        0
8, n = 256                      38       7                 0
8, n = 128                               71                5        0
============  =======  =======  =======  =======  =======  =======  =======

At 16 lanes n = 128 had no errors at 5.5 dB. The model tests decode 20 codewords of each
length at 5.0 dB with a 10 degree phase error. The bench cases use 5 dB for n = 512 and
n = 256 and 6 dB for n = 128 and the impairment cases, to leave margin for the loop's own
phase and timing error.

Tests
-----

The tests run from the repository root and take a few seconds::

   python3 -m unittest discover -s tests/model

=======================  ====================================================================
file                     checks
=======================  ====================================================================
``test_codes.py``        parity checks of encoded words, row weights, one row by hand, the
                         layout against hand-worked addresses
``test_decoder.py``      normalization table, the diagonal rule at P = 120, Δ1 = +30,
                         Δ2 = -45 (105, not 82), agreement with the edge-by-edge decoder,
                         stop rule, full-scale saturation over 15 iterations with ET off
``test_reestimator.py``  LLR scaling, both CORDICs over a sweep, removal of a known rotation
``test_receiver.py``     decodable Eb/N0, the two-pass flow, caps and status fields
``test_channel.py``      pulse, pilot order, timing and clock offsets, noise level and
                         correlation, sample format
``test_generated.py``    the files in ``tests/cases/`` match what the generators write now
=======================  ====================================================================

To see that the tests catch a fault, we ran them on a scratch copy of the model with
norm(m) changed to (3m) >> 2. Eight of the 41 tests failed: the normalization table, the
diagonal hand case (messages of 19 and -20 instead of 20 and -21), the full-scale saturation
test (a weight-3 column reached 100 instead of 103), the three comparisons with the
edge-by-edge decoder, and the decoder and re-estimator vector comparisons. A second scratch
copy clamped after each delta in a diagonal block. The hand case failed with 82 instead of
105, and so did the sign-flipped comparison with the edge-by-edge decoder. The decoder vector
generator found no vector that exercises the clamp at n = 512 and stopped with an error, so
the vector comparison ended in an error.

Generated cases
---------------

Each generator writes its files with a first comment line naming itself, so ``$readmemh``
reads them directly. The generators are deterministic, and ``test_generated.py`` fails when a
committed file no longer matches.

``python3 model/make_decoder_vectors.py`` writes ``tests/cases/decoder/``. For each code
length there are seven vectors: one noisy codeword at cap 1, cap 2 and the 16-lane maximum
with ET on, and at the maximum with ET off, a codeword at ±31 with ET off, random LLRs with
half of them at ±31, and a ±31 codeword with 4% of its signs flipped, chosen so that at least
one diagonal write depends on clamping the summed deltas once. ``index.txt`` lists the vector
names. Each vector has these files:

=====================  ==========================================================================
file                   contents
=====================  ==========================================================================
``NAME.llr16.hex``     channel LLRs, one 128-bit physical word a line, addresses 0 to n/16 - 1,
                       position P in bits [8P+7:8P], 16-lane layout
``NAME.post16.hex``    final posteriors, same format
``NAME.iter16.hex``    posteriors after each iteration, iteration 1 first, n/16 lines each
``NAME.llr8.hex``,     the same in the 8-lane layout
``NAME.post8.hex``,
``NAME.iter8.hex``
``NAME.meta.hex``      code, cap, et_enable, iterations, converged, one a line
=====================  ==========================================================================

``python3 model/make_reest_vectors.py`` writes ``tests/cases/reest/``: for n = 512 and 128 at
phase errors of 0, 30, -65 and 140 degrees (Eb/N0 4 dB, SCALE 64, and 96 for the last), the
buffered symbols (I in [31:16], Q in [15:0]), the pass-1 posteriors from the model's own
pass 1, the pass-2 LLRs in both layouts, the re-derotated x2 values in symbol order, and
``NAME.expect.hex`` with n, SCALE, Cr, Ci, φ, c and s as 32-bit two's-complement values. At
140 degrees and n = 512 pass 1 converges to the inverted codeword, so that vector shows the
re-estimator on a converged pass.

``python3 model/make_bench_cases.py`` writes the top-level cases into
``tests/cases/bench/<case>/`` (``samples.hex``, ``frames.hex`` and ``meta.hex``, described in the
generator's docstring). ``--list`` prints the default cases, and ``--case NAME`` with channel
options writes a new one, for example::

   python3 model/make_bench_cases.py --case drift --codes 256 --codewords 6 --ebn0 6 --frequency 3e-4

A case that is to stay in the repository is added to ``DEFAULT_CASES`` in the generator, so
that the generator rewrites it and ``test_generated.py`` checks it. ``--case NAME`` alone
rewrites one of the default cases.

===============  =========================================================================
case             uplink
===============  =========================================================================
n256             6 codewords of n = 256, 5 dB, small carrier and timing offsets
carrier          8 codewords of n = 256, 6 dB, 2e-4 cycles a symbol and a 45 degree phase
                 step at the first pilot symbol of codeword 4 (counting from 0)
timing           8 codewords of n = 256, 6 dB, timing 0.3 symbol and 50 ppm
lock             12 codewords of n = 256, 6 dB, 1e-4 cycles a symbol, timing 0.25 symbol,
                 30 ppm, and 2,200 noise-only symbols before codeword 4
n128_caps        20 back-to-back codewords of n = 128, 6 dB, small offsets, ET off
reset512         7 codewords of n = 512, 7 dB, ET off, CAPS 0x33
resets256        10 codewords of n = 256, 6 dB, ET off
settings         16 noise-free codewords of mixed lengths at 1,900 LSB, -90 degrees and 0.04
                 symbol of delay, with a pilot pattern other than the reset value, for register
                 changes
fullscale_mixed  21 noise-free codewords of mixed lengths at 1,024 LSB and -90 degrees, ET
                 off, with symbols inverted by the testbench
workload_caps    10 back-to-back n = 512 codewords, 5 dB, 5e-5 cycles a symbol, 20 degrees,
                 timing 0.1 symbol, 10 ppm, ET off
lane_phase       5 noise-free n = 512 codewords, timing 0.05 symbol, ET off, codeword symbols
                 turned by +60 and -60 degrees in alternate groups of eight (``--lane-phase``)
stoprule         10 noise-free codewords at 1,024 LSB, ET off, SCALE 8. Codewords 1 to 9 carry
                 all-zero information (``--zero``) with chosen symbols inverted (``--flips``),
                 and 2, 8 and 9 have 512 LSB symbols (``--amplitude-of``)
===============  =========================================================================

Every case starts with 40 noise-only symbols and ends with 40. Bit 4 of each codeword's first
word in ``frames.hex`` tells whether the model decodes that codeword from the same noise at
the ideal symbol centres with no carrier or timing offset. It marks the codewords the bench
can expect to decode with a good loop. It is set for every codeword of the default cases
but three of ``stoprule``, whose inverted symbols are chosen to keep the decoder from
converging.

Not modelled
------------

* The carrier and timing loop, the pilot correlator, lock and loss of lock are not modelled,
  because their fixed-point design is not yet fixed. The top-level bench therefore checks
  decoded payloads against ``frames.hex`` rather than status fields that depend on the loop.
  It must also allow for codewords that start while the loop is still acquiring, and for the
  codewords that start at expected pilot positions during the gap.
* The input FIFO, the sequencer's timing, dropped codewords, back-pressure and the packer are
  not modelled. The status beat's SEQ, DROPPED and PILOT_MISSED fields are left to the bench.
* The decoder model gives no cycle counts or stalls. It fixes only the values in the banks
  after each iteration.
