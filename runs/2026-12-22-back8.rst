Eighth pass to GDS, and the clock pins behind the macros
========================================================

Run ``back-8`` is ``make signoff`` from an empty build folder on a clean checkout of commit
6aedfd1, at 8 threads, on the frozen RTL of commit cef86a0. It answers back-7's last
electrical miss. Before it, the ECO stage was tried on a copy of back-7's routed database (the
flow is deterministic at a fixed thread count: this session's rebuild of d129d46 to the routed
database gave back-7's figures to the picosecond, overflow 133 and setup -1.705 ns at global
route). A fourth attempt at the clock pins behind the macros was tried the same way, and is
run ``back-9``.

Back-7's electrical miss
------------------------

Back-7 left 2 pins at 0.7522 ns on ``net14941``, driven by ``hold14945``. Read on the
database of back-7's first ECO round with the second round's extraction:

.. code-block:: text

   hold14945 sky130_fd_sc_hd__dlygate4sd3_1
   wire13237/A    0.68    0.75   -0.08 (VIOLATED)
   hold14945/X    0.68    0.75   -0.08 (VIOLATED)

The hold buffer is a ``dlygate4sd3_1``, put in by the first round's hold repair. The second
round saw its net over the 0.675 ns target, but the family has one size alone, so the sizing
step passed it by without a word. Commit 6aedfd1:

* in each round, a driver with no larger size, or still over the target at its largest,
  gets a ``buf_16`` beside it that drives the net (SRAM pin nets stay held); the round's
  report lists each one;
* a third round, on a new extraction, sizes alone, with no hold repair, so that the nets that
  the second round's hold repair makes are judged on their wires.

On back-7's routed database (its first round, then rounds 2 and 3 of this flow) the second
round put a ``buf_16`` after ``hold14945`` and after three ``sdfxtp_4`` read-data registers of
``pb1`` and ``pb2`` (0.690 to 0.729 ns), the third sized three drivers, and ``signoff run
--only timing`` passed every electrical item (setup +0.388 ns, hold +0.111 ns).

Run back-8
----------

``make signoff`` ran in one go (20:12 to 21:40, beside the trial below). A first launch at
19:10 was stopped in its third ECO round by a stop command meant for that trial, and was
started again from an empty folder. Global route as
back-7: overflow 133, 907 trunk nets, setup -1.705 ns before repair. Detailed route: 0
markers, 0 open nets. ECO rounds on extracted wires (transition misses at 0.675 ns):

=====  =========  ======  ==============  ==============  =======  ======  ========
round  misses     sized   ``buf_16`` put  cells changed   markers  opens   antennas
=====  =========  ======  ==============  ==============  =======  ======  ========
1      108        35      6               62              0        0       0
2      34         7       2               10              0        0       0
3      1          1       0               1               0        0       0
=====  =========  ======  ==============  ==============  =======  ======  ========

The sign-off command ended ``SIGNOFF OPEN tcr (not signed off): 29 passed; open: clocks; not
applicable: frozen, rebuilt, levels, faults``. Electrical passes: no pin over 0.75 ns. Open is
the clock-pin slew: 182 of 7,037 register clock pins over 150 ps at the typical corner, worst
388 ps at ``u_dec.u_pb1.rdata1[17]_reg/CLK``.

The own checks: skew 0.587 ns and the register window pass, insertion 3.705 ns fails, the
trunk report fails (907 nets, 7,164 segments, 1,603 wrong items: 1,498 long stubs, 105
segments off any pin), and the derate, hand-off read-back (netlist, LEF, three Liberty models,
both SDCs, GDS), floorplan, scan (8 chains, 4,408 shift cycles, 0 misses) and four-state
(1,115 samples of 12 control outputs, 0 misses) checks pass.

Excerpts of back-8
------------------

End-of-life timing (``make check-derated``, extracted SPEF of the final layout; ns):

.. code-block:: text

                  setup, aged (ss, 8% aging)   setup, fresh (ss)    hold (ff)
   group             WNS        TNS              WNS                WNS
   reg_to_reg      0.390      0.000            1.347              0.111
   sram_read       2.962      0.000            3.260              6.346   estimate
   sram_write      9.236      0.000            9.579              0.117   estimate
   clock_gate      0.671      0.000            1.180              0.459
   crossing        8.850      0.000            9.087              -
   tready_in       1.396      0.000            1.918              0.483
   scan            0.523      0.000            1.043              0.262
   Worst setup slack of the whole design 0.390 ns aged, 1.043 ns fresh.

Five worst setup paths at the slow corner with the derate, and five worst hold paths at the
fast corner (``build/tcr/derated_slack.rpt``, slack in ns):

