Seventh pass to GDS
===================

Run ``back-7`` is ``make signoff`` from an empty build folder on a clean checkout of commit
d129d46, at 8 threads, on the frozen RTL of commit cef86a0. It answers the electrical misses
that kept back-4 and back-6 open, with two ECO rounds that size the drivers of the misses that
extraction shows, a tie cell beside every constant load, and a ``buf_4`` at every port. Before
it, trials on back-6's routed database judged each change of the ECO stage, and trials on the
clock leaves behind the macros judged the clock-pin slew.

Back-6's electrical misses
--------------------------

Back-6 left 17 pins over 0.75 ns at the slow corner on two nets driven by repair buffers. The
ECO round's log names the cause:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

``repair_design`` in the ECO round reads the extracted SPEF for the nets that it finds, but a
net that it changes or makes is judged again with the wire-load model. On back-6 it put
``wire14833`` (a ``buf_6``) into a long net and left ``net14832`` behind it, 1.3 mm of wire,
248 fF and four antenna diodes, at 0.96 ns. Trials on back-6's routed database, each judged on
a new extraction of its result:

====================================================  ===========================
trial                                                 worst transition on the net
====================================================  ===========================
back-6 as routed (one ECO round)                      0.961 ns
second round on extracted wires alone                 0.93 ns (driver one size up)
repair on global-route parasitics                     0.75 ns, once (see below)
``wire14833`` sized by hand to ``buf_8``              0.75 ns
``buf_12``                                            0.63 ns
``buf_16``                                            0.59 ns
====================================================  ===========================

Repair on global-route parasitics was dropped. On a routed database the incremental guides
miss pins (EST-0026, RSZ-0074), so the estimate was far from the wires: setup read
-1.497 ns on global-route parasitics where the extraction of the same database read
+0.322 ns. A full ``global_route`` on the routed database routes nothing (demand 0).

The ECO stage therefore (commits f2d53b8 and d129d46):

* runs two rounds, each on a new extraction in a session of its own; the second round judges
  the nets that the first one made on their wires;
