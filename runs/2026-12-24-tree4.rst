Tree design 4, trunk pin access, runs back-16 to back-20, release 1.2
=====================================================================

Release 1.1 meets the core skew and insertion delay but fails the trunk report (2,466 wrong
segments on run back-15), and its tree carries 533 delay cells. This record covers the causes
of the wrong segments, the tree trials that led to design 4, three attempts at the trunk pins,
and runs back-16 to back-20, the last of which is release 1.2's run of record.

Tree-stage figures are late arrivals at the slow corner with OCV and the aging derate, on
placement parasitics, from ``scripts/tree_levels.tcl`` (``make tree-levels``). The trials ran
at 4 threads on the scan database of run back-16.

Run back-16
-----------

Back-16 is ``make route`` at 8 threads from an empty build folder on a clean checkout of
6a02056 (release 1.1), made to have a routed database on this machine. Its tree stage gives
release 1.1's figures again: 533 delay cells, skew 0.436 ns, latest 3.165 ns. The trunk report
on its databases:

==========================================  ======  =========  ======  ==========
database                                    trunk   long       off     wrong
                                            nets    stubs      pin
==========================================  ======  =========  ======  ==========
first detailed route (``5_2_route.odb``)    786     2,570      12      2,582
after the antenna rounds (``5_route.odb``)  786     2,439      18      2,457
back-15's final database (release 1.1)      786     -          46      2,466
==========================================  ======  =========  ======  ==========

The antenna rounds route every trunk net again after the signal nets, and that does not add
wrong segments, so the cause lies in the first detailed route.

Wrong segments by cause
-----------------------

``scripts/trunk_causes.tcl`` sorts the wrong segments of the first detailed route. For a long
stub it names the kind of pin, the layer, the length beyond the allowance of 1.66 um, and what
holds met3 within the rule's spacing (0.9 um) of the pin: a macro or blockage, a power shape,
another trunk, a signal wire, or nothing. For a segment off any pin it reads the net's guides
there.

=============================  =====  =====  =====================================
long stubs by pin              met1   met2   note
=============================  =====  =====  =====================================
input of a clock cell          637    1,325  1,037 gate-copy CLK pins, 925 A pins
output of a clock cell         214    344    380 buffer X, 161 inverter Y, 17 GCLK
antenna diode on a trunk net   18     32
=============================  =====  =====  =====================================

=======================  =====  ===========================  =====
beyond the allowance     stubs  holder of met3 over the pin  stubs
=======================  =====  ===========================  =====
up to 1 um               845    nothing                      1,397
1 to 3 um                750    signal wire                  757
3 to 7 um                667    another trunk                341
over 7 um                308    power shape                  75
=======================  =====  ===========================  =====

No stub sits under a macro edge or a blockage. The 12 segments off any pin are all on met2 in
the band, 10 of them under met3 or met4 guides of their own net, 9 of them where a signal wire
holds met3.

.. code-block:: text

   long_stub clock_cell_input  met2  clk_core_tap_40_net  1373.720 1124.820  16.205
       u_dec.u_writeback.g_hold[2].u_gate.u_cell_copy502/CLK
   long_stub clock_cell_input  met2  clk_core_centre_0_net  1517.240 918.100  3.665
       clk_core_branch_5/A
   long_stub driver_output     met2  clk_core_pin_net  1299.660 14.720  5.155  clk_core_pin/Y

The listing of ``clk_core_tap_40_net`` shows the pattern: the gate copies of one gate stand a
few microns apart, and the router joins their clock inputs to each other on met1 and met2
(16.5 um of met2 at ``copy502``) and reaches the net's met3 and met4 only once. Where met3 is
free over the pin, the stub is the router's choice, not a lack of room. Three things let it
choose so: the global router gives each pin its whole gcell (6.9 um) on li1 to met2, the
detailed router draws a wide net at the default width near its pins, and it has no lowest
layer for a net. Most trunk pins are the leaves' inputs (1,540 of them), so most stubs are
there.

Tree trials
-----------

