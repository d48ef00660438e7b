Register tree at both corners, run back-30
==========================================

Runs back-28 and back-29 failed the project's clock report at the fast corner. The register
tree reached its registers just ahead of the core tree's earliest:

.. code-block:: text

   back-29  FAIL register:insertion_fast      0.884 to 0.933 ns, mean 0.913 ns, against core 0.895 to 1.090 ns, mean 0.985 ns
   back-28  FAIL register:insertion_fast      0.901 to 0.927 ns, mean 0.919 ns, against core 0.922 to 1.127 ns, mean 1.016 ns

Cause
-----

The tree stage delayed the register tree at its root until its mean arrival was within 0.05 ns
of the core tree's at the slow corner, and trimmed the rest with the pin buffer's size, all at
the slow corner. The delay cells slow down more than the core tree's buffers from the fast
corner to the slow one, so a tree balanced that way sits early at the fast corner. On back-29's
tree-stage database the register window was 0.023 ns inside the core window's early end at the
fast corner (0.934 against 0.911 ns) and 0.187 ns inside its late end at the slow corner. From
the tree stage to the routed layout the register tree then moved about 0.035 ns earlier against
the core tree's earliest register at the fast corner (0.039 ns on back-30), which took it outside.

Fix
---

Commit c8312b8 keeps the delay cells' coarse step at the slow corner and then chooses the delay
cell at the pin (four sizes) and the pin buffer (clkbuf_2 to clkbuf_16) together, for the
largest of the smallest of four margins: the register tree's earliest against the core tree's
earliest and its latest against the core tree's latest, at both corners. The first version
required every pin buffer size to keep 0.36 ns of transition at its loads, and no size does on
the long wire to the tree's root, so a trial from back-29's scan database stopped there;
commit 3b182f4 keeps clkbuf_16 allowed, as the earlier trim did. The trial then took the pin's
delay cell from clkbuf_4 to clkdlybuf4s15_2 and kept clkbuf_16 at the pin:

.. code-block:: text

   slow  register tree 2.663 to 2.793 ns inside core tree 2.417 to 2.832 ns
   fast  register tree 0.984 to 1.032 ns inside core tree 0.911 to 1.117 ns
   clk_reg window margin to clk_core 0.039 ns

Run back-30
-----------

Run back-30 is ``make signoff`` at 12 threads from an empty build folder on a clean checkout of
commit 3b182f4. The stages up to scan stitching gave back-29's figures, and its tree stage
the trial's. Its stages ran through without a stop, and
its own sign-off ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both corners of the clock report now pass:

.. code-block:: text

   PASS register:insertion           2.688 to 2.824 ns, mean 2.771 ns, against core 2.494 to 2.969 ns, mean 2.724 ns
   PASS register:insertion_fast      0.932 to 0.980 ns, mean 0.961 ns, against core 0.898 to 1.093 ns, mean 0.988 ns

===================================  ===============  ===============
figure                               back-29          back-30
===================================  ===============  ===============
setup WNS, slow corner, both modes   +0.059 ns        +0.053 ns
hold, slow and fast corner           +0.298, +0.109   +0.294, +0.110
register to register, aged, fresh    +0.059, +1.041   +0.053, +1.024
SRAM read, aged (estimate)           +3.307 ns        +3.323 ns
scan group, aged                     +0.538 ns        +0.548 ns
core skew, insertion delay           0.468, 2.955 ns  0.475, 2.969 ns
register tree, fast corner margin    -0.011 ns        +0.034 ns
clock-pin slew at typical            148.74 ps        144.81 ps
port skew of clk_core, slow corner   0.216 ns         0.226 ns
final cells, cell area               59,258, 511,118  59,227, 510,944
power, clock power (estimate)        66.738, 16.37    66.721, 16.36 mW
IR drop VPWR, VGND (estimate)        0.054, 0.048%    0.054, 0.048%
trunk report, wrong segments         87 on 342 nets   87 on 342 nets
===================================  ===============  ===============

Mutants 26 of 30 and 19 of 20, coverage 99.7% of lines and 99.0% of branches, as on back-29.

Own checks
----------

The clock report at both corners, derated slack, views read back, floorplan, scan shift (8
chains, 4,716 cycles) and the four-state check pass. The trunk report fails, as on every run:
87 wrong segments on 342 trunk nets, all long stubs below met3 (13 after the trunk route, 99
after detailed routing, 84 after the antenna rounds). The block is therefore still not signed
off by the project's own definition, and the trunk report is its only own miss.
