Tree designs 2 and 3, and run back-14
=====================================

Release 1.0's core tree misses the skew (0.749 ns) and insertion delay (3.860 ns) targets,
and design 1 (record ``2026-12-23-tree1``) missed them at the tree stage as well. This record
covers the end of run back-13, two further tree designs of different structure, the choice of
design 3 for the flow, and run back-14, which builds it from an empty folder.

All tree-stage figures are late arrivals at the slow corner with OCV and the aging derate, on
placement parasitics, read with ``scripts/clock_report.tcl`` and a per-level script, on the scan
database of run back-13 (the floorplan of f33e63c), except back-14's own tree stage. The
per-level script is not in the repository.

Run back-13, end
----------------

Back-13's ECO rounds 1 to 3 and final stage ran to the end on commit 9f89ba8: setup +0.157 ns
and hold +0.016 ns after the last round, no transition miss. The sign-off command on its build
ended ``SIGNOFF FAIL tcr (not signed off): 28 passed; failed: clocks, record``:

* clocks: 15 of 7,037 register clock pins over 150 ps at the typical corner in both modes, the
  worst 158.75 ps at ``u_dec.u_cb0.din0_q[11]_reg/CLK``, behind CB0;
* record: ``excepted_endpoints`` 17,081 against 16,979 recorded for release 1.0.

The own checks: core skew 0.594 ns (pass), insertion 3.740 ns (fail, mean 3.426 ns), register
tree inside the core window, derated slack, scan shift (8 chains, 7,037 flops) and four-state
pass; the trunk report fails (1,961 nets or segments), and the abstract's read-back failed on
the three clock pins, which it still expected on met2. Commit 14017f8 expects them on the
clock-pin layer; the read-back of back-13's abstract then passes.

Design 2: the stock builder over copied gates
---------------------------------------------

Every clock gate is copied beside each group of up to 8 of its registers within 100 um, as in
design 1, and the stock tree builder then builds the whole core tree above the gates and the
free registers (``clock_tree_synthesis`` on ``clk_core`` with sink clustering).

=====================================  =====  ========  ========  ========================
build                                  skew   latest    mean      cells
=====================================  =====  ========  ========  ========================
2a, builder's defaults                 1.335  4.889     4.153     653 clkbuf_16, 1,135 gates
2b, clusters of 12 within 100 um,      1.256  5.351     4.657     637 clkbuf, 1,135 gates
400 um between buffers
=====================================  =====  ========  ========  ========================

The builder puts the gates' clock pins and the SRAMs (1,151 sinks) on a tree of their own and
the 2,166 free registers on another, and clocks the gates about 1 ns after the registers'
leaves (latest 4.889 ns through ``u_reest.u_gate.u_cell_copy2``, earliest 3.554 ns on a
free register). The structure was dropped.

Design 3: a star at the root
----------------------------

In design 1 the levels above the taps carried both the distance and the fanout: the halves
and sixths drove 700 to 1,300 um of wire each, and cutting a level out (pin inverter, centre, 2
halves, 8 eighths, columns, taps) took the halves to 0.495 ns of transition, over the 0.4 ns
clock limit, at a latest of 3.430 ns and a skew of 0.636 ns. Design 3 separates the two. The
branch inverters stand together beside the centre inverter at the middle of the sinks, where
the net that feeds them is short, and each drives one long wire out to two region inverters.
Below the regions, columns, taps and leaves are as in design 1.

Each level is then balanced on the sinks below each cell rather than on its loads: the middle
of a cell's earliest and latest sink is brought to the latest such middle of its level, first
by size (a cell whose loads see more than 0.36 ns of transition is sized up before that), then
by one delay cell at the cell's input where the gap is larger than the smallest delay cell
gives. The leaves stop downsizing at 0.23 ns of transition (review finding C3).

============================================  =====  ======  ======  ======  =====  ==========
build                                         skew   latest  p50     delay   worst  note
                                                                     cells   slew
