ECO trunk session, scan-enable moves, run back-22
=================================================

Run back-21 failed the sign-off command at seven clock leaves that the first ECO round had
resized under held trunk via stacks, and on the scan-enable input's setup (-0.099 ns at 21
endpoints). Routing the trunk nets of resized leaves with the other nets (back-21b) undid the
trunk route on them. This record covers the trunk session that the ECO rounds now have, the
scan-enable moves, the trials on back-21's databases that shaped both, and run back-22, the
run of record on commit 666a504.

Trunk session in the ECO rounds
-------------------------------

An ECO round now runs in sessions (commit 865f807). The first makes the round's edits and
its incremental global route, and removes the wire of every trunk net on a resized leaf,
since the held via stack was placed for the old master's pin. If a trunk net is left without
a wire, the session writes a retry database and exits with 3, and make runs the round again
from it. The next session routes those nets alone on met3 and met4, every other net held, as
the trunk stage does. A net still marked there against held signal wiring is routed alone once
more, after the signal nets of its markers lose their wires; a net marked again goes to the
route of the other nets. The last session routes the rest with the trunk wiring held and runs
the antenna rounds, which send a trunk net given a diode back to a trunk session the same way.

trial-E1 ran ECO round 1 on back-21's routed database (``5_route.odb``) at 6 threads:

.. code-block:: text

   clock leaves sized up for transition: 13
   trunk nets on resized leaves, to be routed alone again: 11 clk_core_tap_51_net ...
   trunk route: pass 1, 3 markers on 2 trunk nets, 1 antenna violations, 108 s
   trunk session: 2 marked nets to be routed alone again after 3 signal nets in their way
     lost their wires net8847 u_reest.z_value\[6\] u_llr.u_gate.enable
   trunk route: pass 1, 0 markers on 0 trunk nets, 0 antenna violations, 35 s

Taps 88 and 10 had met a met2 short and met1 spacing at their leaves' pins against signal
wiring that the first trunk session held. With that wiring removed, both routed alone without
a marker, and the three signal nets were routed after them. The first route of the other nets
then left three trunk nets open without a marker (taps 96, 108 and 142, in five, two and three
pieces). They were among the 11 that back-21's trunk route had left to the other nets, and the
route read them with their old wires, as it reads any other net's. Such nets are now routed
afresh from their guides at the first route of every session, and a changed one keeps its
wire between two routes of one session (trunk nets routed with the other nets are no longer
held, since one held so in back-21b kept a met1 spacing marker against a scan-enable net).
Round 1 then ended with no marker, no open net and 68 wrong trunk segments, in four sessions.

Before the trial of the whole ECO stage, a reviewer who had not written the change worked
cases through it; findings Q1 to Q7 and their fixes are in doc/design_review.rst.

Scan-enable moves
-----------------

Back-21's enable failure came from round 2's moves: five buf_16, each fed from a leaf's input,
took that net from 0.213 to 0.294 pF (0.067 pF of it their inputs), and the 21 endpoints left
on the net's other leaves from +0.061 to -0.095 ns, with no round after it to move them. The
trials on trial-E1's database:

========  =========================================  ===================  ===================
trial     moves                                      worst enable, start  worst enable, final
                                                     of round 3 (ns)      layout (ns)
========  =========================================  ===================  ===================
back-21   buf_16, 24 inputs, 0.05 ns, rounds 1-2     -0.095               -0.099 (sign-off)
trial-E2  buf_4, 24 inputs, 0.08 ns, rounds 1-3      -0.007               -0.007
trial-E3  buf_4, 12 inputs, 0.08 ns, rounds 1-3,     +0.023               -0.050
          moved again from an earlier buffer
trial-E4  as E3, round 3 without moves               +0.023               +0.023
========  =========================================  ===================  ===================

(Round 1 of all three trials is trial-E1's, with buf_8 and 24 inputs. The final figures are
on wires extracted from the round-3 database by the flow, at the slow corner.) In trial-E2 a
buf_4 with 22 enable inputs took 0.124 pF, 0.54 ns of transition and 0.86 ns of delay. In
trial-E3 round 3 hung a new buffer on ``rebuffer13309``, a buf_2 that repair had put after a
leaf, and nothing judged it again. The flow keeps E4's moves (commit 666a504). Trunk wiring
after the rounds of E2 and E3: 69 and 67 wrong segments, no marker, no open net.

Run back-22
-----------

Back-22 is ``make signoff`` at 8 threads from an empty build folder on a clean checkout of
commit 666a504. Its stages through the antenna rounds give the same figures as back-21's
(the same tree, 93 delay cells; the trunk route leaves the same 11 nets to the other nets;
70 wrong trunk segments after detailed routing, 69 after the antenna rounds). The ECO rounds:

.. code-block:: text

   round 1: 122 scan-enable endpoints under 0.08 ns of setup moved to 22 new buffers
   trunk nets on resized leaves, to be routed alone again: 11 clk_core_tap_51_net ...
   trunk session: 2 marked nets to be routed alone again after 3 signal nets in their way
     lost their wires: u_reest.z_value\[6\] u_llr.u_gate.enable net8847
   trunk session: 2 trunk nets routed alone, 0 marked
   round 2: slow setup WNS -0.008 ns; 105 scan-enable endpoints under 0.08 ns moved to 12
     new buffers
   round 3: slow setup WNS -0.031 ns TNS -0.274 ns
   trunk segments after ECO round 3: 369 nets, 9961 segments, trunk 9795, stub 99,
     long_stub 61, no_pin 6; 67 wrong nets or segments; long stubs joining two pins 28,
     from one pin 33

