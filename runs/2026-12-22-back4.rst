Fourth pass to GDS
==================

Run ``back-4`` is the run of record: ``make signoff`` from an empty build folder on a clean
checkout of commit 228b8d4, at 8 threads, on the frozen RTL of commit cef86a0. Run ``back-5``
is the same on commit 9c33251, which answered what back-4's sign-off found, and stopped in its
antenna stage. Before them, trials from back-3's
floorplan judged each change at placement, the clock tree or global route. They answer the two
classes that kept back-3 open (electrical and clock-pin slew), the ECO round that the final
stage could not take, and the insertion delay.

SRAM pin cells
--------------

Back-3's sign-off found 231 SRAM outputs over the 27.56 fF load limit. We measured, stage by
stage, how far each SRAM pin's cells stood from the pin:

=============  ===========================  ===========
database       pins with a cell over 20 um  farthest
=============  ===========================  ===========
placement      3                            24.9 um
scan           49                           513 um
clock tree     292                          593 um
routed         658                          369 um
=============  ===========================  ===========

Two causes came out of it.

* Scan. A chain passed from a flop to the next through the flop's output net, so a flop
  that drives an SRAM input put the next flop's scan input on the SRAM pin's net, up to 513 um
  away. Repair then buffered those nets far from the pins. The chain now passes on through a
  ``buf_2`` beside each such flop (280 of them).
* Rows behind the macros. The tree stage cut every row between an SRAM and the die edge, and
  legalization moved port 1's read-data gates, which stood there, up to 300 um. A band of rows
  one row deeper than the farthest pin cell is now kept (8.5 to 12.9 um). Legalization also
  released every pin cell; in the first trial (all released, band kept) the gates of PB1 still
  moved up to 51 um. Now only a pin cell that repair has resized is released, since only that
  one can overlap a neighbour.

A further trial showed repair at global route putting buffers on the SRAM read-data nets, up
to 90 um from the pins, where the global routes detoured round the band. The pin nets are now
held during that repair. The hold had never worked in the ECO stage either: a bus bit's name
in the database carries escaped brackets and the timer's does not, so 1,001 of the held nets
were not found (STA-0361). Nets are now found through one of their pins.

=========================  ========  ===========  =============  ================
trial (global route)       overflow  setup WNS    far pin cells  farthest
=========================  ========  ===========  =============  ================
back-3                     0         -1.373 ns    (658 routed)   (369 um routed)
all pin cells released     101       -1.454 ns    39             103 um
resized ones released      113       -1.369 ns    26             90 um
no rows cut                32        -1.372 ns    36             125 um
pin nets held in repair    108       -1.369 ns    7              24.9 um
=========================  ========  ===========  =============  ================

