Layout of the mended RTL, runs back-25 to back-27
=================================================

Run back-25 had stopped in ECO round 1 with a clock-gate copy sized up in place over a tap cell
(``2026-12-25-port-faults.rst``). This record gives the mend of that stop, back-25 continued to
sign-off, the RTL change that its sign-off run asked for, and run back-27, ``make signoff`` on
the result.

ECO round 1: a trunk-net cell sized up in place
-----------------------------------------------

The ECO rounds keep every cell on a held trunk net where it is, since its clock input is
reached by the held trunk wiring through a via stack. Repair sized
``u_dec.u_writeback.g_hold[1].u_gate.u_cell_copy526`` from sdlclkp_2 to sdlclkp_4 for 0.218 ns
of transition, and the wider cell covered the tap cell to its right, which legalization leaves
alone:

.. code-block:: text

   u_dec.u_writeback.g_hold\[1\].u_gate.u_cell_copy526 (sky130_fd_sc_hd__sdlclkp_4) overlaps
   TAP_TAPCELL_ROW_368_20572 (sky130_fd_sc_hd__tapvpwrvgnd_1)
   FLOW-ERROR: check_placement: 2 placement errors

Since commit fcf88a0, a resized trunk-net cell that covers a fixed or locked cell, or leaves the
core, takes the largest size of its family up to the new one that covers nothing, and else its
former master (flow/eco_edit.tcl, "TRUNK CELLS SIZED IN PLACE"). Back-25 continued from its
routed database on fcf88a0 at 6 threads:

.. code-block:: text

   trunk cell kept in place: u_dec.u_writeback.g_hold\[1\].u_gate.u_cell_copy526
     sky130_fd_sc_hd__sdlclkp_2 to sky130_fd_sc_hd__sdlclkp_4, now sky130_fd_sc_hd__sdlclkp_2
   trunk cells sized down again to fit in place: 1

The other three gate copies sized up in that round fitted in place. Every ECO round, the final
stage and the hand-off views then ran through.

Back-25's sign-off
------------------

``signoff run signoff/tcr.toml`` on back-25's build ended ``SIGNOFF FAIL tcr (not signed off):
27 passed; failed: rtl, slack, record``. Slack failed only on its pending row: the scan-enable
input's setup in the functional mode, open since back-22, came out at +0.155 ns (the fix of
commit 4854313 in its first full run), and hold at +0.116 ns at the fast corner. Record failed since runs/signoff.csv
still holds release 1.2's figures (cell area, power, endpoints and wire length differ by more than
2%). The rtl check failed one random run:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 955 s
           fail random: 1 differences from the RTL in 64 random runs of 20000 cycles:
           u_packer.m_axis_tdata[15] in cycle 0

Bit 15 of the status word is reserved and was written as a constant 0 into the sequencer's
``status`` register, which has no reset. Synthesis removed that register bit and tied the
packer's ``status_word[15]`` inputs low, so in the netlist those bits hold 0 from the first
frame, while the RTL's register starts from whatever state the random run gives it. Both slot
copies were among the check's undecided points. The synthesis log showed the same for two
other registers without a reset, the re-estimator's host address bits 7 to 5 and LLR tag bits
10 to 8. Commit 243db0c keeps all three constants out of the registers (``status_fields`` in
tcr_seq, ``host_word`` and ``llr_pair`` in tcr_reest). The registers that synthesis still ties
to a constant have a reset and take the same value from it in both. On the changed RTL, the
sign-off command's function checks gave the same figures as before: 17 of 17 bench runs,
coverage 98.9% of lines and 97.7% of branches by the main bench, mutants 26 of 30 and 19 of 20
with the same four survivors.

The own checks on back-25's build passed but the trunk report (62 wrong nets or segments): core
skew 0.470 ns, insertion delay 3.036 ns, every derated path group, every hand-off view read
back, the floorplan targets, 4,716 scan shift cycles with no miss and the four-state check.

Runs back-26 and back-27
------------------------

Back-26, ``make signoff`` at 8 threads from an empty build folder on a clean checkout of fcf88a0,
was stopped by hand in its antenna stage once the RTL change above was made, and left no
figure that this record uses. Back-27 is ``make signoff`` at 12 threads from an empty build
folder on a clean checkout of commit 243db0c, about 2 hours 40 minutes to the end of the
own checks.