============================================  =====  ======  ======  ======  =====  ==========
s1: clkbuf_16 at the pin, 4 branches,         0.794  3.185   2.861   0       0.559  pin net
8 regions, balanced by size on loads
s2: as s1 with 12 regions, 46 columns         0.751  3.237   2.843   0       0.588  pin net
s3: clkinv_16 pin and centre, 6 branches,     0.297  3.139   3.016   1,137   0.445  a delay
12 regions, balanced on the sinks below                                             cell
s4: delay cell at a leaf only for 0.25 ns     0.378  3.162   2.966   705     0.445  a delay
                                                                                    cell
back-14 tree stage: 0.3 ns at leaves, delay   0.437  3.165   2.942   532     0.389  branch
cells bounded by the level's transition                                             nets
============================================  =====  ======  ======  ======  =====  ==========

With the same partition, the balance on the sinks below each cell took the skew from 0.79 to
0.30 ns; the delay cells are the price of it. Each step from s3 to back-14 trades skew for
fewer delay cells within the 0.45 ns budget. Back-14's tree stage, level by level
(out-arrival is the arrival at the loads of the level's cells):

.. code-block:: text

   level              cells  out-arrival min..max (ns)  worst transition (ns)
   pin (clkinv_16)    1      0.531                      0.276
   centre             1      0.874                      0.226
   branch             6      1.266..1.343               0.389
   region             12     1.548..1.802               0.302
   column             46     1.762..2.110               0.314   (6 delay cells)
   tap                129    2.066..2.590               0.361   (51 delay cells)
   leaf               1,563  sinks 2.728..3.165         0.230   (475 delay cells)

   sinks 6,434: p1 2.776, p5 2.811, p50 2.942, p95 3.105, p99 3.139
   earliest u_dec.g_lane[5].u_lane.magnitude_q[1]_reg/CLK 2.728 (gate copy under tap 69)
   latest   u_dec.u_cb1.read1_issued_reg/CLK 3.165 (delay cells at tap 126 and leaf 319)
   clk_reg 2.842 to 3.019 ns inside the core's 2.728 to 3.165 ns

The core tree has 1,563 leaves (428 clkbuf leaves and 1,135 gate leaves: the 72 gates and 1,063
copies), a pin inverter, 194 trunk inverters and 532 delay cells: 163 clkdlybuf4s18_1, 162
clkdlybuf4s15_1, 41 clkdlybuf4s25_1 and the rest clkbuf_1 and clkbuf_2 (``scripts/clock_report.tcl``
counts them by master). Their delays add up to 228 ns at the tree stage (0.429 ns on average,
0.662 ns the largest), read from the same placement estimates.

Design 1c through routing (r1c)
-------------------------------

Design 1c (commit 7179415) ran through ``make signoff`` at 6 threads as a first pass of copied
gates through routing. Global routing ended with no overflow (setup -1.462 ns, the scan-enable
input paths that the flow leaves free; fast hold +0.086 ns). The antenna stage then stopped on
DRT-1231 (``_55409_/B`` without an access point) in the detailed route of its first round,
which the routed database had passed. Run again in the same session with the wires of that
cell's nets removed, the route kept 1,061 violations through all its iterations, against 2,544
falling to 0 in back-13's first round. The antenna stage now leaves the database and exits,
and make runs it again in a new session (commit 553e986).

Run back-14
-----------

Back-14 is ``make signoff`` at 8 threads from an empty build folder on a clean checkout of
commit 830b686, with design 3 in the flow and ECO round 0 off. The checkout was moved to
cb22c14 during the tree stage and to 553e986 during detailed routing; each move changed only
the routing stages' retry on DRT-1231, before the stage that reads it, and the antenna stage,
which ran with the new script under the recipe that make had already read, never met it.
After the sign-off command, make's own checks began to route again, since the route stage's
input had changed; they were stopped, and the same checks were run by make on the finished
build with its final database and views held (``make -o``).

* Global route: no overflow, 785 trunk nets, setup -1.566 ns in the flow's view (the scan-enable
  input, which the flow leaves free), fast hold +0.086 ns.
