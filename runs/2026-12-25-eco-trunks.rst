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

Not finished when this record was written.
