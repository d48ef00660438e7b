Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second set of cases was raised later by reading the plan. Each row gives the
failing case, its severity, the fix now in the specification or the reason for none, and the
test or run that covers it. "bench" runs are those of the top-level testbench (``tb/``), and
the decoder vectors are run by ``tests/dec/run.sh`` against the reference model.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Diagonal-block hold deadlocks against the scoreboard. At n = 512, block row 0
       (I + Φ^63), word 3 is touched by row groups 0 and 3. The first update is held, the
       word stays pending, row group 3 stalls on it and the update never comes. n = 256
       block row 0 hangs the same way.
     - high
     - Scoreboard tagged with the layer. A read whose only pending write is a held diagonal
       update of its own layer passes and reads the pre-layer value. Hold buffer of up to S
       words.
     - decoder vectors at n = 512 and n = 256 through every layer, bit-exact against the
       model; bench workload run
   * - 2
     - Saturated posterior flips sign. With a channel LLR of +127, a column of weight 3 stores
       R = 95 in each row and the bit ends as a hard 1 in iteration 2.
     - high
     - Channel LLRs clamped to ±31 inside the 8-bit posterior, messages of 5 bits with
       ``|R|`` ≤ 24, so a saturated posterior keeps Q ≥ 103.
     - model test with every LLR at full scale; decoder full-scale vectors; bench high-SNR
       run
   * - 3
     - n = 128 misses the 10n budget at the planned caps (1,314 cycles against 1,280), and
       back-to-back codewords overrun.
     - high
     - Caps 5 + 4 at n = 128 (1,214 cycles); 8-lane caps halved and rounded down.
     - bench run of back-to-back n = 128 codewords at the caps, with its frame-cycle figure
   * - 4
     - The 9-cycle layer pipeline had no spare edge: the write register at E8 fed the SRAM
       at E9.
     - medium
     - Edge table in the plan. The write rotator's output register is the SRAM wrapper's
       write register beside the macro, so the SRAM writes at E8.
     - RTL assertion in ``tcr_dec`` in every simulation; edge table in the plan
   * - 5
     - The half-cycle SRAM read closes only on the 25 °C typical view. The only 100 °C view
       of the family gives 5.9 to 7.8 ns clock to data.
     - medium
     - SRAM path figures marked as estimates, capture flops beside the pins. See also
       case 17.
     - placed timing of the capture paths with the typical-view derate, marked as estimates
   * - 6
     - The kit views limit 164 SRAM address, mask and select pins to 0.04 ns, which no cell
       meets at ss.
     - medium
     - Each pin driven by its own register beside it in the wrapper. The SDC sets the limit
       that driver reaches, and the pins are listed as macro pins with that reason.
     - slew figures of those pins in the placed timing report
   * - 7
     - Phantom events when the core or register domain is reset alone, from toggles and
       their copies cleared by different resets.
     - medium
     - Events are pulses held two core cycles and commands one register cycle, edge-detected.
       Configuration copied at each codeword start. COMMAND writes during core reset answer
       SLVERR. Crossing registers cleared synchronously (case 16).
     - bench runs resetting each domain alone in mid-traffic
   * - 8
     - Long stream back-pressure overwrites a codeword still in use.
     - medium
     - A codeword starts only when the decoder has released the other buffer. The decoder
       holds one codeword until a frame-store slot is free. Otherwise the codeword is
       dropped whole, counted and flagged.
     - bench run with ``m_axis_tready`` low for several codeword times
   * - 9
     - Input FIFO pointers reset independently leave 19 stale entries, or overwrite unread
       ones.
     - medium
     - Either domain's reset clears both pointer sets, synchronized into each side. Samples
       are dropped and counted while the core is in reset.
     - FIFO unit bench; bench runs with ``sample_rst_n`` and ``core_rst_n`` alone
   * - 10
     - The stage timing rule left out skew and the derate on unshared clock paths.
     - low
     - Stages planned for about 9.2 ns of cell delay, scan mux included.
     - slow-corner timing after placement
   * - 11
     - Diagonal merge built on saturated partial sums: P = 120, Δ1 = +30, Δ2 = -45 gives
       105 by the rule and 82 by saturated partial sums.
     - low
     - Δ1 held unclamped, the sum clamped once.
     - model test of the case; decoder vectors
   * - 12
     - Normalization stated two ways, which differ for three minima in four.
     - low
     - ``|R| = m - (m >> 2)``, with worked values.
     - model test; decoder vectors bit-exact

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - Under back-pressure a codeword starts with one free posterior region and later needs
       a second for its pass-2 load, so it overwrites an unsent codeword or breaks the
       1,100-cycle limit.
     - high
     - The posterior banks hold one codeword only. Pass 2 is loaded in place after the
       correlation has read the pass-1 posteriors, and the output step copies the
       information bits into a two-slot frame store. A codeword starts only when the
       decoder is free, so no region is shared.
     - bench back-pressure run; sequencer unit bench with the frame store full
   * - 14
     - One configuration latch at codeword boundaries decodes a codeword with the code
       written while it was filling. While unlocked, no boundary comes, so a new pilot
       pattern is never latched and the receiver never locks.
     - high
     - The configuration is copied at each codeword start and travels with the codeword to
       its status beat. While unlocked the loop reads the pilot and loop settings directly
       from the registers.
     - bench register run (code changes in mid-codeword, a pilot pattern other than the
       reset value, lock only once it is written); second bench entry with the code changing
       at every codeword from the start
   * - 15
     - The two synchronous clock pins have no alignment tolerance, so hold can fail after a
       clean sign-off when the chip delivers ``clk_reg`` late.
     - medium
     - Largest offset between the pins set at ±0.15 ns. It is added to the setup and hold
       uncertainty between the two clocks in the SDC and given in the integration notes.
     - sign-off timing of core-to-register paths in every corner
   * - 16
     - An asynchronous register reset can change the configuration while the core copies
       it, so the core takes a mixture of old and reset values or goes metastable.
     - medium
     - Registers whose outputs cross between the core and register domains are cleared by a
       synchronously asserted reset of their own domain, so a reset changes them only at a
       clock edge and the crossing stays a timed path. Handshake outputs still drop at
       once.
     - ``tcr_reset_sync`` structure; bench run with ``reg_rst_n`` alone during a codeword
       start
   * - 17
     - The fallback of a full-cycle SRAM read captures the next word, because the macro's
       outputs go unknown after the rising edge.
     - medium
     - Fallback removed. Half-cycle read closure is mandatory, and the spare edge is kept
       only as margin on the write path.
     - placed and routed timing of the capture paths, marked as estimates

