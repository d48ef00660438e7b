Carrier loop near the edge of its range
=======================================

A carrier offset near half a cycle a pilot block with a phase step near 180° between the first
two pilots left the loop in a limit cycle. Two pilots cannot tell such a step from the offset,
the second detection takes part of their phase difference as frequency, and the register-gain
loop then settled about half a cycle a block from the carrier. There the pilot phase errors
alternate near ±180° and give the PI filter no direction, so every other codeword was
derotated 180° off and decoded to its complement with DECODED at 1, to the end of the uplink.

Fault
-----

Port bench case ``edge_step177_n256`` (CTRL 0xB, CAPS 0x22, -1.61e-3 cycle a symbol, 0.464
cycle a block, a 177° step from the second pilot block) on the RTL of commit 2246b32, frames 0
to 29 (D the sent word decoded, C the complement with DECODED 1, a dot lost):

.. code-block:: text

   ..CD.D..CDCDCDC.C.C.C.C.CDC.C.
   CHECK FAILED: FREQUENCY 2557, the carrier's offset is -13506
   CHECK FAILED: frame 8: DECODED 1 with information bits never sent (status 08221908)

The carrier recursion (``model/carrier_recursion.py`` without the step below) gives the same
cycle: errors of ±132° in turn, the frequency alternating between -0.015 and 0.088 cycle a block
around 0.036, which is the offset plus half a cycle.

Mend
----

Commit ce8fcc3 keeps the sign of the last register-gain phase error and whether it was beyond a
quarter cycle. When the next one is also beyond a quarter cycle and of the other sign, the
frequency moves by half a cycle a block towards zero before the fold. A step needs two fresh
such updates, and a missed pilot or a new track clears the held error. The first version took
the second detection's error as the held one and could step again at the next update. In the
recursion that made a new cycle of steps at CARRIER_KP 0 and KI 1 (38 steps in 40 blocks at
n = 128, 0.245 cycle a block, 180°), so the error held at the second detection is not used and
a step clears it. With that, no gain setting of the recursion's sweep (KP 0 to 3, KI 0 to 4,
offsets to ±0.49 cycle a block, steps of 0° to 180°) ended worse than without the step.

Results
-------

``tests/ports/edge_sweep.py`` ran the port bench on 96 noise-free cases (n = 128, 256 and 512,
offsets of ±0.43 to ±0.49 cycle a block, no step or 165°, 172° and 180° between the first two
pilots), on the RTL before and after the mend:

==========================  ====  ====================  ====================  ======================
offsets, cycle a block      runs  last frame lost       complements from      frames lost from 8
                                  (before, after)       frame 4 (before,      (before, after)
                                                        after)
==========================  ====  ====================  ====================  ======================
0.43 to 0.47, no step       18    7, 7                  0, 0                  0 of 384, 0
0.43 to 0.47, step          54    29, 6                 498, 0                684 of 1,152, 0
0.49, no step               6     18, 18                0, 0                  16 of 128, 16
0.49, step                  18    29, 21                200, 0                298 of 384, 14
==========================  ====  ====================  ====================  ======================

Steps of 150° to 180° with ±1.5e-4 cycle a symbol (36 cases) lost no frame before or after.
The unit loop bench and all 14 port bench runs pass. The three edge runs with a step fail
before the mend and pass after it.

What is left
------------

At 0.48 to 0.49 cycle a block the frequency settles within the phase detector's dead zone of the
fold and crosses it now and then, and each crossing puts it nearly a cycle a block from the
carrier inside the codeword, so that codeword is lost. At n = 128 losses went on to frame 18
without a step and 21 with one. The loop notes give these figures and the pending row
``loop_edge_settling`` lists them. A fold with hysteresis would let the loop settle on the
alias one cycle a block away, which no pilot shows, so it was not built. The first frames after
acquisition near the edge (frames 2 and 3) can still decode to their complement.
