# Grasswren-TCR telecommand receiver

Grasswren-TCR is the LDPC-coded telecommand receiver and decoder of a spacecraft command
chip, built as one flat block (`tcr`) on sky130hd at 80 MHz. It takes matched-filtered BPSK
samples at two samples a symbol, recovers carrier and symbol timing from pilot blocks, and
decodes the CCSDS rate-1/2 short LDPC codes (n = 128, 256, 512) with a layered normalized
min-sum decoder of 8 lanes, in up to two passes with a data-aided phase re-estimate between
them. Frames leave on a 32-bit AXI4-Stream port, and an AXI4-Lite register file controls the
block. Eight SRAM macros hold the symbol buffers, the posteriors and the check messages.

![Routed block](doc/images/routed_small.png)

The routed block of run back-32 (commit `d7138cd`): the eight SRAMs in two rows,
the logic in the central band and in the bands behind the macros, and the keep-out at the
north-east corner. A larger picture of release 1.0's layout (run back-11) is
doc/images/routed.png.

## State

Release 1.4 (commit `99ba04c`, release notes in the commit after it) is the latest release: it
passes the sign-off command and every own check but the trunk report, so the block is not
signed off by the project's own definition. Releases 1.0 (commit `96c53ef`), 1.1 (commit
`59b694d`), 1.2 (commit `b32f74f`) and 1.3 (commit `c918d03`) stay buildable from their own
commits. Releases are named by commit, since a clone carries no tags.

