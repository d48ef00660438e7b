# Grasswren-TCR telecommand receiver

Grasswren-TCR is the LDPC-coded telecommand receiver and decoder of a spacecraft command
chip, built as one flat block (`tcr`) on sky130hd at 80 MHz. It takes matched-filtered BPSK
samples at two samples a symbol, recovers carrier and symbol timing from pilot blocks, and
decodes the CCSDS rate-1/2 short LDPC codes (n = 128, 256, 512) with a layered normalized
min-sum decoder of 8 lanes, in up to two passes with a data-aided phase re-estimate between
them. Frames leave on a 32-bit AXI4-Stream port, and an AXI4-Lite register file controls the
block. Eight SRAM macros hold the symbol buffers, the posteriors and the check messages.

![Routed block](doc/images/routed_small.png)

The routed block of run back-11 (commit `130042d`): the eight SRAMs in two rows, the
logic in the central band and in the bands behind the macros, and the keep-out at the
north-east corner. A larger picture is doc/images/routed.png.

## State

The sign-off command signs the block off: run back-11, `make signoff` from an empty build
folder on a clean checkout of commit `130042d` at 8 threads, ended `SIGNOFF PASS tcr: 30
passed; not applicable: frozen, rebuilt, levels, faults`, and run back-12, the same on the
release commit `96c53ef`, ended alike with the same figures. Since commit `130042d` the flow
gives the register clock pins behind the macros a twin of their leaf buffer (ECO round 0,
`BAND_TWINS=1` by default), which brought the last open item of the sign-off command, the
clock-pin slew at the typical corner, under its 150 ps.

Three targets of the specification that the project's own checks measure are not met: the core
skew (0.749 ns against 0.6 ns), the core insertion delay (3.860 ns against 3.5 ns) and the
trunk stubs below met3; the derated slack, the hand-off views' read-back, the floorplan, scan
and four-state checks pass. Without the band twins (run back-8; `BAND_TWINS=0` builds that flow
with the repeaters, trial D) the core skew passes at 0.587 ns and 182 register clock pins fail
the sign-off command's 150 ps.

Since release 1.0 the flow has changed in three ways, and `make signoff` has not yet been run
to its end on them. Run back-13 routed with no marker and no open net, then stopped in ECO
round 0 on a trunk net (GRT-0183), which commit `9f89ba8` mends by taking the trunk rule off
during the ECO's incremental global route; its ECO stage was running again when this was
written. The SRAMs' top edges moved from 0.8 to 0.5 um
above the 6.9 um gcell grid, which took global routing from an overflow of 133 to none; the
global-route stage now fails on any overflow. The three clock pins moved from met2 to met4.
Clock nets are held while global-route repair runs, and the stage fails if the router drops the
trunk rule (GRT-0273). Release 1.0 (tag `v1.0`) remains the signed-off build, and the figures
below are its own. A new core tree that gives every sink the same stages and copies the clock
gates as leaves has been built three times at the tree stage; the best reached 0.761 ns of skew
and 3.624 ns of insertion on placement parasitics, so it is not in the flow yet
(runs/2026-12-23-tree1.rst, with the review of its plan in doc/design_review.rst).

The RTL is frozen at commit `cef86a0`: 44,938 logic cells at `LANES` = 8 in the fixed outline
of 2,622.46 x 1,748.96 um (core 2,592.10 x 1,727.20 um, 45.9% at the floorplan).

## Targets and results

| target (specification) | result (run back-11 unless marked) | source |
|---|---|---|
| core clock 80 MHz, slow corner, 5% OCV, 8% aging derate, 0.4 ns uncertainty | setup WNS +0.256 ns, both modes | signoff slack |
| hold, at every corner | met in both modes, worst +0.025 ns (slow corner, an SRAM data input: estimate), +0.047 ns at the fast corner | signoff slack |
| derated end-of-life slack, per path group | register to register +0.256 ns aged and +1.223 ns fresh, hold +0.105 ns; every group passes | scripts/derated_slack.tcl |
| core skew 0.6 ns | 0.749 ns (open; back-8 without the band twins 0.587 ns) | scripts/clock_report.tcl |
| core insertion delay 3.5 ns | 3.860 ns (open; back-8 3.705 ns) | scripts/clock_report.tcl |
| register tree built to the core tree | clk_reg 3.291 to 3.361 ns inside the core's 3.110 to 3.860 ns | scripts/clock_report.tcl |
| trunks on met3 and met4 at double width and spacing | 920 trunk nets with the rule; 1,823 stubs or segments below met3 wrong: 1,653 long stubs, 170 off any pin (open) | scripts/trunk_report.tcl |
| data and clock transition 0.75 ns and 0.4 ns | no pin over at any corner | signoff electrical |
| SRAM output load 27.56 fF | no pin over, worst 20.16 fF (231 over in back-3) | signoff electrical |
| clock-pin slew 150 ps at typical | no pin over, worst 146.75 ps (back-8: 182 pins over) | signoff clocks |
| port skew of clk_core 0.5 ns | 0.413 ns at the slow corner | signoff clocks |
| routing on met1 to met4, DRC, LVS | no open net, no DRC marker, LVS clean | signoff routing, drc, lvs |
| equivalence and gate-level simulation of the final netlist | pass, 24 of 24 gate-level runs | signoff equiv, rtl, gatesim |
| antennas, placement, power grid | pass | signoff antenna, placement, grid |
| static IR drop 2% per rail | VPWR 0.19% (3.44 mV), VGND 0.10% (1.75 mV); estimates, SRAM power from the typical-only view | signoff ir |
| clock-domain crossings, constraints, exceptions | pass | signoff crossings, constrained, exceptions, sdc |
| decode budget, 5,120 cycles at n = 512 | 3,273 cycles, caps reached | signoff bench, workload |
| decode budget, 1,280 cycles at n = 128 | 754 cycles, back to back at the caps | signoff bench, n128_caps |
| about 35,000 cells (estimate) | 44,938 logic cells at 8 lanes; the planned size is corrected unit by unit in doc/plan.rst | synthesis |
| starting utilization 46% in a 1.5:1 rectangle, outline fixed at RTL freeze | 45.9%, die aspect 1.499, die 4,586,578 um² | scripts/check_floorplan.tcl |
| SRAM read captured in half a cycle | +2.855 ns with the derate (estimate: typical-only SRAM view) | scripts/derated_slack.tcl |
| hand-off views | GDS, LEF, three Liberty models, SPEF, netlist and SDCs; each read back in a fresh session, all pass | make check-views |
| testbench | 17 of 17 runs pass (both bench entries) | signoff bench |
| coverage 90% of lines and branches | 99.3% and 98.5% | signoff coverage |
| mutants 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 18 of 20 (90.0%), on the main bench alone | signoff mutants |
| scan shift through 8 chains | 7,037 flops, 4,408 shift cycles, no miss on the final netlist | tests/scan |
| no control output unknown after reset | passes on the RTL and the final netlist | tests/xcheck |

