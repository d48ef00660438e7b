Trunk routing order, attempts A to C, run back-21
==================================================

Release 1.2 (run back-20) passes the sign-off command, but the trunk report finds 2,044 wrong
segments on its final layout: 2,002 stubs below met3 longer than pin access needs and 42
segments below met3 that touch no pin. This record measures the joins behind those stubs,
covers the attempts at their cause and the run of record that follows them.

Joins
-----

The trunk report now sorts each long stub by the group of stubs that it belongs to (stubs that
touch in plan view): a group that touches two or more pins of its net joins them below met3, a
group that touches one runs from that pin to the net's own met3. The routing stages print the
same split, and the stages before detailed routing print the sinks of each trunk net by their
gcell distance to the nearest other sink of the net (clock cells only; an antenna diode stands
beside the pin it protects). On back-20's databases:

==========================================  =========  =========  =========  ======
database                                    long       joining    from one   off
                                            stubs      two pins   pin        pin
==========================================  =========  =========  =========  ======
first detailed route (``5_2_route.odb``)    2,046      1,460      586        31
final (``6_final.odb``, release 1.2)        2,002      1,366      636        42
==========================================  =========  =========  =========  ======

The joining groups of the final layout touch 2 pins (730 stubs), 3 pins (278), 4 (166), 5
to 9 (192). Of the 1,966 clock-cell sinks of trunk nets, 151 share a gcell with another sink
of their net and 459 stand in an abutting gcell; 352 are two gcells from the nearest, 1,004
three or more. A listing from the final trunk report, where two leaf inputs of one tap are
joined on met2 over 24 um (``doc/images/tap_release_1_2.png``):

.. code-block:: text

   net                  layer  xmin      ymin     xmax      ymax     length  beyond  verdict   group
   clk_core_tap_40_net  met2   1738.500  479.840  1738.640  503.780  23.940  30.145  long_stub 2_pins
       u_loop.u_correlator.u_history_gate.u_cell_copy296/CLK
   clk_core_tap_40_net  met2   1747.700  542.740  1747.840  566.850  24.110  23.855  long_stub 2_pins
       u_loop.u_correlator.u_history_gate.u_cell_copy305/CLK

Two thirds of the long stubs are joins, so the router's freedom to run a trunk net below met3
from pin to pin is the main cause, and the stubs from one pin are the rest.

Attempt A, sinks apart
----------------------

Commit 328e99b moves every sink of a trunk net, where needed, to the nearest gcell at least
two gcells from the other sinks of its net, once before the core tree's balance and once after
every tree is built. The trial (trial-A) ran the tree stage at 4 threads on back-20's scan
database, with a single pass after the balance, then the tree repair and the global route.

=================================  ============  ============
tree stage (placement estimates)   release 1.2   trial-A
=================================  ============  ============
sinks moved                        -             393 + 37
sinks sharing a gcell              151           0
sinks in an abutting gcell         459           37
skew (ns)                          0.417         0.451
latest insertion delay (ns)        3.125         3.143
mean insertion delay (ns)          2.906         2.954
delay cells                        93            57
trunk nets after global routing    369           333
=================================  ============  ============

The free leaves moved away from their registers come out late (112 leaves in the 3.05 ns bin
against 71), and the balance no longer brings them back, so the skew rises by 0.034 ns where
release 1.2 had 0.040 ns of routed margin. The legalization after the last pass moved 37 sinks
back beside another of their net, which the alternating passes of 328e99b address.