The overflow sits on gcells along the SRAM edges (67 in the north bands, 26 on the south
row's top edges), one track each. Keeping every row behind the macros lowered it to 32, but
left more pin cells far away and hold at -0.74 ns after repair, so the bands were taken.
Global routing no longer ends with no overflow, and the detailed router has to clear it.

Sample clock
------------

The 93 register clock pins over 150 ps at the typical corner were sample-domain registers.
The drop counter (33 registers) stands by the register interface on the east edge and the
input FIFO by the west edge, and the tree builder drew one tree over both, with a leaf buffer
at x = 751 um driving registers from x = 154 to 2,496 um. Each half now gets a net of its own,
the east one fed by four repeaters, and the worst sample clock pin at the slow corner went
from 0.877 ns to 0.165 ns (placement estimate). A variant with both nets driven from buffers
at the pin (no buffer inserted after the tree) put the east registers 0.85 ns later and was
not taken.

Insertion delay
---------------

Back-3's latest core register arrived at 3.598 ns against the 3.5 ns target, behind a clock
gate: gate 0.44 ns, the builder's root buffer 0.50 ns and two more levels. Three changes were
tried on the tree stage of one placement, each against its own baseline (the tree stage's
estimate of the latest leaf, 3.835 ns on that placement):

=====================================================  ============
change                                                 latest leaf
=====================================================  ============
none                                                   3.835 ns
gate at its largest size driving the first level       4.185 ns
gates with over 60 registers on the half net           3.964 ns
sink clusters of 30 within 80 um (default 20, 50 um)   3.951 ns
=====================================================  ============

The largest clock gate (``sdlclkp_4``) took 1.17 ns to drive the 0.21 pF of its first level.
The half nets grew slower with more gates on them, and larger clusters made slower leaves.
None was taken, and the item stays open. The tree stage of run back-4 estimated 3.828 ns
(back-3: 3.723 ns), and its final layout measures 3.607 ns.

ECO stage
---------

In back-3 the ECO round's new cells were legalized with every other cell locked, and a
buffer on an SRAM read-data net landed 300 um away. Now neighbours may move up to 20 um
aside (100 um when that fails, which it did for three resized read-data registers on back-3's
database); clock cells and SRAM pin cells stay locked, and every net on a moved cell is
routed again. The final stage takes the ECO database.

A trial on back-3's routed database, made before the held nets were found through their pins
(so the SRAM nets were not held), legalized 339 new or resized cells, moved 354 neighbours
and routed 751 nets again. The antenna rounds went from 180 to 19, 5, 7 and 3 violations, and
two shorts between ``u_dec.u_pb2.dout1[19]`` and VGND on met1 at the SRAM's pin edge stayed
through the router's last passes, so that trial failed:

.. code-block:: text

   round: 339 cells new or resized, 354 neighbours moved aside, 751 nets routed again
   round 4: antenna violations 3
   router markers 2

On back-3's database the read-data gates stood far from their pins and the repair buffered
those nets (they were not held), so the long read-data nets drew the antenna diodes and the
shorts. In run back-4 the read-data nets are short and held.

Keep-out
--------

The read-back of the GDS found filler n-well reaching 0.09 um into the keep-out from the ends
of the rows next to it (70 shapes). The rows now end one site short of the keep-out.

Trunk segments below met3
-------------------------

The trunk report reads every segment of back-3's trunk nets: 1,331 stubs reach more than
1.66 um past their pin and 83 segments below met3 touch no pin. A third attempt rerouted the
trunk nets of back-3's routed database with met3 and met4 as the only routing layers, on the
router's pin access: after four passes and 53 minutes the router still held 5,129
violations (6,188 after the first pass) and was stopped. With the rule given to the global
router (back-3) and assigned after it (back-2 to back-4), this is the third way that did not
bring the stubs within the pin access, and the item stays open.

Run back-4
----------

The run took 1 hour 9 minutes from an empty folder to the start of the sign-off command, and
the sign-off run 18 minutes (DRC 18 of them).

=========================  ===================================  ==========================
stage                      figure                               back-3
=========================  ===================================  ==========================
global route               overflow 135, setup -1.710 ns        0, -1.373 ns
detailed route             0 markers, 0 open nets, 20 min       0, 0, 20 min
antenna rounds             109, 8, 1, 1, 0                      124, 8, 2, 0
routed, extracted          setup +0.360 ns, hold +0.043 ns      +0.158 ns, +0.051 ns
                           91 transition misses, 0 load misses  213, 231
ECO round                  16 cells, 17 neighbours moved, 66    not taken
                           nets routed again, 0 markers
final, flow's extraction   setup +0.367 ns, hold +0.041 ns,     +0.158 ns, +0.096 ns, 213
                           21 transition misses
=========================  ===================================  ==========================

The sign-off command ended ``SIGNOFF FAIL tcr (not signed off): 27 passed; failed: record;
open: clocks, electrical``. Setup is +0.399 ns (ss with the aging derate), hold +0.117 ns,
DRC, LVS, antennas, routing, equivalence and the gate-level runs pass, and no SRAM pin is over
its load. The failures:

* electrical: 20 pins at 0.79 to 0.81 ns against 0.75 ns at the slow corner, all on one net,
  ``u_dec.u_cb0.we0``, a constant that synthesis drives from one tie cell to registers and
  gates across the die.
* clocks: 189 register clock pins over 150 ps at the typical corner (worst 361 ps at
  ``u_dec.u_pb1.rdata1[13]_reg/CLK``). They are the read-data registers in the bands behind
  the north macros, whose leaf buffers stood below the macros, up to 400 um of wire round
  them.
* record: the figures differ from back-3's in ``runs/signoff.csv`` (excepted endpoints 16,963
  against 16,997), as every run after a change of the flow does until it is recorded.