Each trial adds to the one before it, from release 1.1's tree.

=====  ==============================================  =====  ======  ======  =========
trial  change                                          skew   latest  delay   branch
                                                                      cells   trans.
=====  ==============================================  =====  ======  ======  =========
1.1    release 1.1 (back-16's tree stage)              0.436  3.165   533     0.389
t1     centre split in two, one branch per region,     0.445  3.128   376     0.321
       side taps over 300 um at most, regions cut at
       the port-0 edges, strong buffers as trunk
       delay cells
t2     siblings balanced from the leaves up, instead   0.599  2.954   5       0.322
       of each level against the whole level
t3     free leaves may take a delay buffer's master;   0.646  2.982   8       0.322
       transitions checked again from the top
t4     second pass: each level against the whole       0.429  3.104   264     0.313
       level, from the top, leaf gap 0.30 ns
t5     taps of one kind (gate copies or free leaves)   0.391  3.125   131     0.333
t6     leaf gap 0.35 ns in the second pass             0.417  3.125   93      0.333
=====  ==============================================  =====  ======  ======  =========

In t1 the split centre takes the branch nets from 0.389 to 0.321 ns, but the balance still
puts 335 delay cells at the leaves. In t2 the sibling balance leaves only 5 delay cells, but
the taps' nets reach 0.432 ns of transition and the skew 0.599 ns: balancing one sibling moves
the others through their shared net (a centre net of six clkinv_16 inputs lost 0.3 ns of
balance that way), and what each family leaves adds up level by level. In t3 a free leaf with
one register was still 0.25 ns earlier than a gate copy with eight on the same tap, since a
smaller clkbuf is not slower at that load (clkbuf_4 2.688 ns, clkbuf_1 2.617 ns at the sink).
The second pass (t4) brings the skew back under release 1.1's with half its delay cells, and
taps of one kind (t5) remove most of the leaf gaps. t6 trades 0.026 ns of skew for 38 fewer
delay cells and is design 4. The tree-stage skew of 0.417 ns misses the aim of about 0.35 ns;
with release 1.1's 0.11 ns from extraction it leaves about 0.07 ns of routed margin.

Design 4 through detailed routing (route-t6)
--------------------------------------------

Trial t6's tree was taken through the flow's tree repair, global route and detailed route at 8
threads (commit f2c4a30's stages), as a detailed-routing trial of the new tree before the full
run. Global routing ended with no overflow and 369 trunk nets (786 on back-16), 48 of their
guide gcells below met3 off any pin. Detailed routing ended with no marker and no open net.

* Trunk report: 2,077 wrong segments (2,046 long stubs, 31 off any pin) against 2,582 on
  back-16's first detailed route. The long stubs are again mostly at clock-cell inputs (1,227
  gate-copy CLK pins, 490 A pins), since every leaf's input is still a trunk pin; the delay
  cells' nets are gone.
* Clock report on wires extracted with the kit's slow rules: core skew 0.555 ns, insertion
  delay 2.977 ns (mean 2.710 ns), the register tree 2.613 to 2.788 ns inside. Extraction added
  0.138 ns to the tree stage's skew, more than release 1.1's 0.11 ns, which leaves 0.045 ns.
* Setup of clk_core on those wires: +0.126 ns (``u_dec.u_pb3.din0_q[14]_reg``); the
  correlator path that leads the global route's figure reads +0.353 ns (+0.383 ns on
  back-16). Separate taps for gate copies and free leaves shorten the common clock path
  between them, so such a path gets less of the pessimism back (0.123 ns against 0.242 ns).

Trunk pin access attempts
-------------------------

Each attempt ran from back-16's global-route database (release 1.1's tree), at 4 threads,
against the 2,582 wrong segments of back-16's first detailed route.

1. Guides below met3 cut to the pins. Each trunk net's li1, met1 and met2 guides were cut to
   the pin shapes in them, grown by 1.0 um, so that the router would have to leave the pin
   for met3 at once. The detailed router refuses such guides before routing:

   .. code-block:: text

      [ERROR DRT-0229] genGuides_split split_indices is empty on met1.
      [ERROR DRT-0218] Guide is not connected to design for net clk_core_tap_117_net

   It takes guides only as whole gcells, so the pin's gcell cannot be narrowed.