On a detailed-routing trial with the old routing order (trial-A-route, the route stage of
release 1.2 on trial-A's global route, 4 threads, 27:42 of routing, no marker, no open net):

.. code-block:: text

   trunk_report: 333 trunk nets (clk_core 276, clk_reg 7, clk_sample 50), 8029 segments
     verdicts: trunk 3861, stub 2300, long_stub 1842, no_pin 26
     long stubs joining two or more pins of their net below met3 1185, from one pin 657
   trunk_report: FAIL, 1868 wrong nets or segments

Sinks two gcells apart are still joined: the router runs met1 and met2 across the gcells
between them (``clk_core_centre_1_net`` joins seven pins on met1 and met2 over 16 um). A alone
takes the wrong segments from 2,077 to 1,868, and is not kept in the flow, for its skew.

Attempt B, trunks routed first and held
---------------------------------------

The trunk nets are routed alone with met3 as the lowest routing layer, every other net held,
and their wiring is then held while the other nets are routed (doc/plan.rst, "Trunk pin
access"). A held net is special for the while, with its wire detached and its shapes copied as
special wiring; the trunk shapes are grown by the rule's extra spacing of 0.3 um.

* trial-B1: the trunk route alone on back-20's global route, 4 threads. The router reached
  every li1 pin by a via stack and put no wire on li1, met1 or met2. Markers fell from 1,818
  in the first iteration to none after about 25 iterations, in 930 s; the trunk report found
  no wrong segment on the result (9,959 segments, all on met3 and met4, 9,643 vias).

  .. code-block:: text

     Total wire length on LAYER met1 = 0 um.
     Total wire length on LAYER met2 = 0 um.
     Total wire length on LAYER met3 = 52185 um.
     Total wire length on LAYER met4 = 48017 um.

* trial-B2: both routes in one session. The route of the other nets stopped at once on
  ``[ERROR DRT-0218] Guide is not connected to design`` for every signal net: the detailed
  router keeps the design that it read at its first call in a session, in which those nets
  were special. The flow now runs the two routes in sessions of their own (a new stage,
  ``5_2_trunks.odb``).
* trial-B3: the two sessions on back-20's global route, 5 and 6 threads. The trunk route
  ended without a marker in 751 s. The route of the other nets ran its iterations and then
  stopped with a segmentation fault in ``drt::io::Writer::updateDbAccessPoints``, at
  ``odb::dbITerm::setAccessPoint``: the held trunk pins kept the access points that the trunk
  session had stored, which the router does not compute again for a special pin. Held pins
  now lose their stored access points (commit 94de237).

* trial-B3, continued with the access-point fix: the route of the other nets ended with no
  open net and with every trunk wire still on met3 and met4 (0 wrong segments after detailed
  routing), in 23:18 at 6 threads. It left 4 markers. Two are met4 shorts between
  ``u_dec.u_pb2.dout1[17]`` and ``clk_core_tap_142_net`` at (1050.7, 62.8) um: the held trunk
  wire ran in front of the SRAM pin and left its net no way in. The trunk route now keeps room
  in front of every SRAM pin on met3 and met4 (commit 3b928b7). The other two are met4 spacing
  markers between a signal net and CB0's edge.
* trial-B3, antenna stage: the first antenna check found 228 violations, and the repair gave
  diodes to 18 trunk nets. Routed alone again among the held signal wires, those nets kept 12
  markers on 9 nets after 39 minutes, and the trial was stopped. The trunk route now checks and
  repairs the trunk nets' antennas in its own session, while no signal wire is in the way, and
  routes the changed nets again there (commit 0741ab0).

* trial-B4: the trunk session of commit 0741ab0 (room at the SRAM pins, antenna repair in the
  session) on back-20's global route, 4 threads. The first pass took 42 minutes: the markers
  fell from 1,871 to 8 or 9 by the 14th iteration and stayed there to the 64th. Six of the
  seven markers left were trunk wires against the room in front of an SRAM pin, one between a
  tap net and its own delay cell's net. The antenna check then found 6 violations and the
  repair gave diodes to 19 trunk nets. The trial was stopped in its second pass. Since then a
  pass ends after 20 iterations, and a trunk net left in the room is routed with the other
  nets (commit 505f131).

With trial-A's tree, the trunk route (trial-AB, 5 threads) also ended without a marker, in
273 s against 751 s: sinks apart make the trunk route easier, but the flow does not keep
them.

* ECO rounds: round 1 sized up 13 clock leaves, as on back-20, and found one of the 11 trunk
  nets on them (``clk_core_tap_88_net``) open at its resized leaf, which it routed with the
  other nets; rounds 2 and 3 touched no trunk net. Each round ended with no marker and no open
  net, and the final stage, the views and the GDS followed:

  .. code-block:: text

     trunk segments after ECO round 3: 369 nets, 9917 segments, trunk 9711, stub 129,
       long_stub 70, no_pin 7; 77 wrong nets or segments; long stubs joining two pins 40,
       from one pin 30

Against the releases
--------------------

Release 1.1's figures are back-15's final ones and back-16's first detailed route (the same
flow); release 1.2's are back-20's. Joins and sink spacing were not measured before this
record, so release 1.1 has none. Routing time is the wall time of detailed routing at 8
threads, the trunk route included.

==================================  ============  ============  =============  ==============
figure                              release 1.1   release 1.2   trial-A-route  back-21
==================================  ============  ============  =============  ==============
trunk nets                          786           369           333            369
wrong segments after detailed       2,582         2,077         1,868          70
routing
long stubs after detailed routing   2,570         2,046         1,842          63
of them joining two or more pins    -             1,460         1,185          37
segments off any pin, detailed      12            31            26             7
routing
wrong segments, final layout        2,466         2,044         -              see below
sinks sharing a gcell / abutting    -             151 / 459     0 / 41         151 / 459
DRC markers after detailed routing  0             0             0              0
detailed routing time (minutes)     -             19            28 (4 thr.)    40
==================================  ============  ============  =============  ==============

Final figures, from the own checks and the sign-off command on back-21's build (back-21 fails
sign-off, see below):

