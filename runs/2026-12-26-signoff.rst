Sign-off of the mended RTL, run back-28
=======================================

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

The block is therefore not signed off by the project's own definition. The RTL of main has
moved on since (the carrier loop's half-cycle frequency step, commit ce8fcc3), which this
layout does not hold.