2. The rule on met1 and met2 as well. With double width and spacing on met1 to met4, a stub
   costs the router more room. It routed clean (no marker after the last iteration), with
   2,602 wrong segments (2,583 long stubs, 19 off any pin): no better.
3. Room on met3 over the trunk pins. The global router's met3 capacity was halved within 3 um
   of each of the 10,782 trunk pin shapes, so that signal wires would leave met3 free there.
   Global routing ended without overflow, but it then took the trunk nets themselves below
   met3: 863 guide gcells below met3 off any pin, against 34 without the change. The trial
   was stopped before detailed routing.

None of the three acts on the router's freedom within a pin's gcell. The trunk report stays in
the pending list with the best figure of the run of record.

Run back-17, stopped
--------------------

Back-17 is ``make signoff`` at 8 threads from an empty build folder on a clean checkout of
commit 38df335, which adds the review's fixes E1 (an SRAM's port-0 clock pin with the band's
sinks) and E2 (the register tree trimmed by its pin buffer's size) to design 4. Its tree stage
built 76 delay cells, but the balance ended at a skew of 0.563 ns and a latest of 3.163 ns
(earliest ``u_dec.g_lane[7].u_lane.g_fifo[2].stored[1]_reg/CLK`` 2.600 ns through
``clk_core_branch_6``, latest ``u_dec.u_writeback.g_hold[4].g_position[2].stored[1]_reg/CLK``
3.163 ns through two delay cells ahead of ``clk_core_branch_5``). With route-t6's 0.138 ns from
extraction that would be about 0.70 ns routed. The few leaves that the SRAM clock pins moved
changed the branch families enough that the second pass gave ``clk_core_branch_5`` a second
delay cell and left its subtree the latest. The run was stopped in detailed routing (global
route: no overflow, 364 trunk nets, 32 guide gcells below met3 off any pin), E1 was taken back
(commit 0bf6e31), and run back-18 started from that commit. E2 does not change this tree: the
pin buffer stays clkbuf_16, since its net reads 0.42 ns of transition on placement estimates
even at that size (sign-off's electrical check passed it on back-15's extracted wires), and no
smaller size keeps it under 0.36 ns.

Run back-18
-----------

Back-18 is ``make signoff`` at 8 threads from an empty build folder on a clean checkout of
commit 0bf6e31 (design 4 as trial t6, with the register tree's pin-buffer trim). The checkout
was moved to ac11dab during detailed routing; that commit changes only the ECO rounds, which
had not started, and documents.

* Tree stage: the same as t6 (skew 0.417 ns, latest 3.125 ns, 93 delay cells); the register
  tree's pin buffer stays clkbuf_16.
* Global route: no overflow, 369 trunk nets, 48 guide gcells below met3 off any pin.
* Detailed route: no marker, no open net. Trunk counts, as the stages print them:

  .. code-block:: text

     trunk segments after detailed routing: 369 nets, 8129 segments, trunk 3615, stub 2437, long_stub 2046, no_pin 31; 2077 wrong
     trunk segments after the antenna rounds: 369 nets, 8419 segments, trunk 3893, stub 2496, long_stub 1984, no_pin 46; 2030 wrong
     trunk segments after ECO round 3: 369 nets, 8489 segments, trunk 3931, stub 2515, long_stub 1999, no_pin 44; 2043 wrong

* ECO rounds: round 1 started at -0.130 ns (the scan-enable input) and moved 42 scan-enable
  endpoints to 4 new buffers; round 2 started at +0.076 ns and moved none; round 3 ended at
  +0.077 ns with no transition miss.
* Sign-off command: ``SIGNOFF FAIL tcr (not signed off): 29 passed; failed: clocks``.

  .. code-block:: text

     fail slew/func/tt_025C_1v80: 151.67 ps (at most 150), u_dec.g_lane[0].u_lane.g_fifo[0].stored[6]_reg/CLK; 2 of 7037 pins over

  The two pins hang on ``u_dec.g_gate_fifo[0].u_gate.u_cell_copy1027``, a gate copy with two
  registers 46 um apart that the balance took down to sdlclkp_1: on placement estimates its
  loads stood under the 0.22 ns leaf bound, on routed wires they did not. Review finding E4
  named the gate leaves' load as the risk. Commit 3824873 makes the first ECO round size up
  every core clock leaf whose clock pins see more than 0.215 ns at the slow corner on extracted
  wires; it has not yet been through a full run.
* Every other check of the command passes: setup +0.081 ns at the slow corner, hold +0.231 ns
  at the slow and +0.106 ns at the fast corner, clk_core port skew 0.269 ns, static drop
  0.054%, no DRC marker, LVS clean, equivalence, 24 of 24 gate-level runs, and the record.
* Own checks: core skew 0.559 ns and insertion delay 2.973 ns (mean 2.708 ns; earliest
  ``u_loop.sym_data[1]_reg/CLK`` 2.414 ns, latest
  ``u_dec.u_writeback.g_hold[4].g_position[3].stored[0]_reg/CLK`` 2.973 ns); the register tree
  2.619 to 2.791 ns inside at the slow corner and 0.907 to 0.970 ns inside the core's 0.881 to
  1.085 ns at the fast corner; derated slack passes in every group (register to register
  +0.139 ns aged, scan +0.081 ns); read-back of every view, floorplan, scan shift (4,408
  cycles, no miss) and four-state pass. The trunk report fails with 2,043 wrong segments.

The clock and trunk reports on back-18's final layout:

.. code-block:: text

   PASS core:skew              0.559 ns (limit 0.6), earliest u_loop.sym_data[1]_reg/CLK 2.414,
                               latest u_dec.u_writeback.g_hold[4].g_position[3].stored[0]_reg/CLK 2.973
   PASS core:insertion         2.973 ns (limit 3.5), mean 2.708 ns
   PASS register:insertion     2.619 to 2.791 ns, mean 2.729 ns, against core 2.414 to 2.973 ns
   PASS register:insertion_fast  0.907 to 0.970 ns, mean 0.948 ns, against core 0.881 to 1.085 ns

   trunk_report: 369 trunk nets (clk_core 312, clk_reg 7, clk_sample 50), 8489 segments
     met1    1845 segments     3353.9 um
     met2    2713 segments     8501.0 um
     met3    2856 segments    47892.1 um
     met4    1075 segments    41869.9 um
     verdicts: trunk 3931, stub 2515, long_stub 1999, no_pin 44
   trunk_report: FAIL, 2043 wrong nets or segments
   FAIL clk_core_pin_net  met2  1299.660 14.720 1299.800 20.130  0.140  5.410  5.155  long_stub clk_core_pin/Y

Against the releases (routed figures; 1.0 from back-11, 1.1 from back-15, 1.2 from back-20):

==================================  ============  ============  ============  ============
figure                              release 1.0   release 1.1   back-18       release 1.2
==================================  ============  ============  ============  ============
core skew (ns)                      0.749         0.544         0.559         0.560
latest insertion delay (ns)         3.860         3.021         2.973         2.974
mean insertion delay (ns)           -             2.737         2.708         2.708
delay cells in the core tree        -             533           93            93
trunk nets                          920           786           369           369
long stubs below met3               1,653         2,420         1,999         2,002
segments below met3 off any pin     170           46            44            42
clock power (mW, estimate)          12.97         16.57         15.67         15.67
total power (mW, estimate)          61.898        65.467        64.613        64.614
setup, slow corner (ns)             +0.256        +0.197        +0.081        +0.081
hold, slow corner (ns)              +0.025        +0.282        +0.231        +0.231
hold, fast corner (ns)              +0.047        +0.105        +0.106        +0.106
==================================  ============  ============  ============  ============

Release 1.0's tree had no delay cells of this kind (its balance added band twins after
routing), and its mean insertion delay was not recorded. Release 1.1's long stubs are its
wrong segments less those off any pin. The power figures rest on the SRAMs' typical-only views.
On back-18 the sign-off setup figure (+0.081 ns) is the scan-enable input after the ECO move
(the scan group of ``scripts/derated_slack.tcl``, +0.081 ns aged); register to register has
+0.139 ns.

Run back-19
-----------

Back-19 continues back-18's build from its ECO stage on commit 3824873 (``make handoff``, the
sign-off command and the own checks; not from an empty folder). The first ECO round sized up 13
core clock leaves whose pins saw more than 0.215 ns at the slow corner, among them
``u_dec.g_gate_fifo[0].u_gate.u_cell_copy1027`` (sdlclkp_1 to sdlclkp_2, 0.243 ns). The sign-off
command ends ``SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults``:
worst clock pin 137.75 ps at the typical corner, setup +0.081 ns, hold +0.231 ns slow and
+0.106 ns fast, power 64.614 mW (15.67 mW clock, estimates). Own checks: core skew 0.560 ns,
insertion 2.974 ns (mean 2.708 ns), register tree inside at both corners, derated slack in
every group (register to register +0.136 ns aged), and the trunk report fails with 2,044 wrong
segments (2,002 long stubs, 42 off any pin). No release is made from it, since the run of
record must start from an empty build folder.