* Detailed route: no marker, no open net; antenna rounds 109, 4, 0.
* ECO rounds 1 to 3: 42 drivers sized up for transition in round 1, 2 repeaters in round 2, no
  transition miss left, no clock cell added; fast hold +0.074 ns after round 3.
* Sign-off command: ``SIGNOFF FAIL tcr (not signed off): 27 passed; failed: slack, clocks,
  record``.

  - slack: setup at the slow corner in the functional mode -0.632 ns, ``scan_en`` to
    ``u_seq.count[5]_reg/SCE``, 563 of 23,812 endpoints, 110.7 ns in all. The same path had
    +0.449 ns on back-13. The scan enable reaches the flops' SCE 0.87 ns later than there, and
    the worst endpoint is now a flop with a reset (sdfrbp), whose setup is 0.2 ns longer. The 1,063 gate copies took their test enable from the
    original gates' net, which is the ``scan_en`` port's, buffered by the resizer, and so
    loaded the port's net that every scan flop's enable became later. Commit 0ced845 gives
    each copy its test enable from the nearest leaf of the scan-enable tree instead.
  - clocks: 3 of 7,037 register clock pins over 150 ps at the typical corner, the worst
    150.97 ps at ``u_dec.u_pb3.din0_q[16]_reg/CLK``. Commit 0ced845 bounds the leaves at 0.22
    ns at the slow corner instead of 0.23 ns.
  - record: the figures recorded for release 1.0 (excepted and timed endpoints, power, setup
    slack) differ, as a new tree and a failed slack item make them.
  - everything else passes, among it equivalence, gate-level simulation (24 of 24), LVS, DRC,
    electrical (no clock net over 0.4 ns), the clk_core port skew and hold at both corners.

* Own checks on the final layout (extracted slow corner, OCV and aging derate):

  - ``scripts/clock_report.tcl``: core skew 0.548 ns (pass), insertion delay 3.037 ns (pass),
    mean 2.740 ns; earliest ``u_dec.u_cb0.addr1_q[0]_reg/CLK`` 2.489 ns, latest
    ``u_dec.u_pb3.read1_due_reg/CLK`` 3.037 ns; the register tree 2.610 to 2.780 ns inside.
  - ``scripts/derated_slack.tcl``: fails on the scan group (-0.632 ns aged, -0.033 ns fresh),
    the same scan-enable path; register to register +0.050 ns aged and +1.010 ns fresh, hold
    +0.113 ns, and every other group passes.
  - ``scripts/trunk_report.tcl``: fails, 2,485 wrong nets or segments on 785 trunk nets, among
    them 54 segments below met3 that touch no pin; the first long stub is the pin inverter's
    input, 5.4 um on met2.
  - read-back of every hand-off view, floorplan at the final stage, scan shift (8 chains,
    7,037 flops, 4,408 shift cycles, no miss, the gate copies included) and the four-state
    check: pass.

Run back-15
-----------

Back-15 is ``make signoff`` at 8 threads from an empty build folder on a clean checkout of
commit 59b694d, which adds the two fixes of back-14 to its flow: each gate copy takes its test
enable from the nearest leaf of the scan-enable tree, and the leaves are bounded at 0.22 ns of
transition at the slow corner.

* Tree stage: 533 delay cells (6 at the columns, 51 at the taps, 476 at the leaves).
* Global route: no overflow, 786 trunk nets, fast hold +0.058 ns. The flow's setup of -1.552
  ns was first read here as the scan-enable input; run back-16, the same flow, shows that it is
  a correlator path (``u_loop.u_correlator.tap_bits[0]_reg`` to ``group_timing_q[6]_reg``) on
  global-route parasitics, which reads +0.383 ns on extracted wires after detailed routing
  (record ``2026-12-24-tree4``).