Clock tree review
-----------------

The clock section of the plan (the sink census, the structure in the flow and the structure
under development with its level budget) was reviewed by a reviewer who had only the
requirements and the plan, working the cases below from the kit's Liberty and a wire model
fitted to the plan's own level table. The findings were made on design 1 of the plan. The
structure now in the flow (design 3, record ``2026-12-23-tree2``) answers them as listed after
the table, from the tree stage of run back-14.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The slowest sixth (0.55 ns) and column (0.59 ns) load one clkinv_16 with 0.40 to 0.50
       pF, which gives 0.41 to 0.53 ns of output transition at the slow corner, over the 0.4
       ns clock-net limit. A clkinv_16 stays under it up to about 0.36 pF, or 720 to 780 um
       of wire at fanout 6.
     - high
     - Cap each upper-level net's wire (about 700 um at fanout 6) and split the upper levels
       by area, not by count. Report each level's worst transition.
     - tree-stage clock report of the next build
   * - C2
     - The level table does not add up to its budgets. Its slowest path is 3.34 ns (3.39 ns
       through a gate copy) and its fastest 2.29 ns, a spread of 1.05 ns against 0.45 ns.
     - high
     - Give each level a maximum delay and spread that sum to at most 3.2 ns and 0.45 ns,
       with the mean near 2.95 ns.
     - tree-stage clock report of the next build
   * - C3
     - Downsizing a leaf is stopped at 0.30 ns of slow-corner transition, but the ss to tt
       transition ratio of clkbuf_1 to clkbuf_16 and sdlclkp_1 to sdlclkp_4 is 1.5 to 1.7,
       so such a leaf reaches 0.18 to 0.20 ns at the typical corner, over 150 ps.
     - high
     - Stop at 0.23 ns at the slow corner, or check the typical-corner pin transition at the
       tree stage.
     - sign-off clocks check after routing
   * - C4
     - A leaf with one register is 0.30 to 0.37 ns whatever its size, against 0.46 ns for a
       full clkbuf_8 leaf and 0.55 ns for a gate copy, so sizing cannot balance few-sink
       leaves.
     - medium
     - Merge leaves under a minimum sink count within 120 um, or give few-sink leaves taps of
       their own.
     - tree-stage clock report
   * - C5
     - The earliest and latest sinks of release 1.0 both pass seven cells, but the longest
       upper-level wires (1,233, 1,302 and 988 um against 731, 690 and under 300 um) put
       them 0.6 to 0.8 ns apart, more than the strip behind SB0 adds (its channel tap drives
       692 um, 0.36 ns against 0.22 to 0.24 ns in the band).
     - high
     - As C1: partition by wire load. Track these two sinks in every build.
     - tree-stage clock report
   * - C6
     - The six 256-word macros' port-0 edges lie outside the band (462.80 and 1,286.60 um
       against 476.60 to 1,267.56 um), so their port-0 registers and clock pins can fall on
       a side tap while the rest of the port hangs on band taps.
     - medium
     - Define the regions by the macro edges, and keep each SRAM clock pin on the tap of its
       port's registers.
     - tree-stage clock report
   * - C7
     - The correlator history gate needs at least 64 copies, which put about 0.47 pF on its
       enable net (two buffer levels, about 0.94 ns), and a copy is 0.10 ns slower than a
       clkbuf_8 leaf. The gating check then sits 0.55 ns earlier than its registers.
     - medium
     - Budget the enable paths for about 7.9 ns of cell delay, or register the enable beside
       each group of copies; feed copies and free leaves from separate taps.
     - setup of the clock-gating checks at the tree stage and in sign-off
   * - C8
     - Matching clk_reg's mean arrival to the core's sets one number. With the core window
       at its target there is 0.16 ns above the mean and 0.29 ns below it, and the register
       tree has no spread target; a match made at the slow corner moves by about 0.05 ns at
       the fast one.
     - medium
     - Require the register tree's earliest and latest arrivals inside the core window at
       both corners, and give it a spread target of about 0.3 ns.
     - ``scripts/clock_report.tcl`` (register:insertion) at the slow corner; the fast
       corner is not yet checked
   * - C9
     - The channel between PB2 and PB3 holds both clock pins, so it carries at least four
       trunks, not two. Four double-width trunks and two straps take 18 of 65 met4 tracks,
       and the demand of 47 still fits a supply of about 164.
     - low
     - Count trunks per channel in the channel table.
     - global-route overflow check of the grt stage
   * - C10
     - The plan's stage costs (0.2 to 0.3 ns a clkinv_16, 0.4 to 0.5 ns a clkbuf_16) are
       below the Liberty's at the table's loads (0.36 to 0.53 ns and 0.60 to 0.83 ns).
     - low
     - Restate the stage costs from the level table.
     - none needed