==================================  ============  ============  ==============
figure                              release 1.1   release 1.2   back-21
==================================  ============  ============  ==============
wrong segments, final layout        2,466         2,044         77
long stubs, final layout            2,420         2,002         70
of them joining two or more pins    -             1,366         40
segments off any pin, final         46            42            7
core skew (ns)                      0.544         0.560         0.586
latest insertion delay (ns)         3.021         2.974         3.048
mean insertion delay (ns)           2.737         2.708         2.752
total power (mW, estimate)          65.467        64.614        64.822
setup, slow corner (ns)             +0.197        +0.081        -0.099
register to register, aged (ns)     +0.197        +0.136        +0.279
hold, slow corner (ns)              +0.282        +0.231        +0.316
hold, fast corner (ns)              +0.105        +0.106        +0.116
==================================  ============  ============  ==============

Clock power was not read for back-21. Its hold figures are the worst slack in the sign-off
command's hold reports of the functional mode.

Sign-off of back-21
-------------------

.. code-block:: text

   SIGNOFF FAIL tcr (not signed off): 27 passed; failed: routing, drc, slack
   fail rules/Short/li1: 7 in .../routing/violations.txt: clk_core_tap_10_net and
     inst:u_llr.u_gate.u_cell_copy338 at 1331.010 798.490 um, clk_core_tap_2_net and
     inst:u_loop.u_interpolator.u_history_gate.u_cell_copy221 at 740.830 664.870 um, ...
   fail rule/ct.1_b: 14 of 'ct.1_b : maximum length of mcon : 0.17um' at (740.84, 664.96) ...
   fail setup/func/ss_100C_1v60: -0.098774 ns (at least 0), scan_en to
     u_loop.sym_data[2]_reg/SCE; 21 of 23786 endpoints miss, by 1.793 ns in all

* Routing and DRC: the shorts, the li1 minimum-area markers and the mcon markers all lie at
  clock leaves that the first ECO round resized from sdlclkp_2 to sdlclkp_4. Their trunk nets'
  held via stacks were placed for the old master's clock input, and their li1 pads overlap
  other li1 of the new master. The CLK pins of the two sizes share an area, but the access
  point that the trunk route chose lies outside it. Commit b717b73 sends every trunk net on a
  resized leaf to the route of the other nets; run back-21b below shows that this does not
  serve.
* Setup: the scan-enable input misses by 0.099 ns at 21 endpoints in the functional mode,
  where release 1.2 had +0.081 ns. The ECO rounds move scan-enable endpoints with less than
  0.05 ns of setup to a new buffer in rounds 1 and 2; with the trunk wiring held and grown,
  the enable's routes changed and round 3 left these. Register to register is better than at
  1.2 (+0.279 ns aged against +0.136 ns).
* Own checks: core skew 0.586 ns (limit 0.6 ns; 0.026 ns more than 1.2, since the trunk wires
  now run longer on met3 and met4 and reach each pin through a via stack), insertion 3.048 ns,
  the register tree inside the core's window at the slow corner (2.636 to 2.813 ns) and the
  fast corner (0.911 to 0.975 ns), derated slack in every group but scan (above), scan shift
  through all 8 chains; the trunk report fails with 77 wrong segments, all on the 11 nets
  handed to the other nets by the trunk route and the one on a resized leaf
  (``clk_core_tap_88_net``) routed with them in ECO round 1.

