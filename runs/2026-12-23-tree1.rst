Tree design 1 and the global-route overflow
===========================================

Release 1.0 misses the core skew (0.749 ns) and insertion delay (3.860 ns) targets, and its
register clock pins behind the macros pass the 150 ps limit only through the band twins that
the first ECO round adds after routing. Two changes came out of this work. The floorplan and
routing changes are on main (commit f33e63c) and go through run back-13. The first design of a
new core tree was built and judged at the tree stage only. It misses its budget, so it stays
out of the flow, on the branch ``own-tree`` (commit 010bbc8, variants 1b and 1c in the commit after it).

Global-route overflow
---------------------

Back-11's global route ended with an overflow of 133, and detailed routing cleared it. 97 of
it sat in the gcell row from y 1,683.6 to 1,690.5 um, along the north macros' top edges (89
vertical, 8 horizontal, mostly over PB1), and the other 36 on the south macros' top edges.
Every hot row is the one that a macro's top edge cuts. The top edges stood 0.8 um above a
multiple of the 6.9 um gcell, and the SRAM obstructions stop 0.62 um inside the outline, so
they reached 0.18 um into that row. The global router then closed the row's upward edges. With
every signal net removed, the edges above row 1,683.6 had no free met2 or met4 track over PB1,
against 13 and 7 to 8 one row higher. That row holds the first pin-cell rows of each strip, so
their nets could leave it only along the row.

A trial moved the macros 0.3 um down on back-11's tree database (``4_cts.odb``), before global
routing. The flow now takes the offset 0.5 um, which puts the macros exactly there.

===========================================  ========  ==========  ==================  ==========
trial (global-route stage, 4 threads)        overflow  stage time  slow setup WNS/TNS  fast hold
===========================================  ========  ==========  ==================  ==========
back-11's database as it is                  133       360 s       -1.705 / -44.39 ns  -0.143 ns
macros 0.3 um lower                          0         102 s       -1.677 / -39.25 ns  +0.033 ns
lower, trunk rule before global routing      0         108 s       -1.728 / -39.88 ns  +0.336 ns
(826 of 907 trunk nets)                                                                (slow)
as it is, trunk rule before global routing   370       784 s       -1.756 ns           -0.381 ns
                                                                                       (slow)
===========================================  ========  ==========  ==================  ==========

With the overflow gone, the router kept the trunk rule on every net it was given. On the
overflowing database it dropped it on three nets (GRT-0273), each after 49 of its 50 rounds,
which is what run back-3 met. The trunk rule is therefore given before global routing. The
stage fails on any overflow and on any trunk net that has lost the rule, and every detailed
routing stage fails on a trunk net without it. A gcell origin of (0, 2) um on the global
router left the blockage map unchanged, since it shifts only the written guides. The clock
pins moved from met2 to met4 in the same commit, so the trunk leaves each pin on its own layer.

Run back-13
-----------

Back-13 is ``make`` of the hand-off views at 8 threads on a clean checkout, started on commit
f33e63c, with the trunk rule given before global routing.

* First try: the first global route ended with no overflow, but repair then put buffers on a
  trunk net in the channel beside PB2, where the clock pins now enter, and the incremental
  route of those nets overflowed by 396, all on that one net and its new pieces. The stage
  failed. Commit 647bc21 holds every clock net during repair.
* Second try, from the tree database: the first global route dropped the rule on two trunk
  nets (GRT-0273), ``net13534`` and ``clknet_0_u_loop.held_clk``, with no overflow left. The
  database keeps a dropped rule, so the stage now reads its own log for GRT-0273 and fails on
  it. Commit 2bee7ae gives the rule after global routing again.
* Third try (commit 2bee7ae): global route with no overflow and no dropped rule (setup WNS
  -1.521 ns before the ECO rounds, fast hold +0.048 ns), then detailed routing with no marker
  and no open net, and antenna rounds of 119, 4, 2 and 0 violations. ECO round 0 then stopped
  on a trunk net in the incremental global route (GRT-0183, heap underflow), the trap that the
  antenna rounds already avoid. Commit 9f89ba8 takes the trunk rule off during the ECO's
  incremental global route and gives it back after. From the same routed database, round 0
  then routed and extracted cleanly: 29 band twins took 170 register clock pins, setup WNS
  +0.155 ns at the slow corner, hold +0.039 ns at the fast corner and +0.234 ns at the slow
  one, 73 transition misses left to rounds 1 to 3. Rounds 1 to 3, the final stage and the
  sign-off command had not run when this record was written.

Tree design 1
-------------