Status at the tree stage of run back-14 (placement parasitics; the routed figures are in the
record of the run):

* C1, C5: the long wires now carry two loads each (branch nets, 0.389 ns of transition), and
  no level is over 0.4 ns; the balance works on the sinks below each cell, which took the
  skew to 0.437 ns. The branch nets keep the least margin. The two sinks of C5 are not
  tracked by name, since the earliest and latest of each build are reported instead.
* C2: the levels add up to a latest of 3.165 ns and a spread of 0.437 ns, inside 3.2 and 0.45
  ns, with 532 delay cells.
* C3: leaves stop downsizing at 0.23 ns at the slow corner.
* C4: few-sink leaves are not merged; the early ones get a delay cell (475 at the leaves).
* C6: the regions are still cut at the band's edges, not the macros' port edges. Open.
* C7: the enable nets of the copied gates are left to the resizer after the tree; the gating
  checks are timed by the sign-off command. The enable was not registered beside the copies.
* C8: the register tree's window is checked at the slow corner only (2.842 to 3.019 ns inside
  the core's 2.728 to 3.165 ns). Open at the fast corner.
* C9: the trunks through the PB2 to PB3 channel were not counted; global routing ended with no
  overflow.
* C10: the plan's stage costs are now read from the tree stage's level table.

Clock tree review, design 3
---------------------------