* Detailed route: no marker, no open net; antenna rounds 117, 5, 1, 0.
* ECO rounds 1 to 3: setup +0.197 ns, hold +0.055 ns, no transition miss, no clock cell added.
* Sign-off command: ``SIGNOFF FAIL tcr (not signed off): 29 passed; failed: record``. Every
  check passes but the record, whose figures were those of release 1.0 (excepted endpoints
  19,213 against 16,979, timed endpoints 40,764 against 37,521, power 65.467 against 61.898
  mW). Setup +0.197 ns at the slow corner (``u_dec.code_q[0]_reg`` to
  ``u_dec.changed_final_reg``), hold +0.282 ns at the slow and +0.105 ns at the fast corner,
  register clock pins at most 139.31 ps at the typical corner, clk_core port skew 0.262 ns at
  the slow corner, static drop 0.054% (VPWR) and 0.049% (VGND), no DRC marker, LVS clean,
  equivalence and 24 of 24 gate-level runs.
* Own checks: core skew 0.544 ns and insertion delay 3.021 ns (mean 2.737 ns; earliest
  ``u_dec.u_cb0.addr1_q[0]_reg/CLK`` 2.477 ns, latest ``u_dec.u_pb3.read1_due_reg/CLK`` 3.021
  ns), the register tree 2.609 to 2.779 ns inside; derated slack passes in every group
  (register to register +0.197 ns aged, +1.145 ns fresh, hold +0.105 ns); read-back of every
  view, floorplan, scan shift (4,408 cycles, no miss) and four-state pass. The trunk report
  fails: 2,466 wrong nets or segments on 786 trunk nets, 46 segments below met3 touching no
  pin.

Before and after
----------------

================================  ==============  ==============  ==============  ==============
figure                            release 1.0     back-13         back-14         back-15
                                  (back-11)       (1.0 tree,      (design 3)      (design 3,
                                                  new floorplan)                  fixed)
================================  ==============  ==============  ==============  ==============
core skew (ns, routed)            0.749           0.594           0.548           0.544
core insertion, latest (ns)       3.860           3.740           3.037           3.021
core insertion, mean (ns)         3.417           3.426           2.740           2.737
earliest sink                     u_dec.u_pb2.    u_dec.u_pb1.    u_dec.u_cb0.    u_dec.u_cb0.
                                  din0_q[20]      csb0_q          addr1_q[0]      addr1_q[0]
latest sink                       u_symbuf.u_sb0  u_loop.         u_dec.u_pb3.    u_dec.u_pb3.
                                  .rdata1[31]     u_interpolator  read1_due       read1_due
                                                  .y_q[15]
clock cells, all clocks           1,734           -               2,553           2,547
delay cells in the core tree      -               -               532 (228 ns     533
                                                                  at the tree
                                                                  stage)
clock cells added after routing   band twins      29 band twins   none            none
clock power (mW)                  12.97           -               16.50           16.57
total power (mW)                  61.898          -               65.407          65.467
setup, slow corner (ns)           +0.256          +0.157          -0.632          +0.197
sign-off command                  PASS            FAIL (clocks,   FAIL (slack,    FAIL (record)
                                                  record)         clocks,
                                                                  record)
================================  ==============  ==============  ==============  ==============

The clock cells are counted over the clkbuf, clkinv, clkdlybuf and sdlclkp masters in the
sign-off command's per-instance power, and the clock power is the command's own figure; the
power figures rest on the SRAMs' typical-only views and are estimates. Back-13's were not
read, and release 1.0's come from run back-12, which gave the same total.
The level-by-level delays of the tree stage are in the design 3 section above; the routed
tree was not broken down by level.

.. image:: ../doc/images/clock_tree.png
   :width: 100%

The clock tree of back-15's final database (``make tree-picture``): each net of the core tree
drawn as straight lines from its driver to its loads, coloured by its driver's depth below the port (white the
port's net, red the pin inverter's net to the centre, orange the centre's, yellow the branches',
green the regions', cyan and blue the columns' and taps', purple and pink the leaves'; a delay
cell adds a depth), over the SRAMs in grey.
