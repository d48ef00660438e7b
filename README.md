# Grasswren-TCR telecommand receiver

Grasswren-TCR is the LDPC-coded telecommand receiver and decoder of a spacecraft command
chip, built as one flat block (`tcr`) on sky130hd at 80 MHz. It takes matched-filtered BPSK
samples at two samples a symbol, recovers carrier and symbol timing from pilot blocks, and
decodes the CCSDS rate-1/2 short LDPC codes (n = 128, 256, 512) with a layered normalized
min-sum decoder of 8 lanes, in up to two passes with a data-aided phase re-estimate between
them. Frames leave on a 32-bit AXI4-Stream port, and an AXI4-Lite register file controls the
block. Eight SRAM macros hold the symbol buffers, the posteriors and the check messages.

![Routed block](doc/images/routed_small.png)

The routed block of run back-14 (design 3): the eight SRAMs in two rows, the logic in the
central band and in the bands behind the macros, and the keep-out at the north-east corner. A
larger picture of release 1.0's layout (run back-11) is doc/images/routed.png.

## State

The block is not signed off on main. Release 1.0 (tag `v1.0`, commit `96c53ef`) remains the
signed-off build: runs back-11 and back-12 ended `SIGNOFF PASS tcr: 30 passed`, with three
targets of the specification open that the project's own checks measure (core skew 0.749 ns,
core insertion delay 3.860 ns, trunk stubs below met3).

Since 1.0 the flow builds a new core clock tree at the tree stage (design 3 in
doc/plan.rst, "Clock trees"): a star at the root, every sink behind the same six inverters and
one leaf, the clock gates copied beside their registers, each level balanced on the sinks
below it, and no clock cell added after routing (ECO round 0, the band twins, is off). It meets
both clock targets on the routed layout of run back-14: core skew 0.548 ns and insertion delay
3.037 ns (`scripts/clock_report.tcl`, extracted slow corner with OCV and the aging derate),
against 0.749 and 3.860 ns on release 1.0.

Run back-14 (`make signoff` from an empty build folder on a clean checkout of commit `830b686`,
its routing retry moved to `553e986` before those stages; runs/2026-12-23-tree2.rst) ended
`SIGNOFF FAIL tcr (not signed off): 27 passed; failed: slack, clocks, record`:

- slack: -0.632 ns at the slow corner from the `scan_en` input to the scan flops' enables. The
  1,063 gate copies loaded the `scan_en` port's net with their test enables; commit `0ced845`
  takes each copy's test enable from the nearest leaf of the scan-enable tree.
- clocks: 3 of 7,037 register clock pins at 150.97 ps against 150 ps at the typical corner;
  commit `0ced845` bounds the leaves' transition at 0.22 ns instead of 0.23 ns at the slow
  corner.
- record: the figures recorded for release 1.0 no longer apply to the new tree.

Equivalence, gate-level simulation, LVS, DRC, electrical and hold at both corners pass on it,
as do the own read-back, floorplan, scan-shift and four-state checks; the derated-slack script
fails on the same scan-enable path, and the trunk report fails. Run back-15, the same on commit
`59b694d` with both fixes, had not ended when this was written. These three sign-off items
stand in signoff/pending, so that the command reports them as open.

The RTL is frozen at commit `cef86a0`: 44,938 logic cells at `LANES` = 8 in the fixed outline
of 2,622.46 x 1,748.96 um (core 2,592.10 x 1,727.20 um, 45.9% at the floorplan).

![Core clock tree](doc/images/clock_tree.png)

The core clock tree of run back-14's final database (`make tree-picture`): from the pin on the
south edge (white, then red) to the centre, the six branch wires (yellow) out to the twelve
regions (green), then columns, taps and leaves, over the SRAMs (grey).

## Targets and results

