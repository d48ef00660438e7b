Back-11: the band twins by default, repeaters in long nets
==========================================================

Routed database
---------------

``make route`` at 8 threads on commit fb89904, whose stages up to routing are back-8's,
00:37 to 01:17. Antenna rounds: 105, 9, then 0 violations; 0 router markers, 0 open nets.
Trials D, E and F below start from copies of this database, each in a folder of its own.

Repeaters in long nets
----------------------

Run back-10 failed the sign-off command's transition limit on one net, ``net7692``, 1,553 um of
wire driven by a ``buf_16`` (``runs/2026-12-22-back8.rst``). A driver at its largest size does
not mend a net whose transition comes from its wire, and a ``buf_16`` beside it (the ECO step
for a driver with no size left) leaves the wire as it is. Commit 783241e puts a repeater into
such nets in ECO rounds 1 and 2: each net with a load over 0.55 ns at the slow corner and one
more than 600 um from its driver gets a ``buf_16`` halfway between the driver and its far loads
(those beyond half the longest reach), on the straight line or on either L-shaped path where
the straight one ends in a macro; the far loads move to it, and the next round judges both
halves on their extracted wires.

Back-10's record gave the flow's extraction as the cause of the miss. It is not: on trial D's
final database, the flow's SPEF (``6_eco.spef``) and the sign-off command's
(``parasitics/ss_100C_1v60.spef``), each read in an OpenROAD session of its own by the same
script, with the functional SDC at the slow corner, give the same transition, to 0.1 ps, on all 629 pins over 0.6 ns. The
sign-off command extracts with the same rules and the kit's via resistances, which the flow's
technology LEF also carries. What changed ``net7692`` after the last round judged it could not
be read, since back-10's database is lost; the flow's comments now say so
(commit 0abdc00).

Trial D: the default flow with the repeaters
--------------------------------------------

Commit 783241e with ``BAND_TWINS=0``, ``make handoff`` at 8 threads from the routed database,
then ``signoff run signoff/tcr.toml -j 7`` and the own checks. ECO rounds:

.. code-block:: text

   round 1   108 transition misses (at 0.675 ns), 35 drivers sized, 6 buf_16 after a driver,
             16 repeaters (reach 608 to 1,335 um, 0.554 to 0.672 ns), 78 cells new or resized
   round 2   44 misses, 8 drivers sized, 2 repeaters
   round 3   1 miss, 1 driver sized; 0 markers, 0 opens, 0 antenna faults after each round

The sign-off command ended ``SIGNOFF OPEN tcr (not signed off): 29 passed; open: clocks``, as
back-8: 182 of 7,037 register clock pins over 150 ps at the typical corner, worst 393.5 ps at
``u_dec.u_pb1.rdata1[17]_reg/CLK``. Electrical passes. Setup +0.274 ns against back-8's
+0.390 ns: the worst path is now the scan enable's 12.5 ns max delay, through
``eco1_rep_1514962``, a repeater that round 1 put into the scan-enable tree (0.594 ns for that
stage); hold +0.111 ns as in back-8.

Trial E: the band twins with the repeaters
------------------------------------------

Commit 783241e with ``BAND_TWINS=1`` (the delay copies at size 4 and the SRAM pin nets locked,
as in back-10), the same steps beside trial D. Round 0: 27 twins, 165 register clock pins moved,
23 leaf buffers and delay cells removed, 920 trunk nets; rounds 1 to 3: 86, 26 and 4 transition
misses at 0.675 ns, 17 and 1 repeaters; 0 markers, 0 opens, 0 antenna faults after each round.

The sign-off command ended ``SIGNOFF FAIL tcr (not signed off): 29 passed; failed: clocks``,
and the only failed item was the pending list itself:

.. code-block:: text

   FAIL  clocks       22 of 23 items passed
         fail pending/slew/*: nothing fails under the pending row tcr:clocks:slew/*: remove the row

Every real clock item passes: no register clock pin over 150 ps at the typical corner (worst
146.75 ps at ``u_dec.g_lane[3].u_lane.posterior_q[6]_reg/CLK``, in the central band), and the
port skew of ``clk_core`` is 0.413 ns against 0.5 ns at the slow corner. Electrical passes at
every corner (worst SRAM output load 20.16 fF against 27.56 fF). Slack: setup +0.256 ns at the
slow corner with the derate (``u_loop.u_correlator.tap_bits[0]_reg`` to
``group_timing_i[6]_reg``), hold +0.025 ns at the slow corner and +0.047 ns at the fast corner,
both on ``u_dec.u_pb2.u_macro/din0[20]`` (estimates: typical-only SRAM view). IR drop VPWR
0.19% (3.44 mV), VGND 0.10% (1.75 mV), estimates. DRC, LVS, routing, antennas, equivalence,
gate-level simulation (24 of 24), the bench (17 of 17), coverage (99.3% and 98.5%) and mutants
(86.7% and 90.0%) pass.

The own checks:

.. code-block:: text

   FAIL core:skew        0.749 ns (limit 0.6), earliest u_dec.u_pb2.din0_q[20]_reg/CLK 3.110,
                         latest u_symbuf.u_sb0.rdata1[31]_reg/CLK 3.860
   FAIL core:insertion   3.860 ns (limit 3.5), mean 3.417 ns
   PASS register:insertion  3.291 to 3.361 ns, inside the core's 3.110 to 3.860 ns
   trunk_report: 920 trunk nets, 7,609 segments; long_stub 1,653, no_pin 170: FAIL
   derated_slack: PASS (register to register +0.256 ns aged, +1.223 ns fresh, hold +0.105 ns)
   read-back of every hand-off view, floorplan, scan (8 chains, 4,408 shift cycles, 0 misses)
   and four-state checks: PASS

Where the skew comes from: the own clock report on the routed database with round 1's
extraction reads 0.545 ns (3.136 to 3.681 ns); after round 0, 0.753 ns (3.090 to 3.843 ns).
The late registers hang from ``band_twin_24``: its ``clkbuf_4`` copy and its ``clkbuf_16``
leaf copy stand 3 um apart in the first row behind sb0 (the macro's top edge at y 1,684.4 um),
amid the SRAM pin cells, and the trunk net between them took 167 um (75 um of met1 west along
the row, then met2 and met3 back), 0.35 ns from the copy's output to the leaf copy's. The
other twins' short nets took 0.6 to 53 um. The earliest register moved 0.05 ns earlier, as
23 leaf buffers left their trunk nets.

Trial F: each copy beside the cell it copies
--------------------------------------------

Commit f43b702 (branch ``twinhome``): the copies of the cells above a leaf stand beside those
cells and only the leaf copy amid the sinks, so that a single net enters the band. Round 0 at
4 threads, then the own clock report on round 1's extraction:

.. code-block:: text

   FAIL core:skew        1.450 ns (limit 0.6), earliest u_dec.u_pb2.din0_q[20]_reg/CLK 3.095,
                         latest u_dec.u_pb3.read1_due_reg/CLK 4.546

The last copies of the 22 chains (``clkbuf_4``, ``clkdlybuf4s15_2`` and the like) then drive
479 to 1,166 um of trunk wire each, with 0.40 to 0.72 ns from the copy's output to the leaf
copy's. Stopped after round 0; the
branch is not merged.

Trial G: the copies out of the SRAM pin rows
--------------------------------------------

Commit 5c82d1d (branch ``twinclear``): trial E's twins, with every copy at least 20 um from a
macro's edge, out of the rows of SRAM pin cells. Round 0 at 4 threads, then the own clock
report on round 1's extraction:

.. code-block:: text

   FAIL core:skew        0.755 ns (limit 0.6), earliest u_dec.u_pb2.din0_q[18]_reg/CLK 3.061,
                         latest u_dec.u_pb0.u_macro/clk1 3.816

Every short net between a twin's copies now takes 0.6 to 11.5 um, and ``band_twin_24``'s
registers are no longer the latest; the skew stays. The first copy of each twin hangs from a
trunk net of the tree's second or third level and draws it into the band:
``clknet_2_3_0_clk_core_tap_2_2_net`` (13 pins) carries three twins and 2,264 um of wire in
trial E. In trial G, with those twins 20 um further out, its ``clkbuf_16`` driver switches
0.065 ns later than in trial E, and the first of two ``clkbuf_1`` delay cells that it drives
ahead of pb0's ``clk1`` 0.158 ns later, so that ``clk1`` comes 0.16 ns later (3.816 against
3.655 ns). The skew of the band twins is thus that of every sink on the trunk nets that
they draw out, not of one detour; a twin fed from a trunk net of its own, balanced against the
rest of the tree, is the next step and was not tried. Not merged.

Trial H: a clkbuf_16 drives each twin's wire into the band
----------------------------------------------------------

Commit 54d13c1 (branch ``twinfeed``), run after release 1.0 from the same routed database: the
first copy of each twin's chain is a ``clkbuf_16`` beside the cell it copies, so that the trunk
net above takes one pin and no wire, and the ``clkbuf_16`` alone drives the wire into the band
to the copies amid the sinks. Round 0 at 6 threads, then the own clock report on round 1's
extraction:

.. code-block:: text

   FAIL core:skew        0.748 ns (limit 0.6), earliest u_dec.u_cb1.addr1_q[0]_reg/CLK 2.993,
                         latest u_dec.u_cb0.rdata1[4]_reg/CLK 3.741

The twins' sinks now arrive at 3.43 to 3.74 ns (``band_twin_24``'s at 3.433 ns), but other
registers move earlier, to 2.993 ns, once the trunk nets above lose the twins' wire and the
23 removed leaf buffers. The skew stays at 0.75 ns: the tree would need balancing again after
the twins, which the flow does only at the tree stage. Not merged.

Decision
--------

With the band twins, every item of the sign-off command passes once the clock-pin row leaves
the pending list; without them, the clock pins stay open after four attempts. The own core
skew then fails (0.749 ns against 0.6 ns), where back-8 passed it (0.587 ns). Commit 130042d
turns the band twins on by default (``BAND_TWINS ?= 1``), removes the pending row of the clock
pins, and lists the core skew (``clock_skew``) beside the insertion delay and the trunk stubs,
each with trial E's figures. ``BAND_TWINS=0`` builds back-8's flow with the repeaters (trial D).

Report excerpts of trial E (the sign-off command's ``timing/func`` reports): the five worst
setup paths of ``clk_core`` at the slow corner with the derate, and the five worst hold paths
at the fast corner.

.. code-block:: text

   setup, ss_100C_1v60                                                          slack (ns)
     u_loop.u_correlator.tap_bits[0]_reg -> u_loop.u_correlator.group_timing_i[6]_reg   +0.2558
     u_loop.u_correlator.tap_bits[0]_reg -> u_loop.u_correlator.group_timing_i[5]_reg   +0.5239
     u_loop.u_correlator.tap_bits[0]_reg -> u_loop.u_correlator.group_timing_q[6]_reg   +0.7815
     u_loop.u_correlator.tap_bits[0]_reg -> u_loop.u_correlator.group_timing_i[4]_reg   +0.8207
     u_dec.bank_word[1]_reg -> u_dec.changed_final_reg                                  +0.8519
   hold, ff_n40C_1v95 (SRAM data inputs: estimates)
     u_dec.u_pb2.din0_q[20]_reg -> u_dec.u_pb2.u_macro/din0[20]                         +0.0472
     u_dec.u_pb2.din0_q[17]_reg -> u_dec.u_pb2.u_macro/din0[17]                         +0.0478
     u_dec.u_pb2.din0_q[23]_reg -> u_dec.u_pb2.u_macro/din0[23]                         +0.0479
     u_dec.u_pb2.din0_q[15]_reg -> u_dec.u_pb2.u_macro/din0[15]                         +0.0483
     u_dec.u_pb2.din0_q[11]_reg -> u_dec.u_pb2.u_macro/din0[11]                         +0.0486

Pictures: doc/images/routed.png and doc/images/routed_small.png are trial E's, written by
flow/finish.tcl (``save_image``) on its final database, and equal byte for byte to those of
runs back-11 and back-12; doc/images/placed.png and
doc/images/global_route.png are unchanged, since the stages up to routing are back-8's.

Runs back-11 and back-12
------------------------

``make signoff`` at 8 threads from an empty build folder on clean checkouts: back-11 of commit
130042d (02:30 to 04:17) and back-12 of the release commit 96c53ef, whose flow files are the
same (02:32 to 04:19), side by side. Both ended:

.. code-block:: text

   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=4.7905e+05 wire_length_um=2.5458e+06 power_mw=61.898
            period_ns=12.5 setup_slack_ns=0.25583 hold_slack_ns=0.024908 ...

The sign-off figures of both runs equal trial E's to the last digit, and so do the own checks:
core skew 0.749 ns and insertion 3.860 ns (FAIL), the trunk report's 920 nets, 7,609 segments
and 1,823 wrong items (FAIL), and the derate (register to register +0.256 ns aged, +1.223 ns
fresh, hold +0.105 ns), the read-back of every hand-off view, the floorplan, scan and four-state
checks (PASS). ``make signoff`` exits 2, since its own checks fail. The README's figures, taken
from trial E in the release commit, are therefore back-11's and back-12's.

Release 1.0
-----------

``signoff run signoff/tcr.toml --release -j 7`` on back-12's build (the release commit 96c53ef),
04:21 to about 04:40:

.. code-block:: text

   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/tcr.toml --record -j 7`` on back-11's build, side by side with it, wrote
runs/signoff.csv (``SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``). Release 1.0 is commit 96c53ef.