Run back-21b took back-21's antenna database through the ECO stage on commit 0f74501 (the
trunk nets on resized leaves routed with the other nets, which may then take diodes). Round 1
routed 11 such nets with the other nets; round 2 stopped on two met1 spacing markers between
``scan_enable_leaf_146_net`` and ``clk_core_tap_34_net``, one of those nets, then held, and the
trunk report after round 2 counted 209 wrong segments (201 long stubs, 132 of them joins).
Routing a resized leaf's trunk net among the other nets undoes most of what the trunk route
gained on it, and a net routed so and then held keeps whatever spacing it was given. The ECO
stage needs a trunk session of its own instead.

What limits the trunk report now is the trunk nets that the trunk route cannot finish: six
that must pass the room kept in front of SRAM pins to reach leaves by the macros, and five
where the doubled spacing meets between via pads of pins a few microns apart. Those are the
cases for attempt C, together with a trunk session in the ECO stage, so that a resized leaf's
trunk net can be routed alone again.

The pictures ``doc/images/tap_release_1_2.png`` and ``doc/images/tap_back_21.png``
(``scripts/tap_picture.tcl``, 80 um square round the clock input of
``u_loop.u_correlator.u_history_gate.u_cell_copy296``) show ``clk_core_tap_40_net`` on release
1.2's final layout and on back-21's database after its antenna stage: met1 blue, met2 red,
met3 green, met4 yellow, pins white. On 1.2 two leaf inputs are joined on met2 over 24 um; on
back-21 each pin is reached by its via stack from met3.

Attempt C
---------

Back-21 left 11 trunk nets that the trunk route could not finish, six of them against the
room kept in front of SRAM pins. Attempt C takes the room away and routes the SRAM pin nets
first instead: a stage of its own (``5_2_srams.odb``, commit 997ddff) routes the 956 SRAM
signal pin nets alone, every other net held, and the trunk route then holds their wiring, so
that a trunk wire meets the real SRAM wiring instead of a box 3 um deep in front of every pin.

trial-C1 ran the SRAM pin route and the trunk route of 997ddff at 6 threads on back-21's
global route (``5_1_grt.odb``, the same tree and guides as back-21's trunk route):

.. code-block:: text

   SRAM pin route: 956 nets routed alone, 54056 nets held
   SRAM pin route: 0 markers, 37 s
   trunk route: 369 trunk nets routed alone on met3 and met4, 54643 nets held
   trunk route: pass 1, 28 markers on 16 trunk nets, 7 antenna violations, 715 s
   trunk route: 19 trunk nets given diodes
   trunk route: pass 2, 50 markers on 16 trunk nets, 2 antenna violations, 1426 s

==========================================  ===============  ===============
trunk route on back-21's global route        B (back-21)      C (trial-C1)
==========================================  ===============  ===============
trunk nets with markers after pass 1         11               16
trunk nets with markers after pass 2         11               16
markers against SRAM pin wiring or room      6 nets           7 nets
markers between trunk nets                   5 nets           9 nets
time of pass 1                               567 s            715 s
==========================================  ===============  ===============

(The marker count printed after each pass adds up over the passes, since the router appends to
its marker file.) The SRAM pin nets of taps 82, 96, 97, 102, 104, 108 and 113 (``csb1_q`` of
PB0, ``dout1[16]`` of CB0, ``dout0[0]`` of SB0, ``dout1[0]`` of PB1 and four nets of pin
cells) leave the trunk no legal way past on met3 at the doubled spacing, where the room had
let it through beside the pin. Trunk nets against each other rose from five to nine
(column 4 against the delay nets of taps 136 and 137 and region 3, taps 137 and 138 against
their own delay cells' nets, column 46 against region 11). The trial was stopped after the
second pass, since more nets stayed marked than with the room, and commit 1ae15e1 takes the
stage out again. The three attempts at the cause have now run: A (sinks apart) costs skew, B
(trunks first and held) is in the flow, and C (SRAM wiring first) leaves more nets unfinished
than B.

Run back-21
-----------

Back-21 started as ``make signoff`` at 8 threads from an empty build folder on a clean
checkout of commit 0741ab0. Its trunk stage was stopped in its first pass, once trial-B4 had
shown a pass of 42 minutes, the checkout was moved to 505f131, and the run went on with
``make handoff``, the sign-off command and the own checks, as ``make signoff`` runs them. It
was continued twice more from its antenna stage (commits e2c7f73 and 54db29e) and once from
its ECO stage (commit a0f27dc), as below. The
stages before the trunk route read no file that 505f131 changes, and their stamps stood, so
only the trunk route and the stages after it ran again. Since it is not one ``make signoff``
from an empty folder on one commit, back-21 cannot be a release's run of record.

* Tree stage and global route: the same as back-20's (93 delay cells, skew 0.417 ns at the
  tree stage, no overflow, 369 trunk nets, 48 guide gcells below met3 off any pin).
* Trunk route (``5_2_trunks.odb``, 24 minutes): four passes of 20 iterations. After the first,
  9 markers on 11 trunk nets and 6 antenna violations; the repair gave diodes to 18 trunk nets,
  then to 5 more after the second pass, and the antennas were clean after the third. The
  markers of the 11 nets stayed through the fourth pass, so those nets went to the route of
  the other nets:

  .. code-block:: text

     trunk route: pass 1, 9 markers on 11 trunk nets, 6 antenna violations, 567 s
     trunk route: pass 4, 33 markers on 11 trunk nets, 0 antenna violations, 1455 s
     trunk nets left with a marker, to be routed with the other nets: 11 clk_core_column_46_net
       clk_core_region_11_net clk_core_tap_108_net clk_core_tap_80_net clk_core_tap_111_net
       clk_core_tap_114_delay_net clk_core_tap_137_net clk_core_tap_137_delay_net clk_core_tap_96_net
       clk_core_tap_142_net ...

  Six of them (taps 80, 96, 102, 108, 111 and 142) met the room in front of SRAM pins,
  where their leaves stand by the macros. The other five met each other: a tap's net against
  the net of its own delay cell (tap 137), and a column's input against the region net and a
  delay cell's net beside it. In both cases the rule's doubled spacing applies to the via
  landing pads of pins a few microns apart.
* Route of the other nets with 358 trunk nets held: 15 minutes, no marker, no open net.

  .. code-block:: text

     trunk segments after detailed routing: 369 nets, 9882 segments, trunk 9713, stub 99,
       long_stub 63, no_pin 7; 70 wrong nets or segments; long stubs joining two pins 37,
       from one pin 26

  All 70 wrong segments lie on 10 of the 11 nets routed with the other nets (14 on tap 142's
  net, 13 on tap 96's, 12 on tap 102's). The 358 held nets have no wire below met3 but the
  via stacks at their pins.
* Antenna stage, first try: the repair's jumpers took the wires of 4 held trunk nets (taps 6,
  42, 43 and 59), which the next route in the same session met as routed nets, and it stopped
  on ``DRT-0218 Guide is not connected to design``. The antenna rounds now repair with diodes
  only and send a trunk net left without a wire to a trunk session (commit e2c7f73), and the
  run went on from the antenna stage on that commit.