The figures come from run back-11, `make signoff` from an empty build folder on a clean checkout
of commit `130042d` at 8 threads (runs/2026-12-23-back11.rst), and from
`signoff run signoff/tcr.toml --record` on the same build (runs/signoff.csv). Trial E (the same
flow from the ECO stage on) and run back-12 (the release commit) gave the same figures. The
SRAM figures are estimates, since the SRAMs have a typical-only timing view.

## Open items

Every open item stands in signoff/pending with its figure.

- Core skew 0.749 ns against 0.6 ns (back-11): the registers behind `band_twin_24`, whose
  3 um trunk net between two copies amid the SRAM pin rows behind sb0 took 167 um of wire;
  with the copies out of those rows (trial G) the skew stays at 0.755 ns.
  Five placements of the twins' copies were tried (amid the sinks at size 2 and at size 4,
  beside the cells they copy, out of the SRAM pin rows, and behind a `clkbuf_16` of their
  own); each moves other registers of the tree as well, and the skew stays at 0.75 ns or
  more: the tree would need balancing again after the twins. Without the twins
  the skew passes and the clock pins fail the sign-off command.
  A new tree, built and balanced at the tree stage with no clock cell added after routing,
  reached 0.956, 0.792 and 0.761 ns on placement parasitics in its first three builds: its
  upper levels still differ in wire load, and leaves with few sinks come out early.
- Core insertion delay 3.860 ns against 3.5 ns (back-11; 3.705 ns without the twins), after
  three changes to the tree that each made it later; the new tree's builds reached 3.493 to
  3.624 ns at the tree stage.
- Trunk wires: stubs on met1 and met2 past what the pin access needs, after three ways of
  routing the trunks. Given to the global router again once the overflow was gone, the trunk
  rule was still dropped on two nets in the channel that holds the clock pins, so it is
  assigned after global routing.
- The loop and register weaknesses (loop_acquisition, loop_dead_zone, settings_margin,
  drop_count_read), each with its figure.

## Release notes

**Release 1.0**, commit `96c53ef`. `make signoff` from an empty build folder on a clean
checkout of that commit (run back-12) ended `SIGNOFF PASS tcr: 30 passed`, and its figures
equal those of the table above, which the commit holds (trial E's, the same flow). `signoff run
signoff/tcr.toml --release` on that build ended `SIGNOFF PASS tcr: 30 passed; not applicable:
frozen, rebuilt, levels, faults`.

It holds the RTL of commit `cef86a0` (8 lanes), the testbench and reference model, the
constraints of the functional and scan-shift modes, the flow with the band twins and the
long-net repeaters of the ECO stage, the sign-off configuration, the own checks, and the
documents; the hand-off views (GDS, LEF, Liberty models, SPEF, netlist, SDCs) are built from it
by `make handoff` and are not committed. Open at the release: the core skew (0.749 ns against
0.6 ns), the core insertion delay (3.860 ns against 3.5 ns) and the trunk stubs below met3,
which the project's own checks measure, and the loop and register weaknesses listed in
signoff/pending. Commits after it change the floorplan's SRAM offset, the clock pin layer and
the global-route stage, which no complete `make signoff` has yet passed, and add the clock
sink census, the tree review and the records of the new tree's builds.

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
| `make eco` | ECO rounds on the routed database, each on a new extraction: round 0 gives the register clock pins behind the macros a twin of their leaf buffer (`BAND_TWINS=0` leaves it out); rounds 1 to 3 size the drivers of transition misses, put a `buf_16` after a driver with no size left and a repeater halfway into each long net (rounds 1 and 2), repair slew and load (round 1) and hold (rounds 1 and 2), then reroute with antenna rounds; the final stage takes the last round |
| `make handoff` | every stage to GDS, and the hand-off views under `build/tcr/handoff/`: GDS, LEF, Liberty models (slow corner with and without aging, fast corner), SPEF at the slow and fast corners, netlist, SDC for each mode |
| `make signoff` | a clean build of the hand-off views, `signoff run signoff/tcr.toml`, and the project's own checks (`check-clock`, `check-derated`, `check-trunk`, `check-views`, `check-final`, `check-scan`, `check-xcheck`) on the final layout; only a last line `SIGNOFF PASS` signs the block off |
| `signoff run signoff/tcr.toml --only lock,design,bench` | the top-level testbench under sign-off |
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