.. code-block:: text

   setup 0.390  u_loop.u_correlator.tap_bits[0]_reg -> u_loop.u_correlator.group_timing_i[6]_reg
   setup 0.523  scan_en -> u_fifo.g_entry[7].data[10]_reg
   setup 0.524  scan_en -> u_fifo.g_entry[10].data[8]_reg
   setup 0.524  scan_en -> u_fifo.g_entry[6].data[10]_reg
   setup 0.524  scan_en -> u_fifo.g_entry[7].data[23]_reg
   hold  0.111  u_loop.u_correlator.held_i[3]_reg -> u_loop.u_interpolator.y_i[7]_reg
   hold  0.114  u_loop.sym_data[24]_reg -> u_symbuf.u_sb1.din0_q[24]_reg
   hold  0.117  u_dec.u_pb2.din0_q[31]_reg -> u_dec.u_pb2.u_macro       estimate
   hold  0.118  u_loop.u_correlator.held_i[2]_reg -> u_loop.u_interpolator.sum_q[0]_reg
   hold  0.119  u_dec.u_pb2.din0_q[27]_reg -> u_dec.u_pb2.u_macro       estimate

Clock report (``make check-clock``):

.. code-block:: text

   PASS core:sram_pins               16 SRAM clock pins among 6434 sinks
   PASS core:skew                    0.587 ns (limit 0.6), earliest u_dec.u_pb0.u_macro/clk0 3.118,
                                     latest u_dec.u_cb0.rdata1[11]_reg/CLK 3.705
   FAIL core:insertion               3.705 ns (limit 3.5), mean 3.407 ns
   PASS register:insertion           3.288 to 3.358 ns, mean 3.329 ns, against core 3.118 to 3.705 ns
   INFO clk_sample 1.801 to 3.155 ns, skew 1.354 ns

Trunk report (``make check-trunk``):

.. code-block:: text

   trunk_report: 907 trunk nets (clk_core 850, clk_reg 7, clk_sample 50), 7164 segments
     met1    2105 segments     3246.0 um
     met2    2023 segments     4366.2 um
     met3    2263 segments    45006.6 um
     met4     773 segments    31110.1 um
     verdicts: long_stub 1498, stub 2525, trunk 3036, no_pin 105
   trunk_report: FAIL, 1603 wrong nets or segments

Clock pins behind the macros: a fourth attempt
----------------------------------------------

Back-7's typical-corner list of the 189 pins over 150 ps, read against the database, puts
every one on 22 leaf nets of ``clk_core``, each driven by a ``clkbuf_16`` of the tree's fourth
level that stands on another side of a macro row than its registers, for example:

.. code-block:: text

   clknet_4_14__leaf_clk_core_tap_1_2_net  driver (794, 1360) in the channel west of pb0,
       15 sinks at x 1136 to 1288, y 1670 to 1703 (behind pb0), 15 over 150 ps
   clknet_4_3__leaf_clk_core_tap_1_0_net   driver (1315, 65) behind the south row,
       14 sinks at y 468 to 473 (central band), 13 over
   clknet_4_9__leaf_clk_core_tap_0_2_net   driver (237, 1213), 11 sinks within 150 um and one
       at (374, 1689) behind sb0, which takes all 12 over

At the slow corner these pins read 0.24 to 0.59 ns, while no other register clock pin reads
over 0.242 ns. The builder clusters sinks by distance alone, across the macros.

Round 0 of the ECO stage (commit 052d869, ``band_twins`` in flow/lib/clock.tcl) gives each such
group of sinks its own copy of the leaf buffer, amid them, driven from the same net as the leaf
buffer: the long wire then belongs to the trunk above, at double width, and the sinks keep the
number of stages that the tree balanced (trial C added one after the leaf, and the port skew
broke). A leaf net is taken when a register clock pin on it reads over 0.20 ns at the slow
corner on the round's extraction and its sinks lie on another side of the macro rows than its
driver (behind the north or the south row, in a channel, or in the central band); groups
within 100 um of each other share one copy; a leaf buffer left with no sink is removed.

First trial, on back-7's routed database with all four rounds: 27 copies and 165 pins moved,
but four leaves hang from a balancing delay cell (``clock_delay``, a ``clkdlybuf4s15_1``),
which then drove the long wire: 3.58 ns of transition, hold -2.741 ns. Stopped after round 1.

Second trial, the delay cells above a leaf copied with it: 27 copies, 23 leaf buffers and delay
cells removed, 0 markers, 0 open nets, 0 antenna faults after every round. ``signoff run
--only timing``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed        setup +0.250 ns, hold +0.005 ns
   FAIL  clocks       21 of 23 items passed
         fail port_skew/func/ss_100C_1v60/clk_core: 0.84104 ns (at most 0.5),
              u_symbuf.u_sb0.rdata1[31]_reg/CLK at 3.972, mean 3.131; 5 of 6418 port registers over

No register clock pin was over 150 ps at the typical corner. The five late registers hang
from ``band_twin_24``, whose ``clkbuf_1`` copy drove its 4 um neighbour through 174 um of
trunk wire (the band behind sb0 is full, and the trunk rule takes met3 and met4): 1.028 ns
there. The delay cells are therefore copied one size up (``clkbuf_2``, ``clkdlybuf4s15_2``),
and run back-9 builds commit 052d869 from an empty folder. Hold at +0.005 ns is on the SRAM
data inputs of pb2 (estimates), whose launching registers now see their clock 0.1 to 0.3 ns
earlier; the ECO rounds hold the SRAM pin nets, so hold repair leaves them (RSZ-0064).