Release 1.4's layout breaks the antenna rule in its GDS, which neither the sign-off command's
antenna check nor the flow's saw: the kit LEF gives the antenna diode's pin a gate area equal to
its diffusion, though the cell has no poly, so OpenROAD's checker counted every diode as gate
area too. Rebuilt from release 1.4's flow as run back-31 (commit `1e7f38d`), the layout has
three nets over the limit at met3 (net1511 at `place13279/A`: 5,549.5 against 4,512.7). Commit
`d7138cd` clears that gate area before the first antenna repair (doc/plan.rst, "Antennas") and
adds `make check-antenna-gds`, which measures the GDS, the SRAMs' own metal and gates included.
Run back-32 (`make gds` at 12 threads on a clean checkout of `d7138cd`, from back-31's database
after the tree stage, whose inputs it shares) is now the layout of record: no gate over the
limit in its GDS; `signoff run signoff/tcr.toml --record` on its build at commit `bc59027`
ended `SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
and wrote runs/signoff.csv; every own check passes but the trunk report (104 wrong segments on
342 trunk nets) (runs/2026-12-27-antennas.rst). No release has been made from it yet, so the
latest release's layout is one with the three nets over the limit.

The RTL of release 1.2 (frozen at commit `cef86a0`) had four faults that directed tests showed
at the ports: the first symbols of a codeword took the carrier phase from before their pilot's
detection, a sample reset left the receiver on a slipped symbol grid, a carrier phase step near
180° left the loop locked one cycle a pilot block off, and a core reset between clk_sample
edges could split the sample drop count. Commit `796ad2b` mends them and the same reset
crossing at the loop's, sequencer's, packer's and register file's outputs
(runs/2026-12-25-port-faults.rst, doc/loop.rst). The loop now interpolates raw samples and
derotates points, waits for its pilot's corrections before the codeword's first point, and
folds its carrier frequency into half a cycle a pilot block; the FIFO restarts the loop when
samples are lost. Commits `243db0c` and `2d45176` keep constant status, address and tag bits
out of registers. Commit `ce8fcc3` adds a half-cycle frequency step to the carrier loop, so that
an offset near half a cycle a pilot block with a phase step near 180° no longer leaves it in a
limit cycle that delivers every other codeword as its complement with DECODED at 1
(runs/2026-12-26-loop-edge.rst). The port bench (tests/ports) and the FIFO bench hold the
tests, and each run for a fault fails on the RTL before its mend. The main testbench now also
stops the core clocks for two FIFO overflows and at a first detection, so on the RTL of main it
catches 26 of 30 mutants of the sign-off draw by itself, as a release requires
(doc/verification.rst).

Run back-30 (`make signoff` at 12 threads from an empty build folder on a clean checkout of
commit `3b182f4`, the RTL of main) is release 1.4's layout. Its flow differs from back-29's
(commit `ce8fcc3`, the same RTL) only in the tree stage, which now balances the register tree
at both corners (runs/2026-12-26-register-tree.rst). Its own sign-off ended `SIGNOFF PASS tcr:
30 passed`, `--record` on its build wrote runs/signoff.csv, and `--release` at commit `99ba04c`
ended `SIGNOFF PASS tcr: 30 passed`. The mends of the loop went into new runs rather than a functional ECO, so no ECO
patch or metal change exists for them. Setup is +0.053 ns, hold +0.110 ns at the fast corner,
core skew 0.475 ns and insertion delay 2.969 ns, and the register tree lies inside the core
tree's window at both corners. One of the project's own checks fails, so the block is not
signed off by the project's own definition: the trunk report (87 wrong segments on 342 trunk
nets). The RTL has 47,476 logic cells at `LANES` = 8 in the outline fixed at RTL freeze,
2,622.46 x 1,748.96 um (core 2,592.10 x 1,727.20 um, 46.4% at the floorplan). Runs back-28 and
back-29 passed the sign-off command as well, and failed the clock report at the fast corner.

Since commit `505f131` the flow routes the trunk nets first, alone on met3 and met4, and holds
their wiring while the other nets are routed (doc/plan.rst, "Trunk pin access"), and since
commit `865f807` an ECO round that resizes a clock leaf routes that leaf's trunk net alone again
in a trunk session of its own. This took release 1.2's 2,044 wrong trunk segments to 67 in run
back-22 (runs/2026-12-25-eco-trunks.rst), 80 in back-28 and 87 in back-29 and back-30.

Release 1.2 carries design 4 of the core clock tree (doc/plan.rst, "Clock trees"): the centre
split in two with one branch per region, taps of gate copies apart from taps of free leaves,
and each cell balanced against its siblings from the leaves up before each level is balanced
against the whole level. Its run of record, back-20 (`make signoff` on a clean checkout of
commit `828ff75` at 8 threads), passed every check of the sign-off command once the pending
row for the clock-pin slew was removed in `b32f74f`; core skew 0.560 ns, insertion delay
2.974 ns, setup +0.081 ns, fast hold +0.106 ns, and every own check passes but the trunk report
(2,044 wrong segments on 369 trunk nets).

![Core clock tree](doc/images/clock_tree.png)

The core clock tree of run back-20's final database (`make tree-picture`), drawn as straight
lines from each driver to its loads: from the pin on the south edge (white, then red) to the
centre, the twelve branch wires (yellow) out to the twelve regions (green), then columns, taps
and leaves, over the SRAMs (grey).

## Targets and results

| target (specification) | release 1.0 (run back-11) | release 1.1, design 3 (run back-15) | release 1.2, design 4 (run back-20) | mended RTL, run back-30 (commit `3b182f4`) | diode gate area cleared, run back-32 (commit `d7138cd`) | source |
|---|---|---|---|---|---|---|
| core clock 80 MHz, slow corner, 5% OCV, 8% aging derate, 0.4 ns uncertainty | setup WNS +0.256 ns, both modes | setup WNS +0.197 ns, both modes | setup WNS +0.081 ns, both modes | setup WNS +0.053 ns, both modes | setup WNS +0.039 ns, both modes | signoff slack |
| hold, at every corner | worst +0.025 ns (slow corner, an SRAM data input: estimate), +0.047 ns at the fast corner | +0.282 ns at the slow corner, +0.105 ns at the fast corner | +0.231 ns at the slow corner, +0.106 ns at the fast corner | +0.294 ns at the slow corner, +0.110 ns at the fast corner | +0.305 ns at the slow corner, +0.110 ns at the fast corner | signoff slack |
| derated end-of-life slack, per path group | every group passes; register to register +0.256 ns aged, +1.223 ns fresh | every group passes; register to register +0.197 ns aged, +1.145 ns fresh | every group passes; register to register +0.136 ns aged, +1.117 ns fresh | every group passes; register to register +0.053 ns aged, +1.024 ns fresh | every group passes; register to register +0.039 ns aged, +1.025 ns fresh | scripts/derated_slack.tcl |
| core skew 0.6 ns | 0.749 ns (open) | 0.544 ns | 0.560 ns | 0.475 ns | 0.478 ns | scripts/clock_report.tcl |
| core insertion delay 3.5 ns | 3.860 ns (open) | 3.021 ns, mean 2.737 ns | 2.974 ns, mean 2.708 ns | 2.969 ns, mean 2.724 ns | 2.975 ns, mean 2.737 ns | scripts/clock_report.tcl |
| register tree built to the core tree | clk_reg 3.291 to 3.361 ns inside 3.110 to 3.860 ns | clk_reg 2.609 to 2.779 ns inside 2.477 to 3.021 ns | clk_reg 2.619 to 2.791 ns inside 2.414 to 2.974 ns; fast corner 0.907 to 0.970 ns inside 0.881 to 1.085 ns | clk_reg 2.688 to 2.824 ns inside 2.494 to 2.969 ns; fast corner 0.932 to 0.980 ns inside 0.898 to 1.093 ns | clk_reg 2.688 to 2.819 ns inside 2.497 to 2.975 ns; fast corner 0.931 to 0.977 ns inside 0.904 to 1.099 ns | scripts/clock_report.tcl |
| trunks on met3 and met4 at double width and spacing | 920 trunk nets; 1,653 long stubs and 170 segments off any pin below met3 (open) | 786 trunk nets; 2,466 wrong nets or segments, 46 of them off any pin (open) | 369 trunk nets; 2,044 wrong nets or segments, 42 of them off any pin (open) | 342 trunk nets; 87 wrong nets or segments (open) | 342 trunk nets; 104 wrong nets or segments (open) | scripts/trunk_report.tcl |
| data and clock transition 0.75 ns and 0.4 ns | no pin over at any corner | no pin over at any corner | no pin over at any corner | no pin over at any corner | no pin over at any corner | signoff electrical |
| clock-pin slew 150 ps at typical | worst 146.75 ps | no pin over, worst 139.31 ps | no pin over, worst 137.75 ps | no pin over, worst 144.81 ps | no pin over, worst 147.07 ps | signoff clocks |
| port skew of clk_core 0.5 ns | 0.413 ns at the slow corner | 0.262 ns at the slow corner | 0.269 ns at the slow corner | 0.226 ns at the slow corner | 0.221 ns at the slow corner | signoff clocks |
| clock cells added after routing | band twins (ECO round 0) | none | none | none | none | flow |
| routing on met1 to met4, DRC, LVS | no open net, no DRC marker, LVS clean | the same | no open net, no DRC marker, LVS clean | no open net, no DRC marker, LVS clean | no open net, no DRC marker, LVS clean | signoff routing, drc, lvs |
| equivalence and gate-level simulation of the final netlist | pass, 24 of 24 gate-level runs | pass, 24 of 24, the gate copies included | pass, 24 of 24 | pass, 24 of 24 gate-level runs; no random run of the RTL comparison differs | pass, 24 of 24 gate-level runs | signoff equiv, rtl, gatesim |
| antennas, placement, power grid | pass | pass | pass | pass | pass | signoff antenna, placement, grid |
| antenna rule in the GDS, the SRAMs' own metal and gates included | not checked | not checked | not checked | three nets over the limit at met3, worst 6,073.5 against 5,581.9 (run back-31, the same flow rebuilt) | no gate over the limit | make check-antenna-gds |
| static IR drop 2% per rail | VPWR 0.19%, VGND 0.10% (estimates) | VPWR 0.054%, VGND 0.049% (estimates) | VPWR 0.054%, VGND 0.042% (estimates) | VPWR 0.054%, VGND 0.048% (estimates) | VPWR 0.054%, VGND 0.048% (estimates) | signoff ir |
| power (estimate: SRAMs' typical-only views) | 61.898 mW, 12.97 mW clock | 65.467 mW, 16.57 mW clock | 64.614 mW, 15.67 mW clock | 66.721 mW, 16.36 mW clock | 66.737 mW, 16.37 mW clock | signoff power |
| clock-domain crossings, constraints, exceptions | pass | pass | pass | pass | pass | signoff crossings, constrained, exceptions, sdc |
| decode budget, 5,120 cycles at n = 512 | 3,273 cycles, caps reached | the same (RTL unchanged) | the same (RTL unchanged) | 3,275 cycles, caps reached | 3,275 cycles, caps reached | signoff bench, workload |
| decode budget, 1,280 cycles at n = 128 | 754 cycles, back to back at the caps | the same | the same | 756 cycles, back to back at the caps | 756 cycles, back to back at the caps | signoff bench, n128_caps |
| about 35,000 cells (estimate) | 44,938 logic cells at 8 lanes; the planned size is corrected unit by unit in doc/plan.rst | the same | the same | 47,476 logic cells at 8 lanes | 47,476 logic cells at 8 lanes (RTL unchanged) | synthesis |
| starting utilization 46% in a 1.5:1 rectangle, outline fixed at RTL freeze | 45.9%, die aspect 1.499, die 4,586,578 um² | the same | the same | 46.4% in the same outline | 46.4% in the same outline | scripts/check_floorplan.tcl |
| SRAM read captured in half a cycle | +2.855 ns with the derate (estimate) | +2.835 ns (estimate) | +2.808 ns (estimate) | +3.323 ns (estimate) | +3.318 ns (estimate) | scripts/derated_slack.tcl |
| hand-off views | each read back in a fresh session, all pass | all pass | all pass | all pass | all pass | make check-views |
| testbench | 17 of 17 runs pass | 17 of 17 | 17 of 17 | 17 of 17 runs pass; port bench 14 of 14 | 17 of 17 runs pass | signoff bench |
| coverage 90% of lines and branches | 99.3% and 98.5% | the same | the same | 99.7% and 99.0%; the main bench alone 98.7% and 97.6% | 99.7% and 99.0% | signoff coverage |
| mutants 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 18 of 20 (90.0%) | pass | pass | 26 of 30 and 19 of 20; the main bench alone 26 of 30 and 18 of 20 | 26 of 30 and 19 of 20 | signoff mutants |
| scan shift through 8 chains | 7,037 flops, 4,408 shift cycles, no miss | the same, no miss | the same, no miss | 7,503 flops, 4,716 shift cycles, no miss | 7,503 flops, 4,716 shift cycles, no miss | tests/scan |
| no control output unknown after reset | passes on the RTL and the final netlist | passes | passes | passes on the RTL and the final netlist | passes on the final netlist | tests/xcheck |

The release 1.0 column comes from run back-11 (commit `130042d`, runs/2026-12-23-back11.rst)
and `signoff run signoff/tcr.toml --record` on its build (runs/signoff.csv); run back-12 on the
release commit gave the same figures. The release 1.1 column comes from run back-15, `make signoff`
on a clean checkout of commit `59b694d`, its own checks and the sign-off command's figures on
its build (runs/2026-12-23-tree2.rst, runs/signoff.csv). The release 1.2 column comes from run
back-20, `make signoff` on a clean checkout of commit `828ff75` (runs/2026-12-24-tree4.rst), its
own checks and the sign-off command's figures on its build (runs/signoff.csv). Clock power is the sign-off command's
figure (release 1.0's from run back-12, which gave the same total). The SRAM figures are estimates, since the SRAMs have a typical-only timing view. The mended-RTL column comes from run back-30, `make signoff` on a clean checkout of commit
`3b182f4` at 12 threads (runs/2026-12-26-register-tree.rst): its own checks, the sign-off
command's figures from `--record` on that build, and `make test` for the port bench. Back-29's
figures are in runs/2026-12-26-signoff.rst. The back-32 column comes from run back-32 (commit
`d7138cd`, runs/2026-12-27-antennas.rst): `signoff run signoff/tcr.toml` on its build, its own
checks, and `make check-antenna-gds`; the back-30 column's GDS antenna figure comes from run
back-31, release 1.4's flow rebuilt with the same stage figures.

## Open items

Every open item stands in signoff/pending with its figure; the tree aims are the row clock_tree_aims.

- Trunk wires (row trunk_segments): release 1.2's final layout has 2,044 wrong segments on its
  369 trunk nets, most of them stubs below met3 past pin access. Attempt A (sinks of a trunk net
  at least two gcells apart) left 1,868 after detailed routing and cost 0.034 ns of tree-stage
  skew, so it is not in the flow. Attempt B (trunk nets routed first and held, and routed alone
  again in the ECO rounds) is: run back-22 ended with 67 wrong segments, all on trunk nets that
  the trunk route could not finish and left to the other nets (room kept in front of SRAM pins,
  doubled spacing between via pads of neighbouring pins); on the mended RTL back-27 ended with
  119, back-28 with 80, back-29 and back-30 with 87 and back-32 with 104, all long stubs below
  met3 (back-32's antenna stage sent six trunk nets back to the trunk route, and one was left
  to the other nets with a marker). Attempt C (SRAM pin nets routed first
  instead of the room) left more trunk nets unfinished (16 against 11) and is not in the flow.
  The block is not signed off by the project's own definition until the trunk report passes on
  a clean run.
- The tree aims (row clock_tree_aims): the tree stage balanced to 0.417 ns of skew at release
  1.2 against the aimed 0.35 ns, and back-32's routed skew is 0.478 ns (0.475 ns on back-30);
  clock power is 16.37 mW against the aimed 14.5 mW (estimate).
- The GDS antenna check (row antenna_gds, a tool row): the sign-off command's antenna check
  is `check_antennas` on the database, which takes its antenna values from the LEF views and
  sees neither the SRAMs' own metal nor their gates; it passed release 1.4's layout, whose GDS
  has three nets over the limit. `make check-antenna-gds` stands in and passes on back-32.
- Review findings still open (doc/design_review.rst): E1 (the SRAM port-0 clock pins on side
  taps), E3 and E4 (trunk delay steps, gate-leaf load), E5 (the north row's east channel mouth),
  D3 and D7, and L2 of the loop review.
- The loop and register weaknesses (loop_timing_rate and loop_code_change from the loop
  review, loop_dead_zone, drop_count_read), each with its
  figure.

## Release notes

**Release 1.4**, commit `99ba04c`. Its RTL, constraints and flow are those of commit
`3b182f4`, on which run back-30 ran `make signoff` from an empty build folder at 12 threads.
The commits from there to `99ba04c` change the port bench (LOOP can be programmed), the port
case generator (noise and a sample clock offset, the existing cases unchanged), a sweep script
of the port bench, documents, records, the pending list and runs/signoff.csv, which `signoff
run signoff/tcr.toml --record` wrote on back-30's build. `signoff run signoff/tcr.toml
--release` on that build at `99ba04c` ended `SIGNOFF PASS tcr: 30 passed; not applicable:
frozen, rebuilt, levels, faults`. The block is not signed off by the project's own definition,
since the trunk report fails (87 wrong segments on 342 trunk nets).

Changes from 1.3: the RTL is unchanged. The tree stage chooses the register tree's delay cell
at the pin and its pin buffer for the widest margin inside the core tree's window at both
corners, so the clock report now passes at the fast corner (0.932 to 0.980 ns inside 0.898 to
1.093 ns). The loop notes state the carrier range that the loop holds with noise, 0.47 cycle a
pilot block, and the codewords lost at sample clock offsets up to ±300 ppm. Setup +0.053 ns
against +0.059 ns, fast hold +0.110 ns against +0.109 ns, core skew 0.475 ns against 0.468 ns,
insertion delay 2.969 ns against 2.955 ns, and power 66.721 mW against 66.738 mW (an
estimate). The register tree's mean arrival is now 0.047 ns after the core registers' at the
slow corner (2.771 ns against 2.724 ns).

**Release 1.3**, commit `c918d03`. Its RTL, constraints and flow are those of commit
`ce8fcc3`, on which run back-29 ran `make signoff` from an empty build folder at 12 threads;
the commits from there to `c918d03` change the main testbench (a clock stop step in one run), the port bench
runs of the sign-off configuration, documents, records, the pending list and runs/signoff.csv,
which `signoff run signoff/tcr.toml --record` wrote on back-29's build. `signoff run
signoff/tcr.toml --release` on that build at `c918d03` ended `SIGNOFF PASS tcr: 30 passed;
not applicable: frozen, rebuilt, levels, faults`. The block is not signed off by the project's own definition, since the trunk report and the clock report's
fast corner fail.

Changes from 1.2: the four faults at the ports are mended (the first codeword takes its
pilot's corrections, a sample reset restarts the loop, the carrier frequency is folded into
half a cycle a pilot block, and the drop count's enable changes only at clk_sample edges), and
the carrier loop takes a half-cycle frequency step out of the limit cycle near the edge of its
range. Constant status, address and tag bits are kept out of registers. The main testbench
stops the core clocks for FIFO overflows and at a first detection. Core skew 0.468 ns against
0.560 ns, insertion delay 2.955 ns against 2.974 ns, setup +0.059 ns against +0.081 ns, and
power 66.738 mW against 64.614 mW (an estimate). The register tree now starts 0.011 ns before the
core tree at the fast corner, which release 1.2 did not.

**Release 1.2**, commit `b32f74f`. Its RTL, constraints and flow are those of commit
`828ff75`, on which run back-20 ran `make signoff` from an empty build folder at 8 threads;
`b32f74f` removes only the pending row for the clock-pin slew, under which nothing failed. Commit
`3ee3aa0` adds the records and runs/signoff.csv, which `signoff run signoff/tcr.toml
--record` wrote on back-20's build. `signoff run signoff/tcr.toml --release` on that build
ended `SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults`. The block is not signed off by the project's own definition, since the
trunk report fails.

Changes from 1.1: design 4 of the core tree, with 93 delay cells against 533 and 369 trunk nets
against 786; clock power 15.67 mW against 16.57 mW and total power 64.614 mW against 65.467 mW
(estimates); the routing stages print the trunk report's counts after global routing, detailed
routing, the antenna rounds and each ECO round; the clock report checks the register tree's
window at the fast corner as well; the first ECO round sizes up core clock leaves over 0.215 ns
of transition, and the first two move scan-enable endpoints with less than 0.05 ns of setup to
a new buffer fed ahead of their leaf. Setup is +0.081 ns (the scan-enable input; +0.136 ns
register to register, aged), against +0.197 ns at 1.1. The core clock latencies are within
0.05 ns of 1.1's (core registers' mean 2.708 ns at the slow corner).

**Release 1.1**, commit `59b694d` (records at `6a02056`). Its RTL, constraints and flow are those of commit
`59b694d`, on which run back-15 ran `make signoff` from an empty build folder; the commits
after it change only documents, records, the pending list and runs/signoff.csv, which
`signoff run signoff/tcr.toml --record --only slack,power` wrote on back-15's build. `signoff
run signoff/tcr.toml --release` on that build ended `SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults`. The block is not signed
off by the project's own definition, since the trunk report fails.

Changes from 1.0: the core clock tree is built and balanced at the tree stage (design 3), with
the clock gates copied beside their registers and no clock cell added after routing; the
SRAMs' top edges stand 0.5 um above the gcell grid, which took global routing to no overflow;
the clock pins are on met4; the global-route stage fails on overflow and on a dropped trunk
rule, clock nets are held during its repair, and the antenna stage runs again in a new session
on DRT-1231. The core skew (0.544 ns) and insertion delay (3.021 ns) now meet their targets.
The clock latencies are about 0.7 ns shorter than 1.0's (core registers' mean 2.737 ns at the
slow corner), which the chip's clock unit and its port budgets must take into account.

**Release 1.0**, commit `96c53ef`. `make signoff` from an empty build folder on a clean
checkout of that commit (run back-12) ended `SIGNOFF PASS tcr: 30 passed`, with the figures of
the release 1.0 column above; `signoff run signoff/tcr.toml --release` on that build ended
`SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults`. Open at that
release: the core skew (0.749 ns), the core insertion delay (3.860 ns), the trunk stubs below
met3, and the loop and register weaknesses.

## Use

Tools needed on the machine: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python (`$PYTHON_EXE`),
Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test (run by `.ci/run`): model tests, unit benches, the port bench, the four-state reset check, the GDS antenna check's small cases, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan target check, and `signoff run --early` on the placed database; it ends with a line `ci: N passed, N failed`, and took about 19 minutes on a fresh checkout at 8 threads (commit `84e5c19`) |
| `make test` | model tests, unit benches and the port bench only |
| `make place` | synthesis, floorplan with power grid, placement |
| `make route` | every stage to the routed database with its antenna rounds; the trunk nets are routed first, alone on met3 and met4 (`5_2_trunks.odb`), and held while the other nets are routed |
| `make eco` | ECO rounds on the routed database, each on a new extraction: rounds 1 and 2 move scan-enable endpoints with less than 0.05 ns of setup to a new buffer ahead of their leaf, round 1 sizes up core clock leaves over 0.215 ns of transition; rounds 1 to 3 (round 0, the band twins of release 1.0, runs only with `BAND_TWINS=1`) size the drivers of transition misses, put a `buf_16` after a driver with no size left and a repeater halfway into each long net (rounds 1 and 2), repair slew and load (round 1) and hold (rounds 1 and 2), then reroute with antenna rounds; the final stage takes the last round |
| `make handoff` | every stage to GDS, and the hand-off views under `build/tcr/handoff/`: GDS, LEF, Liberty models (slow corner with and without aging, fast corner), SPEF at the slow and fast corners, netlist, SDC for each mode |
| `make signoff` | a clean build of the hand-off views, `signoff run signoff/tcr.toml`, and the project's own checks (`check-clock`, `check-derated`, `check-trunk`, `check-antenna-gds`, `check-views`, `check-final`, `check-scan`, `check-xcheck`) on the final layout; only a last line `SIGNOFF PASS` signs the block off |
| `make check-antenna-gds` | the antenna rule on the final GDS with KLayout, the SRAMs' own metal and gates included, each layer on the nets that the layers up to it form (about 30 minutes); the gates over the limit are named from the final database in build/tcr/gds_antenna.rpt.named |
| `signoff run signoff/tcr.toml --only lock,design,bench` | the top-level testbench under sign-off |
| `make tree-levels`, `make trunk-causes` | the core tree's level table on the tree stage's database, and the trunk report's wrong segments sorted by cause on the final one (reading aids, not checks) |
| `make tree-picture` | the clock-tree picture of the final database (`TREE_DB=` another), as build/tcr/clock_tree.png |
| `make tap-picture` | one tap's trunk wiring within 40 um of a leaf pin (`TAP_PIN=` another) on the final database, as build/tcr/tap.png |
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
