Core clock tree
===============

The stock tree builder gave 5.07 ns of core insertion delay in run back-1, against the 3.5 ns
target. We built the tree stage again on the scan-stitched database of RTL commit cef86a0 and
read the latest core sink (register or SRAM clock pin, late arrival at the slow corner with OCV
and aging derates, placement parasitics) straight after the tree, before any leaf balancing.
Each probe took about four minutes at three threads.

Where the delay went
--------------------

Run back-1's latest register sat behind 14 cells. The builder splits the sinks of the root
net into a tree for the 72 clock gates and a tree for the registers, and then matched the two
with delay buffers, 1.3 ns of them on the register side and up to 1.8 ns on the gate side:

.. code-block:: text

     2    0.186    0.295    0.455    0.502 ^ clk_core_pin13841/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.050    0.109    0.418    0.920 ^ delaybuf_22_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.051    0.108    0.319    1.239 ^ delaybuf_23_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.050    0.108    0.318    1.557 ^ delaybuf_24_clk_core/X (sky130_fd_sc_hd__clkbuf_16)

A clkbuf_16 stage costs 0.4 to 0.5 ns here with the derates, so a 3.5 ns tree has room for
about eight of them. A clkinv_16 stage at the same load costs 0.2 to 0.3 ns.

Attempts
--------

==========================================================  =========  =========  =========
tree                                                         earliest   median     latest
==========================================================  =========  =========  =========
stock builder (back-1, after its own balancing)              -          -          5.07
own trunk of clkbuf_16, 12 taps, builder below the taps      3.47       4.63       5.23
the same with ``-no_insertion_delay``                        3.43       5.00       5.68
the same with 24 taps                                        3.27       4.69       5.36
trunk of clkinv_16, 12 taps                                  2.80       3.86       4.46
trunk of clkinv_16, 24 taps                                  2.68       4.02       4.63
clkinv_16, clock gates on taps of their own                  2.83       3.44       4.17
and gates over 300 registers on the half nets               2.81       3.21       3.83
and the builder's root buffer behind each tap removed        2.58       3.12       3.50
and gates over 140 registers on the half nets               2.67       3.11       3.48
==========================================================  =========  =========  =========

All figures are in ns. The last row is the tree in ``flow/cts.tcl``. A pin buffer (clkbuf_16)
feeds inverters at the sinks' middle, at each half and at each of four columns of equal sink
count, and three row taps in each column. Clock gates sit on taps of their own, fed by a
second inverter in each column, and the seven gates with more than 140 registers behind them
(the re-estimator's, the LLR scaler's, two histories of the loop and three of the decoder's
stages) hang on the half nets. The builder then
makes only the local trees below the taps and the gates.

The 3.48 ns is a placement estimate before routing, with 23 ps to spare, and the routed
figure is the one that counts (``scripts/clock_report.tcl`` on the final database).

Other faults found on the way
-----------------------------

* The sample clock had no buffer at its pin, and the wire to its root among the FIFO
  registers reached 1.75 ns of transition (limit 0.4 ns). A clkbuf_16 now sits at the pin.
* Nets that the flow creates had the names of their buffers, which stopped Yosys reading
  the exported netlist. They now end in ``_net``.
* A flow script edited while OpenROAD was reading it stopped the stage with a parse error:
  OpenSTA's ``source`` reads the file as it goes.
