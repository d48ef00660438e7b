# Grasswren-TCR telecommand receiver

Grasswren-TCR is the LDPC-coded telecommand receiver and decoder of a spacecraft command
chip, built as one flat block (`tcr`) on sky130hd at 80 MHz. It takes matched-filtered BPSK
samples at two samples a symbol, recovers carrier and symbol timing from pilot blocks, and
decodes the CCSDS rate-1/2 short LDPC codes (n = 128, 256, 512) with a layered normalized
min-sum decoder of 8 lanes, in up to two passes with a data-aided phase re-estimate between
them. Frames leave on a 32-bit AXI4-Stream port, and an AXI4-Lite register file controls the
block. Eight SRAM macros hold the symbol buffers, the posteriors and the check messages.

![Routed block](doc/images/routed.png)

The picture is the routed block of run back-2 (the eight SRAMs, the logic in the central band
and the keep-out at the north-east corner).

## State

The block is **not signed off**. The flow runs from RTL to GDS and the hand-off views, and
the sign-off command has judged the routed block in both modes. Its verdict is OPEN: 19
checks pass and every failure stands on the open list (signoff/pending). The RTL is frozen at commit `cef86a0`:
44,938 logic cells at `LANES` = 8 in a die of 2,622.46 x 1,748.96 um (core 2,592.10 x
1,727.20 um, 45.9% at the floorplan).

| target (specification) | result | source |
|---|---|---|
| core clock 80 MHz, slow corner, 5% OCV, 8% aging derate, 0.4 ns uncertainty | setup WNS +0.50 ns, functional mode | signoff slack |
| hold, slow and fast corners | met in both modes at every corner, worst +0.022 ns (fast, functional) | signoff slack |
| derated end-of-life slack | +0.474 ns with the 8% aging derate, +0.984 ns without | scripts/derated_slack.tcl |
| core insertion delay 3.5 ns | 2.753 ns | scripts/clock_report.tcl |
| core skew 0.6 ns | 0.785 ns (open) | scripts/clock_report.tcl |
| register tree built to the core tree | clk_reg 2.876 to 3.045 ns against core 1.969 to 2.753 ns (open) | scripts/clock_report.tcl |
| trunks on met3 and met4 at double width and spacing | 704 trunk nets with the rule; 1,231 segments on met1 or met2 longer than a 2 um pin stub (open) | scripts/clock_report.tcl |
| data and clock transition 0.75 ns and 0.4 ns | 157 pins over at the slow corner, worst 1.564 ns (open) | signoff electrical |
| clock-pin slew 150 ps at typical | 55 of 7,037 pins over, below open clock nets (open) | signoff clocks |
| routing on met1 to met4, DRC, LVS | 62 open clock nets; 593 met3 and 59 met4 minimum-area markers (open) | signoff routing, drc, lvs |
| equivalence of the final netlist | CB1's two clock pins on a gated leaf (open; the flow is fixed, not yet rerun) | signoff equiv, rtl |
| gate-level simulation of the final netlist | 13 of 24 runs pass (open, from the two faults above) | signoff gatesim |
| antennas, placement, power grid, static IR drop 2% | pass | signoff antenna, placement, grid, ir |
| clock-domain crossings, constraints, exceptions | pass | signoff crossings, constrained, exceptions, sdc |
| decode budget, 5,120 cycles at n = 512 | 3,273 cycles, caps reached | signoff bench, workload |
| decode budget, 1,280 cycles at n = 128 | 754 cycles, back to back at the caps | signoff bench, n128_caps |
| about 35,000 cells | 44,938 logic cells at 8 lanes (open) | synthesis of run back-2 |
| starting utilization 46% in a 1.5:1 rectangle | 45.9%, die aspect 1.499 | scripts/check_floorplan.tcl |
| SRAM read captured in half a cycle | met within the functional setup figure above (estimate: typical-only SRAM view) | signoff slack |
| testbench | 17 of 17 runs pass (both bench entries) | signoff bench |
| coverage 90% of lines and branches | 99.3% and 98.5% | signoff coverage |
| mutants 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20 (87% and 90%) | signoff mutants |
| scan shift through 8 chains | 7,037 flops, 4,408 shift cycles, no miss on the final netlist | tests/scan |
| no control output unknown after reset | passes on the RTL and the final netlist | tests/xcheck |

The layout figures come from run back-2 (runs/), on the RTL of commit `cef86a0` and the flow
of commit `7de8d6a`. The flow has changed twice since (commit `339de88`, the CB1 clock fault,
and commit `f97a8d5`, the shift-mode exceptions), so a rebuild from this commit gives a
different tree. The sign-off figures come from
`signoff run signoff/tcr.toml --record` on the back-2 database (runs/signoff.csv), and the
bench, coverage and mutant figures from the same run. The slack, constraint and exception
figures were renewed by a run of those checks alone after the shift-mode exceptions for the
resets and the sample-domain crossings were added. The SRAM figures are estimates, since the
SRAMs have a typical-only timing view.

## Use

Tools needed on the machine: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A
PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test (run by `.ci/run`): model tests, unit benches, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan target check, and `signoff run --early` on the placed database; it ends with a line `ci: N passed, N failed`, and took about 20 minutes on a fresh checkout at 8 threads |
| `make test` | model tests and unit benches only |
| `make place` | synthesis, floorplan with power grid, placement |
| `make handoff` | every stage to GDS, and the hand-off views (GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist, SDC for each mode) under `build/tcr/handoff/` |
| `make signoff` | a clean build of the hand-off views, `signoff run signoff/tcr.toml`, and the project's own checks (`check-clock`, `check-derated`, `check-final`, `check-scan`, `check-xcheck`) on the final layout; only a last line `SIGNOFF PASS` signs the block off |
| `signoff run signoff/tcr.toml --only lock,design,bench` | the top-level testbench under sign-off |
| `python3 -m unittest discover -s tests/model` | reference model tests |

`build/` is where every result goes. The flow reruns a stage when the content of its
inputs changes.

## Documents

- doc/plan.rst: the specification, with the decoder arithmetic, budgets, memories,
  floorplan and clocking.
- doc/interface.rst: ports, registers, frame format and reset behaviour.
- doc/loop.rst: the carrier and timing loop.
- doc/integration.rst: what the chip must deliver.
- doc/design_review.rst: the review findings and their tests.
- doc/verification.rst and doc/model.rst: testbench and reference model.
- runs/: the table of runs and the records of the runs that decided something.

## Open items

The open items, each with its figure, stand in signoff/pending. The most pressing are the
62 clock nets that detailed routing left open though it reported no markers, the CB1 clock
fault (fixed in the flow and to be rerun), the ECO round that the router stopped in track
assignment, and the skew and register-tree window, which are balanced on placement estimates
and read on extracted wires. Known weaknesses of the bench and the design are listed there
too.