The clock section of the plan for design 3, with the record of runs back-14 and back-15, was
reviewed by a reviewer who had not written it, from the plan, the record, the tree stage's code
and the kit's Liberty. No flow or timing run was made for the review; wire figures come from a
driver-plus-wire model that reproduces the branch level's 0.389 ns to about 10%. None of the
fixes is in the flow yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Routed skew leaves 0.056 ns to 0.6 ns on back-15 (0.544 ns). Extraction added about 0.11
       ns to the tree stage's skew, three quarters of the 0.15 ns allowed. The latest sink at
       the tree stage is reached through two delay cells.
     - high
     - Aim the tree stage at about 0.35 ns, balance again on global-route parasitics with the
       trunk rule in place, and keep a delay cell from making its subtree the level's latest.
     - ``scripts/clock_report.tcl`` on the routed database
   * - D2
     - A tap at a channel mouth drives about 440 um up the channel and up to 700 um of leaves
       behind the macro (the code's side-tap span, not in the plan). The worst tap reaches 0.361
       ns against the 0.36 ns bound with no size left.
     - medium
     - Limit a side tap's leaves to about 300 um, state the span in the plan, and report the
       north and south sinks apart from the band's.
     - the clock report split by region
   * - D3
     - The correlator history gate becomes at least 63 copies. Its enable then carries about 0.6
       to 1.1 pF and needs about 1 ns of buffering, and the gating check, a leaf stage early
       with 0.46 ns of setup, leaves about 8.7 ns of cell delay for the enable path against the
       9.2 ns the RTL is staged for. The copies' test enables gather on the few scan-enable
       leaves nearest the correlator.
     - medium
     - Report copies, enable load and gating-check slack per gate; give the two largest gates'
       copies an enable tree built with the clock tree; limit copies per scan-enable leaf.
     - sign-off slack (clock-gate group of ``scripts/derated_slack.tcl``: +0.709 ns aged on
       back-14)
   * - D4
     - The branch nets reach 0.389 ns of transition at the tree stage, 0.011 ns under the 0.4 ns
       limit; 15% more capacitance gives about 0.44 ns, and clkinv_16 has no larger size.
     - high
     - One branch inverter per region (twelve), with the centre split into two clkinv_16 of six
       loads each; the stage count stays.
     - sign-off electrical (passes on back-15); the level table on the routed database
   * - D5
     - The trunk report fails, yet the routing stages pass, since they check only that each
       trunk net carries the rule, not its layers or widths. Most trunk nets of the core tree
       are the short output nets of delay cells.
     - high
     - Make the routing stages fail on the trunk report's criteria, and give trunk nets a met3
       to met4 layer range in global routing; fewer delay cells remove most short trunk nets.
     - ``scripts/trunk_report.tcl`` after each routing stage
   * - D6
     - The 533 delay cells are justified only by the skew they bought. They add about 2.3 to 2.8
       mW, close to the whole rise in clock power since 1.0, about 0.085 ns of OCV pessimism
       each between their sinks and the rest, and arrive 0.02 to 0.03 ns early at the fast
       corner relative to inverter delay. 476 of them sit at leaves and make up the taps' spread.
     - medium
     - Taps of matched load and span, one delay at the highest cell whose whole subtree is early,
       delay cells strong enough for a trunk input; give count, delay, power and hold effect as
       budget figures.
     - the level table with delay cells per level; hold at the fast corner
   * - D7
     - The plan gave 0.23 ns for the leaves while the code had moved to 0.22 ns; a gate leaf
       over the bound cannot be sized up (sdlclkp_4 is the largest).
     - medium
     - Bound gate leaves by estimated load (about 0.04 pF) as well as count, and split one that
       stays over.
     - sign-off clocks at the typical corner (139.31 ps on back-15)
   * - D8
     - The timing budget takes 0.3 ns of setup, but the scan flops' tables give up to 0.71 ns
       (sdfrbp_1, falling data), which lowers the cell-delay limit to about 9.0 ns; the budget
       has no term for the gating checks or the 0.5 ns port skew.
     - low
     - Take setup by flop type from the Liberty, state whether common-path pessimism is removed,
       and add the two terms.
     - ``scripts/derated_slack.tcl`` by group
   * - D9
     - The plan left out the side-tap span, the band taps' missing span limit and the copies'
       test-enable source. The trunk gap of 0.15 ns has no effect, since the smallest delay
       cell adds 0.32 to 0.47 ns there. The tap at the east end of the north row stands about
       92 um off its channel. The level table's script is not in the repository.
     - low
     - Bring the plan to the code, raise the trunk gap to the smallest delay available, take the
       channel mouth from the open channel, and commit the level script.
     - review of the plan at each tree change

Clock tree review, design 4
---------------------------

The clock section of the plan for design 4 (doc/plan.rst, "Clock trees"), with the tree stage's
code, the trunk judgement and the clock report, was reviewed before run back-17 by a reviewer
who had not written it. The reviewer worked from the plan, the code, the SRAM LEFs and the
kit's Liberty, and ran no flow or timing run; step sizes are the reviewer's estimates from the
Liberty tables.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The SRAM clock pins were judged by their pin shapes, and every port-0 clock pin lies
       just outside the band (PB2's clk0 at y 462.27 um against the band edge at 462.80 um,
       SB0's on the west edge 41.7 um from its port-0 edge), so all 16 fell on side taps while
       their ports' registers hung on band taps. C6 was still open for the clock pins.
     - medium
     - An SRAM's clk0 went with the band's sinks (commit 38df335), but the tree stage of run
       back-17 then balanced to 0.563 ns of skew against 0.417 ns, so the change was taken
       back (commit 0bf6e31). Open: the clock pins stay on side taps, and the balance is
       that sensitive to the leaves.
     - tree stage of back-17; clock report of the run of record
   * - E2
     - The register tree's delay cells move its mean by 0.2 ns or more, and the loop stops
       when none fits, so it could stop up to about 0.2 ns early; with 0.198 ns between the
       core's mean and earliest sink at t6, the register window could fall outside.
     - medium
     - The pin buffer's size trims the gap left by the delay cells, within the trunk's 0.36
       ns (commit 38df335).
     - ``scripts/clock_report.tcl`` at the slow and fast corners on back-17
   * - E3
     - The strong buffers do not give small steps at a trunk input: about 0.22 to 0.34 ns
       for clkbuf_16 ahead of clkinv_16 once the lighter parent net and the sharper input
       are counted, so a gap of 0.12 to about 0.2 ns is closed by size or not at all.
     - low
     - The plan states the step. The 0.12 ns trial gap stays, since a delay that overshoots
       is removed.
     - tree-stage level table
   * - E4
     - A gate leaf is bounded by count and span only. At 0.0466 pF a sdlclkp_4 reaches 150 ps
       at the typical corner, which 8 scan flops and about 145 um of wire can reach within
       the 100 um cluster span.
     - low
     - Bound gate copies by load as well (about 0.040 pF). Not done at the tree stage. Run
       back-18 then failed on two clock pins at 151.67 ps behind a gate copy at sdlclkp_1;
       commit 3824873 sizes such leaves up in the first ECO round, and run back-20 (release
       1.2, from an empty build folder) sized 13 of them, worst clock pin 137.75 ps.
     - sign-off clocks check at the typical corner
   * - E5
     - The plan left out the first pass's leaf gap (0.30 ns) and the register tree's step
       size, its skew budget added to 0.61 ns, and the east channel mouth of the north row
       stands about 92 um east of the open channel, beside the keep-out.
     - low
     - Plan corrected for the first three. The channel mouth is stated in the plan and not
       moved.
     - review of the plan at each tree change
   * - E6
     - Eight procedures of ``flow/lib/clock.tcl`` were no longer called.
     - low
     - Removed (commit 38df335).
     - none needed

Status of the earlier clock findings after runs back-18 and back-20 (design 4; tree-stage
figures from their tree stage, which is trial t6's, the same in both runs; routed figures from
``scripts/clock_report.tcl`` on back-20's final layout, release 1.2):

* D1, skew margin: open. The tree stage reaches 0.417 ns, over the aimed 0.35 ns, and
  back-20's routed skew is 0.560 ns, 0.040 ns under the target. The tree is not
  balanced again on global-route parasitics.
* D2, side-tap span: closed. A side tap takes leaves over at most 300 um, stated in the plan;
  the taps reach 0.354 ns at the tree stage.
* D3, the correlator history gate's enable: open. Its copies' enable is left to the resizer
  and the gating checks to sign-off (the clock-gate group of ``scripts/derated_slack.tcl`` has +0.225 ns aged on back-20).
* D4, branch nets: closed. Two centre inverters and one branch per region take the branch nets
  from 0.389 to 0.333 ns at the tree stage.
* D5, the routing stages: partly closed. Each routing stage prints the trunk report's counts
  (global route: guides below met3 off any pin; detailed route and each ECO round: stubs and
  segments off any pin), and the delay cells' short trunk nets are gone (369 trunk nets
  against 786). The stages still fail only on a lost rule, since the report fails on every
  run.
* D6, delay cells: closed. 93 delay cells against 533, most of them at the taps and above,
  where one cell moves a whole subtree; clock power 15.67 mW against 16.57 mW.
* D7, gate-leaf load: open at the tree stage, as E4; back-18 failed the typical-corner
  clock-pin slew on it, and the first ECO round's sizing takes back-20 to 137.75 ps.
* D8, setup terms of the timing budget: closed in the plan (*Timing budget*). It gives setup
  by flop type from the slow Liberty, states that common-path pessimism is removed, and names
  the gating-check and port terms, which the derated report by path group measures; the
  staging rule itself is unchanged.
* D9, plan against code: closed but for the east channel mouth of the north row (E5). The
  plan states the side-tap span, the band taps' span, the copies' test-enable source and the
  delay gaps, and the level script is ``scripts/tree_levels.tcl``.
* C6, regions by the macros' port-0 edges: closed for the registers (6,121 in the band against
  5,804), open for the SRAM clock pins (E1).
* C8, register tree at both corners: closed. ``scripts/clock_report.tcl`` checks the window at
  the fast corner as well. Back-28 and back-29 failed it by 0.021 and 0.011 ns, since the tree
  stage balanced the register tree at the slow corner alone; it now chooses the pin's delay cell
  and buffer for the widest margin at both corners, and back-30 gives 0.932 to 0.980 ns inside
  the core's 0.898 to 1.093 ns (runs/2026-12-26-register-tree.rst).

Trunk routing review
--------------------

The plan's trunk pin access (doc/plan.rst, "Trunk pin access") with the code of attempts A and
B (commit 328e99b, before its first full trial) was reviewed by a reviewer who had not written
it. The reviewer worked from the plan, the code and release 1.2's databases, read the trial
logs that existed, and started no routing run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The route of the other nets, run in the same session after the trunk route, stopped on
       ``DRT-0218 Guide is not connected to design`` for every signal net (trial-B2): the
       router keeps the design of its first call, in which those nets were special.
     - high
     - The trunk route has a session and a stage of its own (``5_2_trunks.odb``); the antenna
       stage routes trunk nets alone in a session that then ends, and the ECO rounds route no
       trunk net (commit 94de237).
     - trial-B3; run back-21
   * - R2
     - A trunk net that keeps a marker after the trunk route is routed with the signal nets
       on met1 to met4, and one such net is enough to fail the trunk report.
     - high
     - The trunk route runs again, in the same session and with the same nets held, for the
       nets that keep a marker, twice at most; only then does a net go to the other nets,
       where the trunk report counts it.
     - trunk report after each routing stage of back-21
   * - R3
     - The last legalization of the tree stage moved spread sinks back beside a sink of their
       net (39 abutting after the spread, on release 1.2's tree), and later legalizations are
       not checked.
     - medium
     - The spread and the legalization alternate (commit 328e99b); the tree, clock-repair
       and global-route stages print the spacing. Attempt A was then taken out of the flow
       for its skew, so the case no longer arises.
     - spacing lines of trial-A; none in the flow
   * - R4
     - Antenna diodes added at global routing share a gcell with the pin they protect (285 of
       436 sharing records), so the spacing line cannot show whether the spread held.
     - low
     - Diodes are left out of the spacing count.
     - spacing lines of back-21
   * - R5
     - Each spread pass took about 8 minutes, since each candidate gcell walked every
       instance for the SRAMs.
     - low
     - The blocked places are collected once a pass (commit 328e99b).
     - trial run time; attempt A is no longer in the flow
   * - R6
     - The plan cited a run record not yet written, said that every stage prints the spacing
       where the clock-repair and final stages did not, and kept the branch inverters beside
       the centre ones where the spread moves them.
     - low
     - Record written (``2026-12-24-trunks``); the clock-repair stage prints the spacing; with
       attempt A out, the structure stands as the plan gives it.
     - review of the plan at each tree change

Found by the trials after the review:

* The route of the other nets stopped with a segmentation fault while it wrote its access
  points (``odb::dbITerm::setAccessPoint``), on the held trunk pins that kept the access points
  of the trunk session (trial-B3). Held pins now lose their stored access points.
* A trunk wire held in front of an SRAM pin left that pin's net a met4 short (PB2's dout1[17],
  trial-B3). The trunk route now keeps room in front of every SRAM pin (commit 3b928b7), and a
  trunk net that it cannot keep out of that room goes to the route of the other nets.
* Diodes given to trunk nets after the other nets were routed could be reached only among the
  held signal wires (12 markers left on 9 nets after 39 minutes, trial-B3). The trunk route now
  repairs the trunk nets' antennas in its own session (commit 0741ab0).
* On run back-21 the antenna repair's jumpers took the wires of 4 held trunk nets (DRT-0218 at
  the next route), the diodes' legalization moved cells on trunk nets, and the ECO round's
  incremental global route removed the wires of the 11 trunk nets on resized leaves. The
  repair now places diodes only with the trunk cells locked, and the ECO rounds detach the
  trunk wires while the global router works (commits e2c7f73, 54db29e, a0f27dc).