The own checks: skew 0.480 ns and the register window pass, insertion 3.607 ns fails, the
trunk report fails (907 trunk nets, 1,589 wrong items), and the derate, views, floorplan, scan
and four-state checks pass.

Changes for back-5
------------------

* A tie cell beside every constant load (``repair_tie_fanout`` at placement: 43 low and 61
  high on the trial).
* Leaf buffers whose registers stand in a band behind a macro move into the band, or get a
  twin there; any leaf whose registers see more than 0.25 ns of clock transition at the slow
  corner is split in two. On back-4's scan database the tree stage then left 4 register clock
  pins over 0.25 ns at the slow corner against 117, but the latest leaf moved from 3.828 to
  4.061 ns, since the band registers are now reached by a longer parent net. The clock-pin
  limit is the sign-off command's, so it is put first, and the insertion delay stays open.
* The ECO stage sizes up the driver of each transition miss that ``repair_design`` leaves, on
  nets that are not held.

Run back-5
----------

``make signoff`` from an empty folder on a clean checkout of commit 9c33251 ran through
detailed routing and stopped in the antenna stage:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1_0_clk_core_tap_2_0_net
   [ERROR GRT-0183] Net clknet_2_1_0_clk_core_tap_0_0_net: heap underflow during 3D maze routing.

The tree stage's twins and splits took the trunk nets from 907 to 1,194, and the antenna
repair's incremental global route, which carries the trunk rule, met overflow on them. Detailed
routing had also left two shorts between ``net10272`` and VGND on met1 at the south edge of
PB2, where a repair buffer and a gate stand in the row that touches the macro; the router held
them through its last 50 passes. Commit de8ba79 takes the trunk rule off while the global
router works incrementally (antenna and ECO stages) and puts it back before detailed routing,
and routes the nets of router markers again whole in the first antenna round.

The stages from the antenna stage on were run again in the same build folder at commit
de8ba79 (the earlier stages' content stamps were unchanged, and make reran nothing before the
antenna stage). The first round's detailed route then stopped on a pin without access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_loop.u_derotator.phase\[16\]_reg/RESET_B does not have access point

A retry that took the wires off that instance's nets (commit 1799be3) stopped on the same pin
twice and was stopped. The neighbours of the register had not moved; the cause was not found.
Back-5's changes were taken out again (commit 606a1d5), so the flow is the one that built
back-4, and back-4 stands as the run of record. Its figures are in the README.

Back-4's build was then recorded (``signoff run signoff/tcr.toml --record``: ``SIGNOFF OPEN
tcr (not signed off): 27 passed; open: clocks, electrical``), and judged at the release bar
(``--release``: ``SIGNOFF FAIL tcr (not signed off): 28 passed; failed: clocks, electrical``).

Run back-6
----------

