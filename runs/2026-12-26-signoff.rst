Sign-off of the mended RTL, runs back-28 and back-29
====================================================

Run back-28 is ``make signoff`` at 12 threads from an empty build folder on a clean checkout of
commit 2d45176, the first run with the packer's reserved status bit out of its registers and
the router's patches held with the trunk nets. Its stages ran through without a stop.

Sign-off command
----------------

The run's own sign-off ended on the record alone, since that checkout's pending list was
older than back-27's rows and runs/signoff.csv still held release 1.2's figures:

.. code-block:: text

   FAIL  record       12 of 18 items passed, 0 s
   SIGNOFF FAIL tcr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check that back-27 failed passed: rtl 7 of 7 (no random run differs), routing 6 of 6 and
drc 3 of 3 (no spacing at a held trunk patch), and clocks 22 of 22 (worst clock-pin slew
144.28 ps at the typical corner, at ``u_symbuf.u_sb1.rdata1[4]_reg/CLK``). With the rows of
those misses taken out of signoff/pending, ``signoff run signoff/tcr.toml --record`` on the
same build wrote runs/signoff.csv and ended:

.. code-block:: text

   SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

===================================  ===============  ===============
figure                               back-27          back-28
===================================  ===============  ===============
setup WNS, slow corner, both modes   +0.213 ns        +0.054 ns
hold, slow and fast corner           +0.196, +0.114   +0.289, +0.100
register to register, aged, fresh    +0.373, +1.343   +0.054, +1.023
SRAM read, aged (estimate)           +3.041 ns        +3.153 ns
core skew, insertion delay           0.580, 3.138 ns  0.569, 3.114 ns
clock-pin slew at typical            151.34 ps (7)    144.28 ps
port skew of clk_core, slow corner   0.272 ns         0.310 ns
synthesized logic cells              47,412           47,191
final cells, cell area               59,024, 508,931  58,878, 508,353
power, clock power (estimate)        66.925, 16.65    66.678, 16.26 mW
IR drop VPWR, VGND (estimate)        0.054, 0.048%    0.054, 0.046%
trunk report, wrong segments         119 on 368 nets  80 on 338 nets
sign-off command                     FAIL, 5 checks   PASS
===================================  ===============  ===============

Back-28's worst setup path is register to register (the scan-enable group has +0.115 ns). Mutants: 26 of 30 and 19 of 20, the main bench alone 24 of 30.

Own checks
----------

Derated slack, views read back, floorplan, scan shift (8 chains, 4,716 cycles) and the four-state
check pass. Two own checks fail:

* The trunk report: 80 wrong segments on 338 trunk nets, all long stubs below met3 (7 after the
  trunk route, 61 after detailed routing, 63 after the antenna rounds).
* The clock report at the fast corner: the register tree's latencies (0.901 to 0.927 ns) start
  0.021 ns before the core tree's earliest (0.922 to 1.127 ns). At the slow corner they lie
  inside it (2.592 to 2.659 ns against 2.545 to 3.114 ns). Back-27 passed both corners. No
  register path fails hold at either corner.

The block is therefore not signed off by the project's own definition. Back-28 does not hold
the carrier loop's half-cycle frequency step (commit ce8fcc3).

Run back-29
-----------

Run back-29 is ``make signoff`` at 12 threads from an empty build folder on a clean checkout of
commit ce8fcc3, the RTL with the half-cycle frequency step. Its stages ran through without a
stop. The run's own sign-off failed only on the pending rows of back-27's misses, which that
checkout still had, and on the record, which still held release 1.2's figures:

.. code-block:: text

   fail pending/random: nothing fails under the pending row tcr:rtl:random: remove the row
   fail pending/rules/Metal_Spacing/met3: nothing fails under the pending row tcr:routing:rules/Metal_Spacing/met3: remove the row
   fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row tcr:clocks:slew/*/tt_025C_1v80: remove the row
   fail pending/rule/m3.2: nothing fails under the pending row tcr:drc:rule/m3.2: remove the row
   SIGNOFF FAIL tcr (not signed off): 25 passed; failed: rtl, routing, drc, clocks; open: record; not applicable: frozen, rebuilt, levels, faults

On the same build, from a checkout of commit 034488a (those rows removed, the main bench's clock
stop step and the port bench's edge runs in the configuration), ``signoff run signoff/tcr.toml
--record`` wrote runs/signoff.csv and ended:

.. code-block:: text

   SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--release``, run beside it on the same commit, failed only on the record, which then still
held back-28's figures (the excepted endpoints must match exactly):

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 20623, recorded as 20739 (within 0.02)
   SIGNOFF FAIL tcr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its mutant check, which takes the main bench alone at a release, passed at 26 of 30 and 18 of
20. With the new record committed (commit c918d03), ``--release`` on the same build ended:

.. code-block:: text

   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults Coverage on every bench is 99.7% of lines and 99.0% of branches, 98.7% and 97.6% on the
main bench alone.

===================================  ===============  ===============
figure                               back-28          back-29
===================================  ===============  ===============
setup WNS, slow corner, both modes   +0.054 ns        +0.059 ns
hold, slow and fast corner           +0.289, +0.100   +0.298, +0.109
register to register, aged, fresh    +0.054, +1.023   +0.059, +1.041
SRAM read, aged (estimate)           +3.153 ns        +3.307 ns
core skew, insertion delay           0.569, 3.114 ns  0.468, 2.955 ns
register tree, fast corner           0.901 to 0.927   0.884 to 0.933
core tree, fast corner               0.922 to 1.127   0.895 to 1.090
clock-pin slew at typical            144.28 ps        148.74 ps
port skew of clk_core, slow corner   0.310 ns         0.216 ns
synthesized logic cells              47,191           47,476
final cells, cell area               58,878, 508,353  59,258, 511,120
power, clock power (estimate)        66.678, 16.26    66.738, 16.37 mW
IR drop VPWR, VGND (estimate)        0.054, 0.046%    0.054, 0.048%
trunk report, wrong segments         80 on 338 nets   87 on 342 nets
===================================  ===============  ===============

The own checks gave the same verdicts as on back-28. Derated slack, views read back, floorplan, scan shift (8 chains, 4,716 cycles) and the four-state check pass. The trunk
report fails (87 wrong segments, 12 after the trunk route, 92 after detailed routing, 86 after the
antenna rounds), and so does the clock report at the fast corner, where the register tree
starts 0.011 ns before the core tree's earliest latency. At the slow corner it lies inside
(2.532 to 2.671 ns against 2.487 to 2.955 ns). The flow balances the register tree to the core
tree's mean latency at the slow corner alone (flow/cts.tcl), and nothing holds it inside the
core tree's window at the fast corner.
