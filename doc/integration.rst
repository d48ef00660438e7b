Integration notes
=================

The block is one hard macro of 2,622.46 x 1,748.96 um. Its clock pins are on met4 and its
other signal pins on met2 and met3, its supply pins are the met5 straps of its own grid, and its north-east corner is left free
for the chip's process and aging monitor. The hand-off views are the GDS, the LEF, three
Liberty timing models, SPEF at the slow and fast corners, the netlist and an SDC for each mode
(``func`` and ``shift``).

Clocks
------

==============  =========  =====================================================================
pin             frequency  the chip must deliver
==============  =========  =====================================================================
``clk_core``    80 MHz     free-running in operation and during every reset
``clk_reg``     40 MHz     ``clk_core`` divided by 2 in the chip's clock unit, each rising edge
                           aligned with a rising edge of ``clk_core`` within ±0.15 ns at the
                           block's pins, at every corner
``clk_sample``  16 MHz     the sample clock, with no phase relation to the other two
==============  =========  =====================================================================

Paths between ``clk_core`` and ``clk_reg`` have no synchronizers and are timed as synchronous.
The ±0.15 ns is added to the uncertainty between the two clocks (0.55 ns for setup and 0.20 ns
for hold). Either phase of the division can be used, because events from the core last two
core cycles and commands from the register file are edge-detected in the core.

In scan shift all three pins run at 20 MHz from one tester clock, with aligned edges.

Resets
------

``core_rst_n``, ``reg_rst_n`` and ``sample_rst_n`` are active low. Each can be asserted at any
time without regard to the clocks, and is released inside the block through a two-flop
synchronizer in its own domain. The chip must meet two rules:

* the clocks run while a reset is low and for four cycles of the slowest clock (250 ns) after
  its release, and
* each reset stays low across at least two rising edges of its own domain's clock. A shorter
  pulse clears the asynchronously reset registers but can miss the synchronous clear of the
  registers that cross between ``clk_core`` and ``clk_reg``, the configuration among them.

At power-up, this sequence starts every count at zero:

#. Power up with all three resets low and the clocks running.
#. Release ``reg_rst_n`` and write the configuration. The core reads the registers directly,
   so settings written before ``core_rst_n`` is released apply from the first codeword. With
   the reset values the receiver decodes n = 512 with early termination once it locks.
#. Release ``core_rst_n``.
#. Release ``sample_rst_n`` and start the samples.

Any other order works as well. Samples that arrive while the core is in reset are dropped and
counted, so with samples arriving, a sample reset released before the core reset leaves a
non-zero ``SAMPLE_DROPS.SAMPLES``.

Each reset alone acts as follows. The interface specification, section *Resets*, gives the
register-level detail.

==================  ============================================================================
reset               effect
==================  ============================================================================
``core_rst_n``      The receiver and decoder restart, lose lock and every codeword in hand. A
                    frame on the stream stops at once without ``m_axis_tlast`` and must be
                    discarded by the stream's receiver. Register settings and counters are kept.
``reg_rst_n``       Registers and interrupts return to their reset values, and the bus is not
                    ready. Decoding goes on, and the next codeword to start takes the reset
                    configuration.
``sample_rst_n``    The sample FIFO and the sample drop count are cleared. The receiver
                    abandons the codeword in progress, drops lock and searches again, keeping
                    its frequency estimate.
==================  ============================================================================

Pins
----

The floorplan places each group of pins in a region fixed by the macro positions, and the pin
placer picks the exact positions inside it. The hand-off LEF gives those positions.

=====  =====  =============================================  ==========================
edge   layer  pins                                           region (um)
=====  =====  =============================================  ==========================
west   met3   ``smp_data``, ``smp_valid``                    y from 674.34 to 1,069.82
east   met3   ``m_axis_*``                                   y from 674.34 to 1,069.82
south  met4   ``clk_sample``                                 x from 20.18 to 55.00
south  met2   ``sample_rst_n``                               x from 25.18 to 50.00
south  met4   ``clk_core``, ``clk_reg``                      x from 1,292.88 to 1,332.88
south  met2   ``core_rst_n``, ``reg_rst_n``                  x from 1,297.88 to 1,327.88
south  met2   ``test_mode``, ``scan_en``, ``scan_in``,       x from 1,827.66 to 1,877.66
              ``scan_out``
south  met2   ``s_axil_*``, ``irq_lock``, ``irq_frame``      x from 2,372.44 to 2,597.28
=====  =====  =============================================  ==========================

The west and east regions are the middle half of the central band between the two macro rows.
The clock and reset pins of the core and register domains sit in the channel between PB2 and
PB3, the test pins in the channel between PB3 and CB1, and the register bus east of CB1, beside
the register file. A clock pin keeps the place that the pin placer gives it unless that lies
within 5 um of a met4 strap, in which case it moves 5 um away.

Keep-out
--------

The 200 x 200 um at the north-east corner of the die (x ≥ 2,422.46 um and y ≥ 1,548.96 um)
holds the chip's process and aging monitor. The block places no rows, cells or macros there and
has routing blockages on met1 to met3, so nothing of the block lies below met4 in that corner.
The block's met4 and met5 supply straps cross it, and its met4 signal wires can.

The hand-off LEF obstructs li1 and met1 to met3 over the outline less the keep-out, and met4 over
the whole outline. It has no obstruction on met5, where the supply pins are. The rows end one
site short of the keep-out, since a cell's n-well reaches 0.09 um past its edge.

Supply
------