Back-6 is ``make signoff`` from an empty folder on a clean checkout of commit 4e1afb7 (branch
``back6``), which is
back-4's flow with a tie cell beside every constant load, the one change aimed at back-4's
electrical misses. It ran in one go (global route: overflow 135, 907 trunk nets; detailed
route: 0 markers, 0 open nets; antenna rounds 105, 8, 1, 0; ECO round: 14 cells, 0 markers).
The sign-off command ended ``SIGNOFF FAIL tcr (not signed off): 27 passed; failed: record;
open: clocks, electrical`` (``record`` against back-3's figures, which that branch still held),
and again left electrical and clocks open:

* The constant net ``u_dec.u_cb0.we0`` is gone from the misses, but 17 pins stay over
  0.75 ns (worst 0.961 ns at ``_46055_/A``), on two nets that repair buffers drive
  (``net14832`` from ``wire14833``, a ``buf_6``, with four antenna diodes, and ``net10312``
  from ``place10312``, a ``buf_4``, with six). The antenna stage put the diodes on after the
  global-route repair, and the ECO round's ``repair_design`` judges nets by placement
  estimates, so it leaves them; it left 12 of 122 misses on back-4's database in the same way.
  Sizing up the driver of each miss that the extracted report still shows is the next step.
* 196 register clock pins over 150 ps at the typical corner, the same cause as back-4.

Back-6 is therefore not taken over back-4: its worst transition is higher, and back-4 stays
the run of record. The tie cells are not on the main branch.

Excerpts of back-4
------------------

End-of-life timing (``make check-derated``, extracted SPEF of the final layout; ns):

.. code-block:: text

                  setup, aged (ss, 8% aging)   setup, fresh (ss)    hold (ff)
   group             WNS        TNS              WNS                WNS
   reg_to_reg      0.446      0.000            1.400              0.117
   sram_read       2.957      0.000            3.252              6.376   estimate
   sram_write      9.250      0.000            9.592              0.150   estimate
   clock_gate      0.674      0.000            1.184              0.461
   crossing        8.839      0.000            9.077              -
   tready_in       0.399      0.000            0.999              0.533
   scan            0.540      0.000            1.058              0.153
   Worst setup slack of the whole design 0.399 ns aged, 0.999 ns fresh.

Five worst setup paths at the slow corner with the derate, and five worst hold paths at the
fast corner (the final stage's reports, slack in ns):

.. code-block:: text

   setup 0.399  m_axis_tready -> u_packer.beat[2]_reg
   setup 0.446  u_loop.u_correlator.tap_bits[0]_reg -> u_loop.u_correlator.group_timing_i[6]_reg
   setup 0.540  scan_en -> u_fifo.g_entry[9].data[18]_reg
   setup 0.541  scan_en -> u_fifo.g_entry[11].data[10]_reg
   setup 0.541  scan_en -> u_fifo.g_entry[9].data[10]_reg
   hold  0.117  u_loop.u_interpolator.history[4][4]_reg -> u_loop.u_interpolator.history[5][4]_reg
   hold  0.120  u_reg_reset_sync.release_q_reg -> u_regs.s_axil_rresp[1]_reg
   hold  0.122  u_loop.u_correlator.timing_i[3]_reg -> u_loop.u_correlator.timing_q[8]_reg
   hold  0.122  u_reg_reset_sync.release_q_reg -> u_regs.write_ready_reg
   hold  0.123  u_reg_reset_sync.release_q_reg -> u_regs.s_axil_bvalid_reg

Clock report (``make check-clock``):

.. code-block:: text

   PASS core:sram_pins               16 SRAM clock pins among 6434 sinks
   PASS core:skew                    0.480 ns (limit 0.6), earliest u_dec.u_pb0.u_macro/clk0 3.128,
                                     latest u_symbuf.u_sb1.rdata1[0]_reg/CLK 3.607
   FAIL core:insertion               3.607 ns (limit 3.5), mean 3.392 ns
   PASS register:insertion           3.274 to 3.344 ns, mean 3.319 ns, against core 3.128 to 3.607 ns
   INFO clk_sample 1.811 to 3.175 ns, skew 1.364 ns

Trunk report (``make check-trunk``):

.. code-block:: text

   trunk_report: 907 trunk nets (clk_core 850, clk_reg 7, clk_sample 50), 7092 segments
     met1    2077 segments     3159.3 um
     met2    2027 segments     4436.8 um
     met3    2245 segments    43748.8 um
     met4     743 segments    30893.1 um
     verdicts: long_stub 1477, stub 2515, trunk 2988, no_pin 112
   trunk_report: FAIL, 1589 wrong nets or segments

The sample clock's two groups now arrive 1.364 ns apart. The sample domain runs at 62.5 ns,
and hold inside it is repaired and met, so the spread is reported only.

Pictures: doc/images/placed.png (placement density), doc/images/global_route.png (global-route
congestion) and doc/images/routed.png (the routed block), all of back-4.