The RTL change moved synthesis a little (47,412 logic cells, 362,414 um² of cells, 46.4% at the
floorplan) and with it every later stage. The tree stage ended at -0.132 ns, on scan-enable
endpoints behind a chain of repair buffers, which ECO rounds 1 and 2 move to new buffers as
designed; global routing had no overflow and -1.427 ns on placement estimates. The trunk route
left 13 trunk nets to the other nets (50 markers in its last pass, against 19 on 7 nets in
back-23), and the trunk report counted 97 wrong segments after detailed routing, 102 after
the antenna rounds and 119 on the final layout (back-25: 38, 62 and 62), all long stubs below
met3 on 12 of the 14 trunk nets that the trunk route and the ECO trunk sessions left to the
other nets. The antenna stage
passed at its first try and every ECO round ran through.

.. code-block:: text

   SIGNOFF FAIL tcr (not signed off): 25 passed; failed: rtl, routing, drc, clocks, record
   FAIL  clocks   fail slew/func/tt_025C_1v80: 151.34 ps (at most 150), u_loop.u_update.y[12]_reg/CLK; 7 of 7502 pins over
   FAIL  routing  fail rules/Metal_Spacing/met3: 2 ... clk_core_tap_130_net and scan_enable_branch_19_net at 2124.293 1694.985 um
   FAIL  rtl      fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_packer.m_axis_tdata[15] in cycle 0
   FAIL  drc      fail rule/m3.2: 1 of 'm3.2 : min. m3 spacing : 0.3um' at (2124.29, 1694.98) in tcr

Setup came out at +0.213 ns (the scan-enable input), hold at +0.114 ns at the fast corner, and
the own checks passed but the trunk report: core skew 0.580 ns, insertion delay 3.138 ns,
register to register +0.373 ns aged, the SRAM read capture +3.041 ns (estimate), every view read
back, 4,716 scan shift cycles with no miss and the four-state check.

* **rtl.** The difference stayed. A flat read of the RTL, the way the check reads it (flatten,
  then ``synth -run coarse:fine`` and ``opt``), sets both of the packer's ``status_word[15]``
  registers to a constant, since the status bit that they store is tied low in the sequencer.
  This block's synthesis maps each module on its own and flattens only at the end, so the
  netlist keeps them, without a reset, and their random start reaches the status beat through
  ``m_axis_tdata[15]``. The change of 243db0c had taken the constant out of the sequencer's
  register only. Commit 2d45176 stores no bit 15 in the packer; the packer's own bench, which
  had driven random values into that bit, now drives it at zero as every status beat has it.
* **routing and drc.** The trunk net's met3 at the marker is a patch that the router added to
  its wiring. The hold of trunk nets, which turns their wiring into special wires while the
  other nets are routed, read the wiring with OpenDB's path iterator, which skips patches, so
  the router did not see this one when it routed the scan-enable wire 0.155 um from it, and
  reported no marker. Commit 2d45176 adds the patches, grown like the other trunk shapes; on
  back-27's final database the held tap 130 net then carries the patch as a special box of
  2124.07 to 2125.27 um by 1694.62 to 1695.52 um. Not yet through a run.
* **clocks.** The worst pin's leaf, clock_leaf_135, is a clkdlybuf4s18_2 with 7 clock pins. Read
  on back-27's final database with the flow's slow SPEF, it gives 0.228 ns at the slow corner,
  over ECO round 1's 0.215 ns trigger, but the round has no larger size of that cell and left
  it. Three more leaves stand over the trigger at their largest size (clock_leaf_354 and
  clock_leaf_415, 0.218 and 0.217 ns; a sdlclkp_4 gate copy in the correlator, 0.219 ns). The
  round now lists such leaves; a stronger cell for them, which changes their delay against a
  routed skew of 0.580 ns, is not built.
* **record.** runs/signoff.csv holds release 1.2's figures, and the mended RTL's area, power,
  endpoints and wire length lie beyond 2% of them.

Run back-28, ``make signoff`` at 12 threads from an empty build folder on a clean checkout of
2d45176, was started with these mends and had not ended when this record was written.

========================  ============  ============  ================
figure                    back-22       back-25       back-27
========================  ============  ============  ================
RTL                       release 1.2   mended        mended, 243db0c
setup, slow corner        -0.035 ns     +0.155 ns     +0.213 ns
hold, fast corner         +0.105 ns     +0.116 ns     +0.114 ns
core skew                 0.583 ns      0.470 ns      0.580 ns
core insertion delay      -             3.036 ns      3.138 ns
clock-pin slew, typical   -             144.85 ps     151.34 ps
wrong trunk segments      67            62            119
router or DRC markers     0             0             2 and 1
cell area                 485,094 um²   507,729 um²   508,931 um²
power (estimate)          -             66.68 mW      66.93 mW
sign-off command          FAIL          FAIL          FAIL
========================  ============  ============  ================

Not run on back-25 and back-27: ``signoff run --release``, which the mutants bar fails on the
mended RTL (row ``mutants_release``), and ``--record``.