No ECO round left a router marker or an open net. The sign-off command:

.. code-block:: text

   SIGNOFF FAIL tcr (not signed off): 26 passed; failed: routing, drc, record; open: slack
   fail setup/func/ss_100C_1v60: -0.034758 ns (at least 0), scan_en to
     u_dec.u_writeback.g_hold[5].g_position[3].stored[4]_reg/SCE; 9 of 23786 endpoints miss
   fail pending/rules/*: nothing fails under the pending row tcr:routing:rules/*: remove the row
   fail pending/rule/ct.1_b: nothing fails under the pending row tcr:drc:rule/ct.1_b: remove the row
   fail excepted_endpoints: 19215, recorded as 19213 (within 0.02)

* Routing and DRC are clean: the li1 shorts and mcon markers of back-21 are gone with the
  trunk session, and the two pending rows that stood for them are removed. The record check
  compares with release 1.2's figures, which a release would record again.
* Slack: the scan-enable input misses at 9 endpoints by up to 0.035 ns. Round 2 moved them
  from a round-1 buffer to ``scan_enable_eco2_10``, a buf_4 fed from that buffer's input, which
  is driven by ``rebuffer13309``, a buf_2 that repair had put after ``split13311``
  (0.594 ns). Round 3 starts at -0.031 ns and moves nothing, by design since trial-E3. The
  fix, commit 4854313 and not yet in a full run, feeds a new enable buffer from the input of any
  buf_1, buf_2 or buf_4 in front of its source (trial-E5 below). The derated
  report shows the same miss in its scan group (-0.035 ns aged, +0.528 ns fresh).
* Own checks: the clock report, the floorplan check, the scan shift (8 chains, 4,408 shift
  cycles, no miss) and the four-state run pass. The trunk report fails with 67 wrong segments
  (below). The read-back of the fast timing model fails on one arc by 0.6 ps over its 2 ps
  bound: ``MISMATCH core_rst_n setup_rising from clk_core: model -0.3284, flat -0.3310 ns``;
  release 1.2's passed, and the cause is not yet read.

The trunk report's 67 wrong segments (61 long stubs, 28 of them joins, and 6 segments off any
pin) all lie on 10 of the 11 trunk nets that the trunk route left to the other nets (taps 80,
96, 102, 108, 111, 137 and 142, tap 137's delay net, column 46 and region 11). The 11 trunk
nets of the resized leaves, routed alone again in the ECO trunk session, carry none.

``doc/images/tap_back_22.png`` (``make tap-picture`` on back-22's final database) shows
``clk_core_tap_40_net`` round the clock input of
``u_loop.u_correlator.u_history_gate.u_cell_copy296``, as ``tap_release_1_2.png`` does for
release 1.2: met3 green, met4 yellow, each leaf input reached by its via stack.

Against the releases (release 1.1: back-15 and back-16's first detailed route; release 1.2:
back-20; routing time is the wall time of detailed routing at 8 threads, the trunk route
included):

==================================  ============  ============  ============  ============
figure                              release 1.1   release 1.2   back-21       back-22
==================================  ============  ============  ============  ============
trunk nets                          786           369           369           369
wrong segments after detailed       2,582         2,077         70            70
routing
long stubs after detailed routing   2,570         2,046         63            63
of them joining two or more pins    -             1,460         37            37
segments off any pin, detailed      12            31            7             7
routing
wrong segments, final layout        2,466         2,044         77            67
long stubs, final layout            2,420         2,002         70            61
of them joining two or more pins    -             1,366         40            28
segments off any pin, final         46            42            7             6
sinks sharing a gcell / abutting    -             151 / 459     151 / 459     151 / 459
core skew (ns)                      0.544         0.560         0.586         0.583
latest insertion delay (ns)         3.021         2.974         3.048         3.044
mean insertion delay (ns)           2.737         2.708         2.752         2.751
clock power (mW, estimate)          16.57         15.67         -             15.85
total power (mW, estimate)          65.467        64.614        64.822        64.818
setup, slow corner (ns)             +0.197        +0.081        -0.099        -0.035
register to register, aged (ns)     +0.197        +0.136        +0.279        +0.136
hold, slow corner (ns)              +0.282        +0.231        +0.316        +0.225
hold, fast corner (ns)              +0.105        +0.106        +0.116        +0.105
DRC markers after detailed routing  0             0             0             0
DRC and routing markers, sign-off   0             0             28            0
detailed routing time (minutes)     -             19            40            40
==================================  ============  ============  ============  ============

Back-22's hold figures are the sign-off command's; its worst clock pin is 142.45 ps at the
typical corner and the port skew of clk_core 0.269 ns at the slow corner. Back-22 is not a
release: the scan-enable setup fails, so release 1.2 stays the latest release.

trial-E5 ran ECO rounds 2 and 3 of commit 4854313 at 6 threads on back-22's round-1 database and
its extracted wires. Round 2 started, as in back-22, at -0.008 ns and moved the same 105
endpoints, to 15 buffers instead of 12. Round 3 started at 0.000 ns, and the flow's extraction
of the round-3 database reads, at the slow corner:

.. code-block:: text

   slow  setup WNS    0.000 ns TNS      0.000 ns   hold WNS    0.225 ns
   u_dec.u_writeback.g_hold[7].g_position[6].stored[3]_reg/SCE   12.1999   12.1995    0.0005 (MET)

The worst endpoint is now one left on another leaf of ``split13311``, whose net the moved
endpoints' buffers load (0.510 ns before, 0.559 ns after). That passes by half a picosecond on
the flow's own extraction, which is no margin, so the enable's budget stays on the pending
list until a full run shows it with room to spare.
