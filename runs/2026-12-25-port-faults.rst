Faults at the ports, run back-23
================================

Directed tests at the block's ports showed four faults in the RTL frozen at commit cef86a0
(release 1.2). This record gives each fault, its cause and mend, the tests that now cover it,
the review of the loop change, and run back-23, ``make signoff`` on the mended RTL.

The four faults
---------------

* **First codeword symbols at the old carrier phase.** The serial update engine delivered a
  pilot's carrier correction about 36 core cycles after the detection, and its timing
  correction three cycles later, while the framing started the codeword at the next centre
  point at once. The interpolator's history still held samples derotated at the old phase, so
  symbols 0 to about 6 of every codeword left the loop with the corrections of the pilot
  before. At 180° from the NCO's reset phase the first frame came out as 0xFF110800 (n = 128),
  not decoded. The interpolator now works on raw samples (24 deep) and the derotator turns
  each point. At a detection that starts an update the points already issued behind the judged
  point's neighbour (up to five) are discarded, both NCOs are wound back by their count, and
  no point is issued until the update engine, now with a barrel shifter and busy 41 cycles,
  has applied its corrections. The interpolator then catches up from the deeper history.
* **Sample reset keeping a slipped grid.** The loop learnt of lost samples only from its
  30-cycle stream watchdog, which a legal sample reset (two clk_sample edges, 25 to 31 core
  cycles of gap) seldom trips, so the loop kept its track two symbols off, started flywheel
  codewords there and decoded some of them to words never sent. The FIFO now raises
  ``samples_lost`` while its read side's synchronous clear acts and for every dropped sample
  (through a synchronizer from the sample domain), and the loop restarts on it as on a stream
  loss, keeping its frequency.
* **Alias lock after a phase step.** The full frequency step at the second detection took a
  180° phase step between the first two pilots as half a cycle a block of frequency, and the
  loop settled one cycle a block off (FREQUENCY 27,879 against -1,229), locked, with no
  codeword decoded. The frequency term is now folded into half a cycle a pilot block of the
  code in force at every update, and the second detection takes a frequency gain of 1/4
  (doc/loop.rst gives the simulation that chose it). The same step had turned pilot phase
  noise into frequency error (the former pending row ``loop_acquisition``).
* **Drop count split by a core reset.** The write side's asynchronously asserted reset
  qualified ``drop``, the load enable of the drop counter and its Gray copy, which the core
  reset does not clear, so a core reset between clk_sample edges changed the enable between
  edges. The decision now passes a two-flop synchronizer before the counter, so every bit
  takes it at the same edge (the count lags the sample by two edges), and the FIFO's read
  side is cleared on a clk_core edge for a sample reset, so ``sample_valid`` and the samples
  into the loop change only at core edges. The same cause stood at the loop's, sequencer's and
  packer's outputs to the register domain and at the register file's configuration writes;
  each now takes the reset-cleared value through one resolving register, and the reset
  entries of signoff/tcr.toml give the reason for every register that a reset reaches without
  clearing it.

Tests
-----

The port bench (tests/ports, eight runs for the faults and two for mutants) and four checks in
the FIFO bench were written from the specification by an engineer who had not written the RTL,
and every one failed on the frozen RTL:

.. code-block:: text

   first_n128           frame 0: status ff110800 expected SEQ 0, PASS1_OK, PASS2_RUN, DECODED, ITER 1 and 1
   sample_reset_n256    frame 6: DECODED 1 with information bits never sent (status 00035506)
   step180_n256         FREQUENCY 27876, the carrier's offset is -1258
   tb_fifo              drop enable moved between sample edges 14 times, sample_valid between core edges 1 times

On the mended RTL the port bench passes 10 of 10 and the FIFO bench passes. Two of the FIFO
bench's checks were corrected at integration, since they read the count before its documented
two-edge lag and flagged changes under the reset that also clears their loads; they still fail
on the frozen FIFO. The sign-off command's mutant draw on the mended RTL left six survivors;
the port bench's runs ``pause_n128`` and ``overflow_n128`` catch the two new ones (a history
entry loaded from the wrong neighbour, a Gray bit of the write pointer stuck at 0), so 26 of 30
are caught, but 24 of 30 by the main bench alone, which is what binds at a release.

Review
------