Run back-9
----------

``make signoff`` from an empty build folder on a clean checkout of commit 052d869 (back-8's
flow with ECO round 0 and the delay copies one size up), at 8 threads, 21:03 to 22:55, beside
back-8's record run. Round 0: 27 twins, 165 clock pins moved, 23 leaf buffers and delay cells
removed, 920 trunk nets (907 before), 0 markers, 0 open nets. Rounds 1 to 3: 76, 6 and 1
transition misses, 0 markers, 0 opens, 0 antenna faults after each.

The sign-off command ended ``SIGNOFF FAIL tcr (not signed off): 29 passed; failed:
electrical``. For the first time the clock items pass, all 22: no register clock pin over
150 ps at the typical corner (worst 146.6 ps), and the port skew of ``clk_core`` 0.471 ns
against 0.5 ns at the slow corner (``u_symbuf.u_sb0.rdata1[31]_reg``). Setup +0.256 ns, hold
+0.015 ns (slow corner, an SRAM data input of pb2, an estimate). Failed is one SRAM output,
``u_dec.u_pb1.u_macro/dout1[29]``, at 64.25 fF against 27.56 fF at the slow corner:

.. code-block:: text

   net u_dec.u_pb1.dout1[29]         back-8                     back-9
     ANTENNA_316 (diode)             (1684.1, 1691.8)           (1706.1, 1689.1)
     _45745_ nand2_1 B               (1674.4, 1689.1)           (1674.4, 1689.1)
     wire                            31.7 um                    329.6 um, 264.9 um of it met1

``band_twin_12`` went amid the SRAM pin cells behind pb1; legalization, which held the pin
cells and drivers but not the antenna diodes on those nets, pushed the diode 22 um aside, and
the net, routed again in the full band, took 330 um. Commit 73ba68c locks every unchanged cell
on an SRAM pin net in the ECO rounds' legalization (with the band twins alone), and run back-10
builds it.

The own checks on back-9: core skew 0.841 ns against 0.6 ns fails (back-8 0.587 ns), from
3.068 ns at ``u_dec.u_cb0.csb1_q_reg`` to 3.909 ns at ``u_symbuf.u_sb0.rdata1[31]_reg``; the
insertion delay is 3.909 ns (back-8 3.705 ns); the trunk report reads 920 nets, 7,633
segments and 1,849 wrong items (1,669 long stubs, 180 off any pin); the derate (+0.256 ns),
read-back, floorplan, scan and four-state checks pass. The late registers hang from
``band_twin_24``: its ``clkbuf_2`` delay copy and its ``clkbuf_16`` leaf copy stand 4 um apart
behind sb0, but the net between them is a trunk net, and the router took it round 169 um on
met3 and met4 through the full band. The tree stage's clock report reads the aging derate and
OCV, which the sign-off command's port skew does not, so back-9 passes the one and fails the
other.

A trial on back-7's routed database with the delay copies at size 4 (``clkbuf_4``,
``clkdlybuf4s15_2``, ``clkdlybuf4s25_2``) and the SRAM pin net lock: ``signoff run --only
timing`` passes every clock item and the slack, and fails electrical on 2 pins at 0.7996 ns
against 0.75 ns (``u_dec.u_pb1.rdata1[22]_reg/D``, driven by ``_45767_``); the own clock
report (on the sign-off command's slow SPEF) reads core skew 0.746 ns and insertion 3.845 ns.
The band twins therefore stay off by default (``BAND_TWINS=1`` turns them on, commit cadaa54),
and the default flow is back-8's.

Run back-10
-----------

``make signoff BAND_TWINS=1`` from an empty build folder on a clean checkout of commit 73ba68c
(back-9's flow with every cell on an SRAM pin net locked in the ECO rounds' legalization, the
delay copies at size 2), at 8 threads, 22:41 to about 00:20. The flow's third ECO round read one
transition miss on its extracted wires, against its 0.675 ns target.

The figures below were read from the sign-off command's report before the machine that ran it
was replaced; its build folder and logs went with it, and the own checks' reports were not read.
Every clock item of the sign-off command passed (22 of 22), and the SRAM output of back-9 passed
its load. Electrical failed on 11 pins at 0.7764 ns against 0.75 ns at the slow corner, all on
one net:

.. code-block:: text

   net7692, driven by place7692 (buf_16, put in by placement's repair), 1,553 um of wire
     loads: u_dec.u_pb0.read1_issued_reg/D, u_dec.u_pb1.read1_issued_reg/D,
            and antenna diodes, ANTENNA_378 to ANTENNA_380 among them

The driver is at its largest size, so no sizing mends the net, and a buf_16 beside it (the ECO
step for a driver with no size left) leaves the wire as it is. That the flow's extraction read
the net under its 0.675 ns target, as this record first said, was disproved on trial D: the
flow's extraction and the sign-off command's agree to 0.1 ps (``2026-12-23-back11.rst``). The
ECO rounds now put a repeater halfway into each net with a load over 0.55 ns and one more than
600 um from its driver (flow/eco_repair.tcl, "repeaters in long nets"), and the next round
judges both halves on their extracted wires.