Run back-20 and release 1.2
---------------------------

Back-20 is ``make signoff`` at 8 threads from an empty build folder on a clean checkout of
commit 828ff75. Its stages repeat back-18's to the ECO stage: the same tree-stage balance (93
delay cells, the same targets level by level), 369 trunk nets, and trunk counts of 2,077 wrong
segments after detailed routing and 2,030 after the antenna rounds. The first ECO round sized
up the same 13 clock leaves as back-19, and every figure below equals back-19's.

The trunk report's counts by stage:

=============================  =====  =========  ======  =====
after                          nets   long stub  no pin  wrong
=============================  =====  =========  ======  =====
detailed routing               369    2,046      31      2,077
antenna rounds                 369    1,984      46      2,030
ECO round 1                    369    2,001      44      2,045
ECO round 2                    369    2,004      43      2,047
ECO round 3 (final)            369    2,002      42      2,044
=============================  =====  =========  ======  =====

The sign-off command ended ``SIGNOFF FAIL tcr (not signed off): 29 passed; failed: clocks``, and
the only failing item was the pending row itself: ``nothing fails under the pending row
tcr:clocks:slew/*: remove the row``. Every clock pin is under the limit (worst
``u_dec.u_pb0.rdata1[10]_reg/CLK`` at 137.75 ps at the typical corner, 0 of 7,037 over), and
every other check passes: setup +0.081 ns (``scan_en`` to a write-back register's SCE), hold
+0.231 ns slow and +0.106 ns fast, clk_core port skew 0.269 ns, static drop 0.054% (VPWR) and
0.042% (VGND), power 64.614 mW with 15.67 mW of clock (estimates), DRC, LVS, equivalence and
24 of 24 gate-level runs. Own checks: core skew 0.560 ns and insertion 2.974 ns (mean 2.708
ns), the register tree inside the core's window at the slow corner (2.619 to 2.791 ns) and at
the fast corner (0.907 to 0.970 ns), derated slack in every group (register to register
+0.136 ns aged, +1.117 ns fresh; aging costs 0.981 ns), the hand-off views read back, the
final floorplan, scan shift through all 8 chains and the four-state run pass; the trunk report
fails with 2,044 wrong segments.

Commit b32f74f removes the pending row and nothing else. On back-20's build at that commit,
``signoff run signoff/tcr.toml --record`` wrote runs/signoff.csv (verdict ``SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``), and
``signoff run signoff/tcr.toml --release`` ended ``SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults``. Release 1.2 is commit
b32f74f.

The pictures doc/images/clock_tree.png (``make tree-picture``) and doc/images/routed_small.png
(flow/finish.tcl) are back-20's.