Every ``clk_core`` sink gets the same stages. A clkinv_16 stands at the pin, followed by five
inverter levels (centre, 2 halves, 6 sixths, 24 columns, taps) and one leaf cell beside its
sinks. A leaf is a clkbuf_8 for up to 14 free registers or SRAM clock pins within 120 um. For
gated registers it is a copy of the clock gate (sdlclkp_4) for up to 8 of them within 100 um,
so no gate has a tree below it. Leaves and taps never mix the band with a side. A tap of leaves
behind a macro row stands at the mouth of the nearest channel. Each level, from the halves
down, is then balanced by cell size on placement parasitics. The tree stage was run on the
scan database of the 1.0 floorplan, in a folder of its own, and judged with
``scripts/clock_report.tcl`` and a per-level script.

=====================================  ==========  =======  ========  ========  =====  =========
build                                  leaves      taps     mean      latest    skew   clk cells
=====================================  ==========  =======  ========  ========  =====  =========
1.0 tree stage (back-11, 4_1_tree)     builder's   12       3.332     -         -      -
1.0 final (back-11)                    builder's   12       3.417     3.860     0.749  -
design 1, taps of 12, 4 columns        1,064       134      3.651     4.111     1.074  -
leaves of 14/8 sinks, 3 levels above   1,583       115      3.091     3.614     1.057  -
taps by count, 5 levels, sized         1,583       127      3.040     3.493     0.956  1,743
1b: upper levels cut by span too       1,563       129      3.196     3.608     0.792  1,743
1c: 1b with a quarter level            1,563       129      3.287     3.624     0.761  1,744
=====================================  ==========  =======  ========  ========  =====  =========

Times are in ns at the slow corner with OCV and the aging derate, on placement parasitics for
the design-1 rows. The last row has 1 pin inverter, 33 trunk inverters, 127 taps, 414 clkbuf
leaves and 1,169 gate leaves (72 gates and 1,097 copies), and no delay cell. Its stages:

.. code-block:: text

   earliest u_dec.u_cb1.din0_q[31]_reg/CLK 2.537: clk_core_pin (clkinv_16) 0.159 > centre 0.412
     > half_1 0.925 > sixth_3 1.193 > column_12 (clkinv_8) 1.705 > tap_118 (clkinv_8) 1.893
     > clock_leaf_319 (clkbuf_4) 2.242
   latest u_reest.operand_b[4][0]_reg/CLK 3.493: clk_core_pin (clkinv_16) 0.159 > centre 0.412
     > half_0 0.925 > sixth_0 1.265 > column_1 (clkinv_16) 1.954 > tap_6 (clkinv_16) 2.426
     > u_reest.u_gate.u_cell_copy1 (sdlclkp_2) 2.916

   (input arrival of each cell, ns; the sinks' arrivals spread as p5 2.754, p50 3.019, p95 3.387)

The per-level spread shows the cause. Partitioned by count, the upper levels drive wire boxes
that differ by up to two to one (sixths 690 to 1,302 um, 0.38 to 0.55 ns; columns 27 to 988
um, 0.30 to 0.59 ns), and a clock inverter's next size down moves a stage by more than the gap
it should close, so no half, sixth or column was resized. Below them, leaves with few sinks
come out early, and their downsizing stops at 0.30 ns of slow-corner transition, which keeps
the typical clock pins under 150 ps. Two smaller faults were found and fixed on the way: the
resizer's ``replace_cell`` and ``swapMaster`` drop a net's placement parasitics until the next
estimate, which made the first balancing read arrivals up to 1.3 ns early; and the insertion
of delay cells in the balancing stopped on an inconsistent parasitics state (EST-0104), so the
last row has none.

After the design review (``doc/design_review.rst``, C1 to C10), two variants were built on the
scan database of the new floorplan (commit f33e63c). In 1b the columns take up to 6 taps within
450 um and the sixths up to 4 columns within 900 um, and leaves stop downsizing at 0.23 ns of
slow-corner transition. The middle of the distribution tightened (p5 2.975 ns, p95 3.469 ns),
but the two halves then drove 5 and 6 sixths over 1,352 to 1,666 um (0.60 to 0.72 ns, 0.67 ns of
transition). In 1c a level of 4 quarters stands under the halves and a clkbuf_16 at the pin
keeps six inversions. Every level above the taps then stays under 0.4 ns of transition (the
worst tap reaches 0.45 ns), and the sinks spread from p1 3.014 ns to p99 3.549 ns, but the
extremes give a skew of 0.761 ns (earliest SB0's clk0 at 2.863 ns) and a latest of 3.624 ns.
The mean moved up by 0.25 ns with the extra level.

Not done: no clock-tree picture was made of the builds, design 1 was not routed, and no scan, equivalence or gate-level run saw its gate
copies. The next step is to partition the upper levels by wire load rather than by count, to
place each parent on the middle of its children's wire rather than their centroid, and to
close the remaining gaps of the upper levels with a few delay cells, judged again at the tree
stage against 0.45 ns of skew and 3.2 ns of insertion.
