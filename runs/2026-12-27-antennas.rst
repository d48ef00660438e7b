Antennas in the GDS, runs back-31 and back-32
=============================================

Release 1.4's layout (run back-30) passed the sign-off command's antenna check and the flow's
own ``check_antennas``, while its GDS breaks the antenna rule: net1511's met3 reaches a side-area
ratio of about 5,580 at ``place13279/A`` against the technology LEF's 4,513 for its diffusion.

Run back-31
-----------

Run back-31 is ``make gds`` at 12 threads from an empty build folder on a clean checkout of
commit 1e7f38d, release 1.4's flow. Its stage reports give back-30's figures (global route
-1.672 ns, ECO rounds +0.053 ns setup, 84 wrong trunk segments after the antenna rounds), and
its final database holds 1,965 antenna diodes.

The GDS antenna check (scripts/gds_antenna.drc, commit d7138cd) on its GDS took 30 minutes and
lists three nets over the limit at met3, each at the two transistors of one cell input:

.. code-block:: text

   met3  ratio 5549.5 limit 4512.7 gate 0.1590 diff 4.7817: place13279/A (sky130_fd_sc_hd__buf_2, net net1511)
   met3  ratio 5307.1 limit 4869.1 gate 0.1590 diff 5.6727: place12515/A (sky130_fd_sc_hd__buf_2, net net12516)
   met3  ratio 6073.5 limit 5581.9 gate 0.2475 diff 7.4547: _55905_/A (sky130_fd_sc_hd__inv_1, net net9505)

Cause
-----

net1511 runs about a millimetre from ``wire1511`` (a buf_12 by the south edge) to two buf_2
inputs, and the antenna rounds had put 11 diodes beside ``place13279``: 11 x 0.4347 um2 is the
4.78 um2 of diffusion that sets the limit of 4,513 at met3, where the buf_12 is joined only
through met4. The kit LEF gives the diode cell's pin ``DIODE`` an ``ANTENNAGATEAREA`` of
0.4347 um2 as well as its ``ANTENNADIFFAREA``, but the cell has no poly (its GDS has one
diffusion shape and no poly). OpenROAD's checker takes every input pin with a gate area as a
gate, so each diode added 0.4347 um2 to the gate area of the net as well as to its diffusion,
and the ratio it computed fell with every diode.

On back-31's routed database before the ECO rounds (``5_route.odb``), ``check_antennas`` finds
no violation. With the diode pin's antenna model emptied in the same session
(``createDefaultAntennaModel``) it finds the same three nets, net1511 at 5,549.48 against
4,512.68 on met3, the figures of the GDS check. Its diffusion is counted by the layer that joins
it: at met4, where the buf_12 joins, the limit of net1511 is 5,581.88.

No input pin of the kit's cell LEFs lacks a gate area (a scan of sky130_fd_sc_hd and
sky130_ef_sc_hd), and the SRAM LEF copies already give every SRAM input one, so the diode's
pin is the one value changed.

Run back-32
-----------

Commit d7138cd clears the diode pin's gate area at the start of the global-route stage. Run
back-32 ran ``make gds`` at 12 threads on a clean checkout of that commit, from back-31's
database after the tree stage (the stages up to it are unchanged and their content stamps
matched). The global-route stage's three repair iterations put in 1,997 diodes and 792 jumpers,
against back-31's 1,675 and 789. The first iteration placed the same 771 jumpers and 1,612
diodes on both; after it 81 violations were left against back-31's 28. The antenna stage then gave six trunk nets diodes (back-31: one) and routed
them alone again, and the trunk route left one of them to the other nets with a marker. After
its last route no violation was left. The ECO rounds found 6, 1 and 0 after their routes and
repaired them. The final database holds 2,348 diodes (back-31: 1,965).

``make check-antenna-gds``'s check on back-32's GDS took 30 minutes and ends ``gds antenna: 0
violations``. ``check_antennas`` on the final database, with the cleared value that it carries,
finds none either (the antenna stage's and ECO rounds' last checks, and the sign-off command's
antenna check: "0 nets break an antenna rule").

``make handoff`` and ``signoff run signoff/tcr.toml`` on back-32's build passed every check but
``record``: its ``excepted_endpoints`` figure is 20,751 against the 20,623 recorded from
back-30, which must match exactly; which endpoints were added was not traced (back-32 has 383
more diodes and 388 more cells). Every other recorded figure is within its tolerance. ``signoff run signoff/tcr.toml --record`` on the same build at commit bc59027
ended:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===================================  ===============  ===============
figure                               back-30          back-32
===================================  ===============  ===============
setup WNS, slow corner, both modes   +0.053 ns        +0.039 ns
hold, slow and fast corner           +0.294, +0.110   +0.305, +0.110
register to register, aged, fresh    +0.053, +1.024   +0.039, +1.025
SRAM read, aged (estimate)           +3.323 ns        +3.318 ns
scan group, aged                     +0.548 ns        +0.498 ns
core skew, insertion delay           0.475, 2.969 ns  0.478, 2.975 ns
register tree, slow corner           2.688 to 2.824   2.688 to 2.819
register tree, fast corner           0.932 to 0.980   0.931 to 0.977
clock-pin slew at typical            144.81 ps        147.07 ps
port skew of clk_core, slow corner   0.226 ns         0.221 ns
final cells, cell area               59,227, 510,944  59,615, 512,034
antenna diodes                       1,965 (back-31)  2,348
power, clock power (estimate)        66.721, 16.36    66.737, 16.37 mW
IR drop VPWR, VGND (estimate)        0.054, 0.048%    0.054, 0.048%
trunk report, wrong segments         87 on 342 nets   104 on 342 nets
GDS antenna check                    3 nets (back-31) none
===================================  ===============  ===============

Own checks
----------

The clock report at both corners, derated slack, views read back, floorplan, scan shift (8
chains, 4,716 cycles), the four-state check and the GDS antenna check pass. The trunk report
fails, as on every run: 104 wrong segments on 342 trunk nets, all long stubs below met3 (14
after the trunk route, 102 after the antenna rounds). The antenna stage sent six trunk nets that
its repair gave diodes back to the trunk route, against one on back-31, and that route left one
of them to the other nets with a marker.