* Still open: 11 trunk nets that the trunk route could not finish on back-21 went to the route
  of the other nets, and carry all 70 of its wrong segments (runs/2026-12-24-trunks.rst).

Status of the earlier clock findings at run back-21, whose tree is release 1.2's: D1 is worse,
with 0.586 ns of routed skew (0.014 ns to the target) against 0.560 ns, since the trunk wires
now run longer on met3 and met4 and reach each pin through a via stack. D3 (clock-gate group
+0.095 ns aged), D7 and E4 (13 leaves sized up in the first ECO round, now the cause of the
li1 shorts above), D8, E1, E3 and E5 are unchanged and open.

At run back-22 (commit 666a504, the trunk session in the ECO rounds) the li1 shorts at resized
leaves are gone, and D1 stands at 0.583 ns of routed skew (0.017 ns to the target); D3, D7, D8,
E1, E3, E4 and E5 stay open for the same reasons.

ECO trunk session review
------------------------

The ECO rounds' trunk session, the handling of trunk nets routed with the other nets, the
scan-enable moves of commit 865f807 and attempt C's SRAM pin route were reviewed, before
commit, by a reviewer who had not written them. The reviewer read the change and the code it
calls, read the logs of the trials then running, checked the session loop of the Makefile with
a stand-in for the tool, and ran no routing.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - A trunk session that meets DRT-1231 writes its retry database with the room at the
       SRAM pins still in it, and the next session adds a second set and removes only its own,
       so the first stays in every later database, over the SRAM pin wiring (the antenna stage
       had the same fault).
     - medium
     - The room is kept in a global, and ``detailed_route_retrying`` removes it before it
       writes the retry database.
     - no DRT-1231 met in trial-E1 or run back-22; the case is not exercised
   * - Q2
     - The trunk route's antenna repair legalizes its diodes with every cell free. In an ECO
       trunk session the held nets keep their old wires, so a cell moved aside leaves its net
       open, which nothing routes again.
     - medium
     - Every cell on a held net with a wire is locked while the diodes are placed.
     - trial-E1 (one diode placed, no open net); run back-22
   * - Q3
     - An ECO round took four sessions in trial-E1 (edits, trunk route, trunk route after
       clearing, route), so one antenna round that sends a trunk net back would use up the six
       sessions. Nets that freed no signal net were routed alone again for nothing.
     - low
     - Ten sessions a round; a marked net is routed alone again only if its markers freed at
       least one signal net; the retry database is removed after a round ends.
     - trial-E1, trial-E2; run back-22
   * - Q4
     - A trunk net already routed with the other nets, once without a wire, was routed alone
       whenever another trunk net was, and lost its property if marked there; the antenna
       stage sent such nets to a trunk session that would route nothing.
     - low
     - The trunk route takes only nets without the property; the antenna stage leaves nets
       with the property to the route of the other nets.
     - run back-22
   * - Q5
     - Round 3's enable moves are not timed again. Five buf_8 (0.0069 pF inputs) on one leaf
       input net would add about 0.048 pF and cost about 0.09 ns at the endpoints left on that
       net, more than the 0.08 ns margin (estimate, scaled from back-21's round 2).
     - medium
     - The buffer is a buf_4 (0.0024 pF), a fifth of buf_16's input, and drives at most 12
       enable inputs within 100 um (one with 22 took 0.86 ns, trial-E2). Round 3 moves none:
       in trial-E3 its moves, which no round judges after it, took the worst endpoint from
       +0.023 to -0.050 ns.
     - trial-E2, trial-E3; scan-enable setup of run back-22 at sign-off
   * - Q6
     - Comments named the third round as sizing alone and the room as kept "as in the trunk
       stage"; the report printed bus-bit names in braces.
     - low
     - Text mended; names joined.
     - review of the text
   * - Q7
     - Retry databases of about 90 MB stayed in the build folder after each round.
     - low
     - Removed when the round ends.
     - run back-22's build folder

Found by trial-E1 (ECO round 1 of commit 865f807's code on back-21's database) after the review:
the three trunk nets that the trunk route had left to the other nets and that the route of
the other nets then read with their old wires (taps 96, 108 and 142) came out open, in five,
two and three pieces, with no marker. Such nets are now routed afresh from their guides at the
first route of every session, and a changed one keeps its wire between two routes of one
session. Round 1 then ended with no marker and no open net.

Found by run back-22 (Q5 not yet closed): the scan-enable input missed by 0.035 ns at 9
endpoints, which round 2 had hung on a new buffer fed after ``rebuffer13309``, a buf_2 of
repair (0.594 ns). A new enable buffer now takes a source driven by a buffer of size 8 or more
(commit 4854313); trial-E5 on back-22's round-1 database ends at +0.0005 ns, with the worst
endpoint left on another leaf of the loaded net, which is no margin. Q5 stays open until a
full run shows the enable's budget with room to spare.

Runs back-29 and back-30 show it. The scan group of the derated report, which holds the
scan-enable paths, keeps +0.538 and +0.548 ns aged, and no round moved an enable input
(back-30: "0 scan-enable endpoints under 0.08 ns of setup"). Q5 is closed.

Loop review
-----------

The loop's change that derotates points instead of samples, discards the points in flight at
an update and waits for its corrections, folds the carrier frequency and takes a frequency
gain of 1/4 at the second detection (doc/loop.rst) was reviewed by a reviewer who had not
written it, from the requirements, the plan, the loop notes and the RTL. The reviewer ran the
loop bench and a bench of their own (deepest history read at every update, samples four
cycles apart after each update, a resync or lost samples during the wait, code changes while
locked, streams at ±300 ppm) and found no fault in the discard, wind-back and catch-up logic.
The deepest history read was 17 of 24 entries. The update engine is busy 41 cycles (38 at a
first detection), and the first codeword symbol comes 62 to 65 cycles after the decision.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - n = 512, Eb/N0 4 dB, sample rate 300 ppm off, reset LOOP 0x4221. A first detection
       corrects the timing position but not the rate, and the rate integrator gains 1/16 a
       block, so the sampling point drifts about 0.16 symbol a block. 23 of 56 locked
       codewords (+300 ppm) and 28 of 47 (-300 ppm) had more than 13% of hard decisions
       wrong, mostly the first eight after lock, and one run lost lock. With LOOP 0x2221
       (TIMING_KI 2) 3 of 60 and 2 of 55. At 50 ppm, and at n = 128, none.
     - high
     - None in the RTL. The uplink format allows ±100 ppm (plan, *Uplink format*), and there
       the reset gains lose codewords only before codeword 8: 5 and 2 of 224 at +100 and -100
       ppm against 2 of 224 with no offset. TIMING_KI 2 helps only outside that range, so the
       reset value stays (loop notes, *Reset values*). The row ``loop_timing_rate`` of
       signoff/pending holds the figures.
     - ``tests/ports/clock_sweep.py`` (0, ±70, ±100 and ±300 ppm); not in the sign-off
       configuration
   * - L2
     - Locked at n = 128 with a carrier offset of 1.1e-3 cycle a symbol, CTRL.CODE changed to
       n = 512. The update at the next pilot folds 9,905 into -5,607, one cycle a block away,
       and the loop stays locked there with 230 to 259 of 512 decisions wrong in every later
       codeword.
     - medium
     - The loop notes state the acquisition range for each code, and that a code change
       while locked to a code whose range does not hold the offset locks the loop one cycle a
       block away. Dropping lock there instead is not built. The row ``loop_code_change`` of
       signoff/pending holds it.
     - reviewer's bench only
   * - L3
     - A flywheel codeword (a miss while locked) with samples four cycles apart raises
       ``cw_start`` 3 cycles before the first ``sym_valid`` (14 of 300 flywheel starts), where
       the loop notes said at least four.
     - low
     - The loop notes give at least three cycles. The sequencer needs only that ``cw_start``
       comes first.
     - reviewer's bench
