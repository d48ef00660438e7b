# Grasswren-TCR telecommand receiver

Grasswren-TCR is the LDPC-coded telecommand receiver and decoder of a spacecraft command
chip, built as one flat block (`tcr`) on sky130hd at 80 MHz. It takes matched-filtered BPSK
samples at two samples a symbol, recovers carrier and symbol timing from pilot blocks, and
decodes the CCSDS rate-1/2 short LDPC codes (n = 128, 256, 512) with a layered normalized
min-sum decoder of 8 lanes, in up to two passes with a data-aided phase re-estimate between
them. Frames leave on a 32-bit AXI4-Stream port, and an AXI4-Lite register file controls the
block. Eight SRAM macros hold the symbol buffers, the posteriors and the check messages.

![Routed block](doc/images/routed_small.png)

The routed block of run back-7: the eight SRAMs in two rows, the logic in the central band and
in the bands behind the macros, and the keep-out at the north-east corner. A larger picture is
doc/images/routed.png.

## State

The block is **not signed off**. The flow runs from RTL to GDS and the hand-off views in one
`make signoff` from an empty build folder, and the run of record (back-7, commit `d129d46`)
ended `SIGNOFF FAIL tcr (not signed off): 27 passed; failed: record; open: clocks, electrical`
(`record` only because runs/signoff.csv held back-4's figures); `signoff run signoff/tcr.toml
--record` on back-7's build then ended `SIGNOFF OPEN tcr (not signed off): 27 passed; open:
clocks, electrical` and wrote runs/signoff.csv. Setup and hold at every corner,
DRC, LVS, routing, antennas, equivalence, gate-level simulation, crossings, IR drop and the
port buffers pass, and no SRAM pin is over its load limit. Open are 2 pins at 0.7522 ns against
the 0.75 ns transition limit, on one net of a hold buffer, and 189 register clock pins over
150 ps at the typical corner, behind the macros. Of the project's own checks, the core
insertion delay (3.701 ns against 3.5 ns) and the trunk segments below met3 fail; the rest pass.
The targets table below gives back-7's figures, and says which rows were not re-read.

The RTL is frozen at commit `cef86a0`: 44,938 logic cells at `LANES` = 8 in the fixed outline
of 2,622.46 x 1,748.96 um (core 2,592.10 x 1,727.20 um, 45.9% at the floorplan).

## Targets and results

| target (specification) | result (run back-7 unless marked) | source |
|---|---|---|
| core clock 80 MHz, slow corner, 5% OCV, 8% aging derate, 0.4 ns uncertainty | setup WNS +0.385 ns, both modes | signoff slack |
| hold, at every corner | met in both modes, worst +0.111 ns (fast) | signoff slack |
| derated end-of-life slack, per path group | +0.385 ns with the 8% aging derate; register to register +0.385 and +1.342 ns; hold +0.111 ns | scripts/derated_slack.tcl |
| core skew 0.6 ns | 0.581 ns (back-7) | scripts/clock_report.tcl |
| core insertion delay 3.5 ns | 3.701 ns (open) | scripts/clock_report.tcl |
| register tree built to the core tree | clk_reg 3.288 to 3.358 ns inside the core's 3.121 to 3.701 ns | scripts/clock_report.tcl |
| trunks on met3 and met4 at double width and spacing | 907 trunk nets with the rule; 1,601 stubs or segments below met3 wrong (back-4: 1,477 long stubs, 112 off any pin) (open) | scripts/trunk_report.tcl |
| data and clock transition 0.75 ns and 0.4 ns | back-7: 2 pins at 0.7522 ns at the slow corner, on one hold-buffer net (open) | signoff electrical |
| SRAM output load 27.56 fF | no pin over (231 in back-3) | signoff electrical |
| clock-pin slew 150 ps at typical | 189 of 7,037 pins over, worst 359 ps (open) | signoff clocks |
| routing on met1 to met4, DRC, LVS | no open net, no DRC marker, LVS clean | signoff routing, drc, lvs |
| equivalence and gate-level simulation of the final netlist | pass, 24 of 24 gate-level runs | signoff equiv, rtl, gatesim |
| antennas, placement, power grid | pass | signoff antenna, placement, grid |
| static IR drop 2% per rail | VPWR 0.23% (4.2 mV), VGND 0.12% (2.1 mV); estimates, SRAM power from the typical-only view | signoff ir |
| clock-domain crossings, constraints, exceptions | pass | signoff crossings, constrained, exceptions, sdc |
| decode budget, 5,120 cycles at n = 512 | 3,273 cycles, caps reached | signoff bench, workload |
| decode budget, 1,280 cycles at n = 128 | 754 cycles, back to back at the caps | signoff bench, n128_caps |
| about 35,000 cells (estimate) | 44,938 logic cells at 8 lanes; the planned size is corrected unit by unit in doc/plan.rst | synthesis |
| starting utilization 46% in a 1.5:1 rectangle, outline fixed at RTL freeze | 45.9%, die aspect 1.499, die 4,586,578 um² | scripts/check_floorplan.tcl |
| SRAM read captured in half a cycle | +2.947 ns with the derate (estimate: typical-only SRAM view) | scripts/derated_slack.tcl |
| hand-off views | GDS, LEF, three Liberty models, SPEF, netlist and SDCs; each read back in a fresh session, all pass | make check-views |
| testbench | 17 of 17 runs pass (both bench entries) | signoff bench |
| coverage 90% of lines and branches | 99.3% and 98.5% | signoff coverage |
| mutants 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20, on the main bench alone | signoff mutants |
| scan shift through 8 chains | 7,037 flops, 4,408 shift cycles, no miss on the final netlist | tests/scan |
| no control output unknown after reset | passes on the RTL and the final netlist | tests/xcheck |

The figures come from run back-7, `make signoff` from an empty build folder on a clean checkout
of commit `d129d46` at 8 threads (runs/2026-12-22-back7.rst), and from
`signoff run signoff/tcr.toml --record` on the same build (runs/signoff.csv), except rows marked
back-4 or left as back-4 wrote them (IR drop, views, bench, coverage, mutants, scan and
four-state rows were not re-read for back-7, though its sign-off run passed those checks).
The SRAM figures are estimates, since the SRAMs have a typical-only timing view.

## Open items

Every open item stands in signoff/pending with its figure.

- Electrical: 2 pins at 0.7522 ns on one net from a hold buffer that the second ECO round adds
  after its sizing step (run back-7).
- Clock-pin slew: the registers in the bands behind the macros are clocked from leaf buffers on
  the far side of the macros. Three attempts (tree stage, two ECO band-buffer variants) took
  the pins down but broke routing or the port skew limit; back-7 has 189 pins over.
- Core insertion delay 3.701 ns against 3.5 ns (back-4 3.607 ns), after three changes to the tree that each made
  it later.
- Trunk wires: stubs on met1 and met2 past what the pin access needs, after three ways of
  routing the trunks.
- The loop and register weaknesses (loop_acquisition, loop_dead_zone, settings_margin,
  drop_count_read), each with its figure.

## Release notes

Release 1.0 is not made: the run of record (back-7) leaves clocks and electrical open, and the
release bar leaves nothing open. A second `make signoff` from a clean checkout of a release
commit was not run.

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
| `make eco` | four ECO rounds on the routed database, each on a new extraction: round 0 gives the register clock pins behind the macros a twin of their leaf buffer; rounds 1 to 3 size the drivers of transition misses, with slew and load repair in round 1 and hold repair in rounds 1 and 2; each reroutes and repairs antennas. The final stage takes the result |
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