* sizes up the driver of every transition miss over 0.675 ns that the extracted report shows,
  one size a step, until the net is under 0.675 ns (a temporary ``set_max_transition`` of
  0.675 ns finds them: 10% under the limit, since the new cell's own load moves the figure);
* also sizes the drivers of the SRAM pin nets, which it held before (an SRAM data input stayed
  at 0.77 ns on such a net in a trial); only clock nets are excluded;
* in its second round, sizes and repairs hold alone, without ``repair_design``;
* legalizes in three widening windows (20 and 10 um, 100 and 20 um, 500 and 100 um);
* starts the incremental global route before any change (nets made before it got no guide
  and no wire: 8 clock nets in a trial);
* takes the trunk rule off all nets while ``repair_antennas`` reroutes, and puts it back after
  each incremental global route.

On back-6's routed database these two rounds sized 37 drivers in the first round and 6 in the
second, left 0 router markers, 0 open nets and 0 antenna faults, and the sign-off command's
electrical slew items, slack (setup +0.381 ns, hold +0.119 ns), routing and antenna all passed.

Port buffers
------------

That trial's sign-off run still failed ``port_buffers`` in the electrical check: 39 ports with
no buffer of their own, a miss present since back-4 and read only now. The placement stage
had no port buffering step, so flop outputs that also feed a scan input, and inputs into address
decoders, met logic directly. The placement stage now puts a ``sky130_fd_sc_hd__buf_4`` at every
port that switches, with ``test_mode`` unset for that step, before ``repair_design``: 85 inputs
and 76 outputs on back-6's placement, with setup +1.024 ns after detailed placement as before. Left to itself, ``buffer_ports``
chose ``clkdlybuf4s15_1``, a delay cell.

Clock pins behind the macros
----------------------------

Back-6, like back-4, left 196 register clock pins over 150 ps at the typical corner, worst
373.6 ps (read-data and write-data registers in the bands behind the macros, whose leaf buffers
stand in the central band with up to 400 um of wire round the macro). Three ways have been
tried:

1. Back-5 (commit 9c33251): the tree stage moved those leaf buffers into the bands or gave them
   a twin there and split slow leaves. At the tree stage 4 pins stayed over 0.25 ns at the slow
   corner against 117, but the trunk nets rose from 907 to 1,194 and the antenna stage stopped
   (GRT-0183, then DRT-1231; ``2026-12-22-back4.rst``). Its antenna stage was run again with
   the trunk rule off while the global router works and the neighbourhood of the DRT-1231 pin
   rerouted: that passed the pin, but detailed routing held 1,718 markers (1,214 shorts and 499
   spacing, mostly on trunk nets; 59 on ``clknet_2_1_0_clk_core_tap_2_0_net``) for 64 passes
   and was stopped.
2. ECO clock buffers on back-6's routed database (branch ``eco-leaves``): for each leaf whose
   band registers see more than 0.2 ns at the slow corner, a buffer of the leaf's own type amid
   those registers, driving them alone. 31 leaves got one, and the clock pins over 150 ps fell
   from 196 to 60 (worst 315 ps). But a group took registers on both sides of a macro
   (``u_dec.u_pb0.din0_q[27]_reg`` at y = 1,280 um joined a buffer at y = 1,686 um) and the
   ``sb0`` buffer was legalized on the wrong side, so ``port_skew`` for ``clk_core`` at the
   slow corner rose to 0.575 ns against 0.5 ns (13 registers). That trial also found and fixed
   8 new nets without wires, GRT-0273 on 9 nets, GRT-0183 on a new trunk net in the antenna
   repair, and DPL-0036 for a hold buffer within 100 um.
3. ECO clock buffers, one for each leaf and band box (the 15 um strip behind a macro, on its
   die-edge side), at the centroid of that leaf's registers in the box (branch ``candC``), on
   a full ``make signoff`` of that branch (commit ccca5be, the flow of d129d46 with this step
   added, from an empty build folder at 8 threads). 19 leaves got a buffer; the clock pins over
   150 ps fell from 189 to 85 (worst 310 ps), and every electrical slew item passed, but
   ``port_skew`` for ``clk_core`` at the slow corner rose to 0.624 ns against 0.5 ns (14 of
   6,418 port registers, worst ``u_dec.u_cb0.rdata1[4]_reg/CLK`` at 3.765 ns against a mean of
   3.141 ns): the band buffers add one stage of delay that the tree above them does not take
   back. The step is not on the main branch.

Each of the three took the clock pins down and broke another limit (routing, port skew), so
the clock-pin slew stays open with back-7's figure, and the next attempt has to balance the
band buffers inside the tree stage, where the builder can take their delay back.

Run back-7
----------

``make signoff`` ran in one go (09:16 to 12:21, beside the trial above). Global route:
overflow 133, 907 trunk nets, setup -1.705 ns before repair. Detailed route: 0 markers, 0 open
nets; antenna rounds 105, 9, 0. ECO round 1: 108 transition misses on the extracted wires,
35 drivers sized; round 2: 30 misses, 6 drivers sized, 6 cells new or resized, 0 markers,
0 antenna faults. Final, extracted: setup +0.385 ns (slow), hold +0.111 ns (fast).

The sign-off command ended ``SIGNOFF FAIL tcr (not signed off): 27 passed; failed: record;
open: clocks, electrical`` (``record`` against back-4's figures, which the branch still held):

* electrical: 2 pins at 0.7522 ns against 0.75 ns at the slow corner, ``hold14945/X`` and
  ``wire13237/A``, one net (``net14941``) from a hold buffer that the second ECO round put in
  after its sizing step, to a ``buf_12`` repair buffer. Back-4 had 20 pins up to 0.81 ns and
  back-6 17 up to 0.961 ns. The sizing step does not see the nets that the hold repair of the
  same round makes; a check of the new hold buffers' nets on the next extraction is the next
  step;
* clocks: 189 of 7,037 register clock pins over 150 ps at the typical corner, worst 359 ps at
  ``u_dec.u_cb0.rdata1[10]_reg/CLK``.

The own checks: skew 0.581 ns and the register window pass, insertion 3.701 ns fails (back-4
3.607 ns), the trunk report fails (907 trunk nets, 1,601 wrong items), and the derate,
floorplan, scan and four-state checks pass.

Excerpts of back-7
------------------

End-of-life timing (``make check-derated``, extracted SPEF of the final layout; ns):

.. code-block:: text

   group        setup aged   setup fresh   hold (ff)
   reg_to_reg      0.385       1.342        0.111
   sram_read       2.947       3.245        6.345   estimate
   sram_write      9.217       9.561        0.119   estimate
   clock_gate      0.683       1.194        0.459
   crossing        8.850       9.087        -
   tready_in       1.394       1.918        0.483
   scan            0.524       1.046        0.260

Clock report (``make check-clock``):

.. code-block:: text

   PASS core:sram_pins     16 SRAM clock pins among 6434 sinks
   PASS core:skew          0.581 ns (limit 0.6), earliest u_dec.u_pb0.u_macro/clk0 3.121,
                           latest u_dec.u_cb0.rdata1[11]_reg/CLK 3.701
   FAIL core:insertion     3.701 ns (limit 3.5), mean 3.406 ns
   PASS register:insertion 3.288 to 3.358 ns, mean 3.329 ns, against core 3.121 to 3.701 ns

Trunk report (``make check-trunk``): 907 trunk nets (clk_core 850, clk_reg 7, clk_sample 50),
7,165 segments; FAIL, 1,601 wrong nets or segments.

Pictures: doc/images/placed.png (placement density), doc/images/global_route.png (global-route
congestion) and doc/images/routed.png (the routed block), all of back-7. The five worst setup
and hold paths of back-7 were not excerpted here; those of back-4 are in
``2026-12-22-back4.rst``.