* Antenna stage, second try: the first round gave diodes to 2 trunk nets, which a trunk
  session routed alone without a marker; the held route after it left 5 antenna violations,
  and the next round moved the pins of 4 trunk nets again (the diodes' legalization pushed
  cells on trunk nets aside, and ``GRT-0243 Unable to repair antennas on net with diodes``
  stood for the nets already given diodes). With one session a round, the stage would have
  run out of its six sessions, and it was stopped. The cells on trunk nets are now locked
  while the repair places its diodes (commit 54db29e), and the run went on from the antenna
  stage on that commit. An earlier, stopped attempt at that commit had rewritten the trunk
  stage's content stamp; since the trunk stage's inputs at 54db29e have the same content as
  at 505f131, on which ``5_2_trunks.odb`` was made, that database's date was set after the
  stamp's so that make would not route it again. The stage then ended in its fifth session:
  two rounds still gave diodes to 2 and then 4 trunk nets, each set routed alone in a session
  of its own without a marker, and in the last session one round with diodes on signal nets
  only left no antenna violation. No marker, no open net, and the same 70 wrong trunk
  segments:

  .. code-block:: text

     trunk segments after the antenna rounds: 369 nets, 9920 segments, trunk 9751, stub 99,
       long_stub 63, no_pin 7; 70 wrong nets or segments; long stubs joining two pins 37,
       from one pin 26

* ECO round 1, first try: it sized up 13 clock leaves as on back-20, and then stopped before
  its route on ``11 trunk nets without a wire``: the incremental global route had removed the
  wires of the trunk nets whose leaves were resized. The ECO rounds now detach the trunk wires
  while the global router works and attach them again after it, and a trunk net whose held
  wire no longer reaches its resized leaf is routed with the other nets (commit a0f27dc). The
  run went on from the ECO stage on that commit.