``VPWR`` and ``VGND`` are the block's supply pins. They are the horizontal met5 straps of its
grid, 3.2 um wide, each net on a 108.8 um pitch, so the two nets alternate every 54.4 um.
Sixteen straps of each net cross the whole die, the lowest ``VGND`` strap with its lower edge
at y = 36.48 um and the lowest ``VPWR`` strap at y = 90.88 um, and end at the west and east
edges, where the chip joins them. A few shorter met5 pieces near the north and south edges
belong to the same pins. Below met5 the grid has met4 straps
1.6 um wide on a 110.4 um pitch and met1 rails on every row, and each SRAM's met4 supply pins
are joined to the met5 straps above them.

The static drop inside the block is limited to 2% of the supply on each rail, with each SRAM
taken at 3 mW or more. The sign-off run on the final database of run back-11 found 0.19% (3.44 mV)
on VPWR and 0.10% (1.75 mV) on VGND, with the block at 61.9 mW (estimates, since the SRAMs' power
rests on their typical-only view). That check feeds
each rail over its met5 pins, which are the whole straps, so the drop along the straps from
the edges where the chip feeds them is not in the block's figure and is the chip's to add.

Timing models
-------------

Three Liberty models are written, each in a session with only its own corner loaded.

==========================  ===========================  =====================================
model                       corner                       derates inside the model
==========================  ===========================  =====================================
``tcr_slow_aged.lib``       ss, 1.60 V, 100 °C           5% OCV and the 8% aging derate
``tcr_slow.lib``            ss, 1.60 V, 100 °C           5% OCV (start of life)
``tcr_fast.lib``            ff, 1.95 V, -40 °C           5% OCV
==========================  ===========================  =====================================

The derates are folded into every arc before the model is written, since the model writer
drops them. The chip must therefore not apply OCV or aging to this instance again. The models
hold the block's port-to-register and register-to-port paths only. The SRAMs' half-cycle read
paths lie wholly inside the block and so carry no arc of their own; they are closed inside the
block. The clock-to-output values are read with each output pin's own capacitance counted in
the load, as OpenSTA counts it in the chip's net. A chip timer that leaves the pin capacitance
out reads them up to 0.29 ns optimistic (``scan_out[0]``). Each model has one delay per arc, so
hold at the chip on the block's outputs uses the late clock-to-output, about 0.15 ns
optimistic at the fast corner (an estimate from the OCV ratio, not measured).

Port budgets
------------

The chip must meet these external delays at the block's pins. They are the specification's
and are carried by the hand-off SDC. Each is counted from the clock as it arrives at the
block's registers (a register at the mean arrival), not from the clock pin. Every input is
taken as driven by a ``sky130_fd_sc_hd__buf_4`` and every output as loaded with 10 fF, and the
minimum external delay is 0 ns throughout.

==========================================  =========  ==============  ==============
ports                                       direction  clock           external delay
==========================================  =========  ==============  ==============
``smp_data``, ``smp_valid``                 input      ``clk_sample``  25 ns
``s_axil_*`` inputs                         input      ``clk_reg``     11 ns
``s_axil_*`` outputs, ``irq_*``             output     ``clk_reg``     11 ns
``m_axis_tready``                           input      ``clk_core``    5.6 ns
``m_axis_*`` outputs                        output     ``clk_core``    6.0 ns
``scan_in``, ``scan_out`` in shift mode     both       chain's clock   20 ns
==========================================  =========  ==============  ==============

In shift mode the functional pins keep their functional budgets. The resets take an external
delay of 0 ns, since each is released through its own synchronizer.

Test
----

``test_mode`` is 1 for the whole scan test and 0 in operation. It takes each reset pin straight
to its registers past the synchronizers, so the tester controls every reset directly.
``scan_en`` is 1 during shift, when every scan flip-flop takes its scan input and every clock
gate is open, and must be 0 in operation.

There are eight chains, ``scan_in[k]`` to ``scan_out[k]``, each within one clock domain.

=======  ==============  ==========================
chains   clock           flip-flops (back-11)
=======  ==============  ==========================
0 to 5   ``clk_core``    about 1,070 each
6        ``clk_reg``     213
7        ``clk_sample``  406
=======  ==============  ==========================

The chains are shifted at 20 MHz, and the tester holds the functional pins and the resets
still during shift.

Basis of the figures
--------------------

The layout, timing and hand-off views are those of run back-11, made from an empty build
folder on a clean checkout of commit ``130042d`` (the band twins and the long-net repeaters of
the ECO stage), on the RTL of commit ``cef86a0``; run back-12, on the release commit, gave the
same figures. The sign-off command signs that build off (release 1.0); the targets that the
project's own checks miss stand with their figures in the project's open list. Release 1.1
builds a new core tree (run back-15, commit ``59b694d``), whose clock latencies are about 0.7
ns shorter (core registers' mean arrival 2.737 ns against 3.417 ns at the slow corner), and its
views are built the same way; the sign-off command passes on it, and its trunk report still
fails. Release 1.2 (commit ``b32f74f``, run back-20 from an empty build folder on commit
``828ff75``) carries design 4 of the core tree, with the core registers' mean arrival at 2.708
ns at the slow corner (0.03 ns earlier than 1.1's) and the register tree inside the core's
window at the slow and fast corners; the sign-off command passes on it, and its trunk report
still fails. Release 1.3 (commit ``c918d03``) carries the mended RTL on run back-29, and run
back-30 (commit ``3b182f4``), the layout of record after it, puts the register tree's mean
arrival 0.047 ns after the core registers' (2.771 ns against 2.724 ns at the slow corner, 0.961
ns against 0.988 ns at the fast corner), inside the core's window at both. The SRAMs have a typical-only view (25 °C), so every figure that
involves an SRAM is an estimate: its read capture and its arcs at the slow and fast corners,
and its share of power and static drop.