| target (specification) | release 1.0 (run back-11) | main, design 3 (run back-14) | source |
|---|---|---|---|
| core clock 80 MHz, slow corner, 5% OCV, 8% aging derate, 0.4 ns uncertainty | setup WNS +0.256 ns, both modes | -0.632 ns on the scan-enable input (open); register to register +0.050 ns | signoff slack |
| hold, at every corner | worst +0.025 ns (slow corner, an SRAM data input: estimate), +0.047 ns at the fast corner | +0.282 ns at the slow corner, +0.113 ns at the fast corner | signoff slack |
| derated end-of-life slack, per path group | every group passes; register to register +0.256 ns aged, +1.223 ns fresh | scan group fails (-0.632 ns aged); register to register +0.050 ns aged, +1.010 ns fresh; every other group passes | scripts/derated_slack.tcl |
| core skew 0.6 ns | 0.749 ns (open) | 0.548 ns | scripts/clock_report.tcl |
| core insertion delay 3.5 ns | 3.860 ns (open) | 3.037 ns, mean 2.740 ns | scripts/clock_report.tcl |
| register tree built to the core tree | clk_reg 3.291 to 3.361 ns inside 3.110 to 3.860 ns | clk_reg 2.610 to 2.780 ns inside 2.489 to 3.037 ns | scripts/clock_report.tcl |
| trunks on met3 and met4 at double width and spacing | 920 trunk nets; 1,653 long stubs and 170 segments off any pin below met3 (open) | 785 trunk nets; 2,485 wrong nets or segments, 54 of them off any pin (open) | scripts/trunk_report.tcl |
| data and clock transition 0.75 ns and 0.4 ns | no pin over at any corner | no pin over at any corner | signoff electrical |
| clock-pin slew 150 ps at typical | worst 146.75 ps | 3 pins over, worst 150.97 ps (open) | signoff clocks |
| port skew of clk_core 0.5 ns | 0.413 ns at the slow corner | 0.274 ns at the slow corner | signoff clocks |
| clock cells added after routing | band twins (ECO round 0) | none | flow |
| routing on met1 to met4, DRC, LVS | no open net, no DRC marker, LVS clean | the same | signoff routing, drc, lvs |
| equivalence and gate-level simulation of the final netlist | pass, 24 of 24 gate-level runs | pass, 24 of 24, the gate copies included | signoff equiv, rtl, gatesim |
| antennas, placement, power grid | pass | pass | signoff antenna, placement, grid |
| static IR drop 2% per rail | VPWR 0.19%, VGND 0.10% (estimates) | VPWR 0.054%, VGND 0.048% (estimates) | signoff ir |
| power (estimate: SRAMs' typical-only views) | 61.898 mW, 13.00 mW in clock cells | 65.407 mW, 16.55 mW in clock cells | signoff power |
| clock-domain crossings, constraints, exceptions | pass | pass | signoff crossings, constrained, exceptions, sdc |
| decode budget, 5,120 cycles at n = 512 | 3,273 cycles, caps reached | the same (RTL unchanged) | signoff bench, workload |
| decode budget, 1,280 cycles at n = 128 | 754 cycles, back to back at the caps | the same | signoff bench, n128_caps |
| about 35,000 cells (estimate) | 44,938 logic cells at 8 lanes; the planned size is corrected unit by unit in doc/plan.rst | the same | synthesis |
| starting utilization 46% in a 1.5:1 rectangle, outline fixed at RTL freeze | 45.9%, die aspect 1.499, die 4,586,578 um² | the same | scripts/check_floorplan.tcl |
| SRAM read captured in half a cycle | +2.855 ns with the derate (estimate) | +2.812 ns (estimate) | scripts/derated_slack.tcl |
| hand-off views | each read back in a fresh session, all pass | all pass | make check-views |
| testbench | 17 of 17 runs pass | 17 of 17 | signoff bench |
| coverage 90% of lines and branches | 99.3% and 98.5% | the same | signoff coverage |
| mutants 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 18 of 20 (90.0%) | pass | signoff mutants |
| scan shift through 8 chains | 7,037 flops, 4,408 shift cycles, no miss | the same, no miss | tests/scan |
| no control output unknown after reset | passes on the RTL and the final netlist | passes | tests/xcheck |

The release 1.0 column comes from run back-11 (commit `130042d`, runs/2026-12-23-back11.rst)
and `signoff run signoff/tcr.toml --record` on its build (runs/signoff.csv); run back-12 on the
release commit gave the same figures. The design 3 column comes from run back-14 and from the
own checks run by make on its finished build (runs/2026-12-23-tree2.rst). Clock-cell power is
the sign-off command's per-instance power summed over the clkbuf, clkinv, clkdlybuf and
sdlclkp cells (release 1.0's from run back-12, which gave the same total). The SRAM figures are estimates, since the SRAMs have a typical-only timing view.

## Open items

Every open item stands in signoff/pending with its figure.

- On main: the scan-enable setup miss (-0.632 ns) and the clock-pin slew (150.97 ps at 3 pins)
  of run back-14, both with fixes in the flow (commit `0ced845`) that run back-15 had not
  finished judging; the sign-off record, to be written again from the first passing run of
  design 3.
- Trunk wires: stubs on met1 and met2 past what pin access needs, and 54 trunk segments below
  met3 that touch no pin (back-14), after four ways of routing the trunks. The trunk rule is
  assigned after global routing, since the global router dropped it on two nets in the channel
  that holds the clock pins.
- Release 1.0 keeps its own open items: core skew 0.749 ns and insertion delay 3.860 ns, which
  design 3 meets on main.
- The clock-tree review's open findings: the regions are cut at the band's edges rather than
  the SRAMs' port edges (C6), and the register tree is checked at the slow corner only (C8)
  (doc/design_review.rst).
- The 532 delay cells of the core tree (228 ns in all at the tree stage) and 3.5 mW more clock
  power than release 1.0 are the price of the balance; a tree with fewer of them has not been
  tried.
- The loop and register weaknesses (loop_acquisition, loop_dead_zone, settings_margin,
  drop_count_read), each with its figure.

## Release notes

**Release 1.0**, commit `96c53ef`. `make signoff` from an empty build folder on a clean
checkout of that commit (run back-12) ended `SIGNOFF PASS tcr: 30 passed`, and its figures
equal those of the release 1.0 column above. `signoff run signoff/tcr.toml --release` on that
build ended `SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults`.

It holds the RTL of commit `cef86a0` (8 lanes), the testbench and reference model, the
constraints of the functional and scan-shift modes, the flow with the band twins and the
long-net repeaters of the ECO stage, the sign-off configuration, the own checks, and the
documents; the hand-off views (GDS, LEF, Liberty models, SPEF, netlist, SDCs) are built from it
by `make handoff` and are not committed. Open at the release: the core skew (0.749 ns against
0.6 ns), the core insertion delay (3.860 ns against 3.5 ns) and the trunk stubs below met3,
which the project's own checks measure, and the loop and register weaknesses listed in
signoff/pending.

No release has followed. Main after it changes the floorplan's SRAM offset, the clock pin
layer, the global-route and routing stages and the clock tree (design 3), with the records of
each tree design; no `make signoff` on main has passed yet.

## Use

Tools needed on the machine: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python (`$PYTHON_EXE`),
Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test (run by `.ci/run`): model tests, unit benches, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan target check, and `signoff run --early` on the placed database; it ends with a line `ci: N passed, N failed`, and took about 16 minutes on a fresh checkout at 8 threads |
| `make test` | model tests and unit benches only |
| `make place` | synthesis, floorplan with power grid, placement |
| `make route` | every stage to the routed database with its antenna rounds |
| `make eco` | ECO rounds on the routed database, each on a new extraction: rounds 1 to 3 (round 0, the band twins of release 1.0, runs only with `BAND_TWINS=1`) size the drivers of transition misses, put a `buf_16` after a driver with no size left and a repeater halfway into each long net (rounds 1 and 2), repair slew and load (round 1) and hold (rounds 1 and 2), then reroute with antenna rounds; the final stage takes the last round |
| `make handoff` | every stage to GDS, and the hand-off views under `build/tcr/handoff/`: GDS, LEF, Liberty models (slow corner with and without aging, fast corner), SPEF at the slow and fast corners, netlist, SDC for each mode |
| `make signoff` | a clean build of the hand-off views, `signoff run signoff/tcr.toml`, and the project's own checks (`check-clock`, `check-derated`, `check-trunk`, `check-views`, `check-final`, `check-scan`, `check-xcheck`) on the final layout; only a last line `SIGNOFF PASS` signs the block off |
| `signoff run signoff/tcr.toml --only lock,design,bench` | the top-level testbench under sign-off |
| `make tree-picture` | the clock-tree picture of the final database (`TREE_DB=` another), as build/tcr/clock_tree.png |
| `python3 -m unittest discover -s tests/model` | reference model tests |

`build/` is where every result goes. The flow reruns a stage when the content of its
inputs changes.

## Documents

- doc/plan.rst: the specification, with the decoder arithmetic, budgets, memories,
  floorplan and clocking.
- doc/interface.rst: ports, registers, frame format and reset behaviour.
- doc/loop.rst: the carrier and timing loop.
- doc/integration.rst: what the chip must deliver, and the hand-off views.
- doc/design_review.rst: the review findings and their tests.
- doc/verification.rst and doc/model.rst: testbench, own checks and reference model.
- runs/: the table of runs and the records of the runs that decided something.