A reviewer who had not written the loop change worked cases through it (doc/design_review.rst,
"Loop review"): no fault in the discard, wind-back and catch-up logic, the deepest history read
17 of 24 entries, the update engine busy 41 cycles. Two findings stay open in signoff/pending,
the timing rate at 300 ppm (``loop_timing_rate``, also true of release 1.2's loop) and a code
change while locked beyond the new code's carrier range (``loop_code_change``); the third, the
lead of ``cw_start`` at a flywheel codeword, corrected the loop notes.

Runs back-23 and back-24
------------------------

Back-23 is ``make signoff`` at 12 threads from an empty build folder on a clean checkout of
commit 796ad2b. Synthesis gave 47,440 logic cells (44,938 at the freeze) and 362,157 um² of
cells, 46.4% of the core with the macros at the floorplan (scripts/check_floorplan.tcl holds it
within 0.5 points of 46%). The tree stage built 78 delay cells and ended at +0.039 ns of setup;
global routing had no overflow and -1.340 ns (placement estimates of the routed wires, as in
earlier runs); the trunk route left 19 markers on 7 trunk nets (33 on 11 in back-22), and the
trunk report counted 31 wrong segments after detailed routing (back-22: 67 on the final
layout). The antenna stage then stopped on one marker pair:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_symbuf.u_sb1.u_macro net:net11423
     bbox = (742.4800, 409.1700) - (742.7900, 409.2000) on Layer met3
   violation type: Metal Spacing
     srcs: net:net11423
     bbox = (742.7900, 408.6000) - (743.1000, 408.8700) on Layer met3
   FLOW-ERROR: 4 router markers, see build/tcr/5_route.drc

net11423 joins SB1's read address pin addr1[6] (met3, 742.04 to 743.10 by 408.22 to 408.60 um,
on the macro's east edge) to place11423, a buf_2 that repair put in at placement about 8 um
east and 4 um north of the pin. The router reaches the pin from above, 0.27 um from its top
edge and 0.03 um short of the macro's met3 obstruction, and leaves the same two markers after
the detailed route (``5_2_route.rpt``: router markers 2) and after every antenna round.

The antenna stage now routes the nets that left markers again (commit 3a68028), and at a
second try also the nets with a pin within 10 um of a marker, held trunk nets aside (commit
269b106). Back-23 continued from its global route at 8 threads on 269b106, and back-24,
``make signoff`` at 6 threads from an empty build folder on a clean checkout of 3a68028, moved
to 269b106 during global routing (the change adds a procedure that only the antenna stage
calls), both came to the same figures at every stage and stopped at the same place: the same
two markers, at the same coordinates, after the net alone and after the net with its ten
neighbours had been routed again.

The held trunk wire of tap 137 (``clk_core_tap_137_net``), one of the pin's neighbours within
10 um, was the cause: on back-24's failed database, net11423 and that trunk net routed with the
other nets left no marker (experiment exp1, 6 threads, ``EXP markers 0``). At the second try the
antenna stage now sends a held trunk net with a pin within 10 um of a marker to the route of the
other nets, as the trunk route does with a net it cannot finish (commit dd59b20). That try as
committed, with the marked net, its ten neighbours and tap 137's trunk net routed again, left no
marker and no antenna violation on the same database (exp2, 3 threads). Run back-25,
``make signoff`` at 12 threads from an empty build folder on a clean checkout of dd59b20, came to
the same figures up to the antenna stage, where the second try stopped the router:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net clk_core_tap_137_net
   FLOW-ERROR: detailed_route: DRT-0218

The session that routed tap 137's net with the other nets had held it in its earlier routes,
while exp2 had read the database afresh. A held trunk net sent to the other nets at the second
try is now routed in a new session, from the database that the try writes (commit f321eec).
Back-25 was continued from its antenna stage on f321eec at 12 threads. The second try then sent
tap 137's net to a new session, and the stage ended clean:

.. code-block:: text

   antenna violations after detailed routing 0
   router markers 0
   open nets 0
   trunk segments after the antenna rounds: 374 nets, 10288 segments, ... 38 wrong nets or segments

ECO round 1 then stopped on its legalization check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    u_dec.u_writeback.g_hold\[1\].u_gate.u_cell_copy526 (sky130_fd_sc_hd__sdlclkp_4) overlaps
    TAP_TAPCELL_ROW_368_20572 (sky130_fd_sc_hd__tapvpwrvgnd_1)
   FLOW-ERROR: check_placement: 2 placement errors

The round sized that gate copy up to sdlclkp_4 for transition and kept it in place, as it keeps
every cell on a held trunk net (flow/eco_edit.tcl), and the wider cell covers the tap beside it.
The mend, a size-up only where the larger cell fits in place, or a resized trunk-net cell left
free to move since its trunk net is routed again in the round's trunk session, is not made yet.
So the final layout, the sign-off command's layout and timing checks and the own checks of the
mended RTL are still to come. The mend and the runs after it are in ``2026-12-25-mended-layout.rst``.
