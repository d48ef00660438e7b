Second pass to GDS
==================

Run ``back-2`` took the RTL of commit cef86a0 from synthesis to GDS and the hand-off views at
8 threads, with the core clock trunk of ``runs/2026-12-21-clock.rst``. The flow's commits
changed during the run, and each stage ran from the stage that its change touched. The
figures below are the flow's own (OpenROAD, slow corner with OCV and the 8% aging derate,
fast corner for hold). The sign-off command's figures are in ``runs/signoff.csv`` and the
README.

=================  ==========  ===============================================================
stage              time        figures
=================  ==========  ===============================================================
synthesis          2 min       44,938 logic cells
placement          11 min      setup +1.522 ns, hold +0.035 ns (ideal clocks), 48.7%
scan               3 min       8 chains (6 x 1,070 core, 213 register, 406 sample),
                               setup +1.454 ns
clock tree         6 min       latest core leaf 3.477 ns, 411 delay cells, register tree
                               mean within 0.035 ns of the core's
tree repair        1 min       setup -0.561 ns before, +0.107 ns after; hold +0.092 ns fast
global route       14 min      overflow 75, setup -0.654 ns, 408 repair buffers,
                               2,478 diodes and 618 jumpers from the antenna repair
detailed route     41 min      30,877 markers in the first pass, 0 after the last
antenna rounds     21 min      73 violations, then 6, then 0; no markers
routed timing      -           setup +0.474 ns, hold -0.045 ns (fast, slow extraction
                               rules), 181 transition misses
=================  ==========  ===============================================================

Sign-off run
------------

``signoff run signoff/tcr.toml --record`` on the final database ended in FAIL, with these
lines among others (``runs/signoff.csv`` holds its figures):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail macros: 2 of 460 macro inputs differ from the synthesised netlist: u_dec.u_cb1.u_macro/clk0, u_dec.u_cb1.u_macro/clk1
   FAIL  routing      4 of 7 items passed
           fail opens: 62 of 54091 signal nets open: clknet_0_u_loop.u_correlator.history_clk ...
   FAIL  slack        42 of 48 items passed
           fail removal/shift/ss_100C_1v60: -0.53798 ns (at least 0), reg_rst_n to u_reg_reset_sync.release_meta_reg/RESET_B
   FAIL  drc          3 of 5 items passed
           fail rule/m3.6: 593 of 'm3.6 : min. m3 area : 0.240um²' ...

Setup and hold in the functional mode pass at every corner, setup by +0.50 ns at the slow
corner with the aging derate. Shift mode missed removal from ``reg_rst_n`` by 0.538 ns and
hold into the drop count's synchronizer by 0.070 ns, on paths that the functional SDC already
excepts. The shift SDC now takes the same exceptions, since the tester holds the resets still
and ``scan_en`` selects every flop's scan input during shift, and a run of the slack checks
alone then passes both modes at every corner (worst hold +0.022 ns, fast, functional). The tree stage had hung both clock pins of CB1 on leaves below
the loop's gated clock, since it took the nearest leaf buffer whatever fed it. That fault and
the 62 open clock nets explain the gate-level runs that fail. The tree stage now takes only
ungated leaves, and a probe of that stage leaves no SRAM clock pin gated, but the layout has
not been built again. The 13 open nets that the reports name all carry the trunk rule (704
nets do), and detailed routing reported no markers on them, so the next step is to find why
the router leaves them open.

Failures on the way
-------------------

* The routing stage ran its antenna round after detailed routing and stopped on 9 of 149
  violations that one round left. make then removed the routed database. The antenna rounds
  now form a stage of their own, which repeats repair and reroute up to four times from the
  saved detailed route. The saved route was taken as that stage's input, since the new
  routing script runs exactly the commands that wrote it.
* The final stage's timing read +2.59 ns of setup. ``extract_parasitics`` had run, but the
  timer had no parasitics until they were read back from a SPEF. The reports' annotation
  check found it (53,823 drivers with loads and no parasitics) and the reports and the final
  stage now go through a SPEF.
* The ECO round (repair_design, hold repair, legalization of the new cells, incremental
  global route, detailed route) stopped the router in track assignment:

  .. code-block:: text

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2452.49, 320.11) end=(2446.51, 320.45), layer met2 on net net10325
     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2594.4, 874.82) end=(2622.06, 875.5), layer met3 on net m_axis_tdata[12]

  The nets named had the same pins, wires and guides before and after the round. A detailed
  route of the routed database alone passes track assignment, and the edited database fails
  there in a fresh session too. The cause is not found, so the final stage makes no repair
  round, and the routed design keeps its 181 transition misses and the hold figure above.

What follows
------------

* Rebuild from the tree stage with the CB1 fix, and find why detailed routing leaves trunk
  nets open without a marker. The trunk rule is assigned after global routing, so the guides
  were drawn for single-width wires.
* Check the routed database for opens inside the flow, so that a stage cannot pass with
  them.
* Balance the leaves and set the register tree's root delay on routed or global-route
  parasitics, since the placement estimates gave 0.785 ns of skew once extracted.
* Find the cause of DRT-1010 after an ECO round; its coordinates lie on SRAM pin edges and
  at the die edge's pins.

Not run in this record: the ECO round to a clean result, and any change that the sign-off
run's findings call for.
