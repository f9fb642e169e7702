=================
Integration notes
=================

``lfr`` is a flat hard macro. The decoder places it four times, once in each
decode pipeline, between the entropy decoder (lf_in, tf_in on the west edge) and
the VarDCT merge and preview DMA (lf_out, pv_out on the east edge). Software
reaches its registers over APB on the north edge.

Views
=====

=====================  ============================================================
View                   Contents
=====================  ============================================================
GDS                    the routed block, cells kept as instances
LEF                    abstract with pins on M4 to M7 and supply pins on M7
Liberty                timing models at the slow (SS) and fast (FF) corners, each
                       written in a session with one corner loaded
Netlist                the final Verilog netlist with scan chains
SPEF                   parasitics extracted from the routed block
SDC                    constraints by mode (func, shift)
=====================  ============================================================

Clocks and resets
=================

``clk`` and ``rst_n`` enter at the southwest corner, where the decoder's clock
spine ends. The block's insertion delay from the clk pin to its registers is at
most 350 ps with at most 80 ps of skew, so the decoder balances its own stages
against 350 ps. ``pclk`` and ``presetn`` enter on the north edge and are
asynchronous to clk. Both resets are synchronous to their own clocks and must
meet the minimum lengths in the interface document. Scan shift drives clk and
pclk at 100 MHz from the tester with scan_en high.

Port timing
===========

Every input is registered in the first rank of flops, and every output leaves
a flop. The port budgets in the interface document count from the mean clock
arrival at the block's registers, so the chip-level paths to and from the block
are timed against that arrival. The ready inputs of lf_out and pv_out drive only
the port register and a queue pointer.

Power grid
==========

The block's supply pins are vertical M7 straps for VDD and VSS. The chip owns M8
and M9. Its M8 supply straps run east to west across the block at a pitch of
24 um for each net (VDD and VSS alternate every 12 um), and connect to the
block's M7 straps where they cross. The block assumes the VDD straps at
y = 6 + 24k um and the VSS straps at y = 18 + 24k um from the die's south edge,
which gives 132 feed points on each net. The block's IR-drop figure is computed with
feed points at those crossings. The chip's own drop on M8 and M9 comes on top,
so the 2% limit is shared between the chip grid and the block.

The SRAMs are counted at 2.0 mW for each 256x64 and 1.2 mW for each 128x64 in
the IR-drop analysis, because their Liberty views carry no usable power.

Flow control
============

The block needs no software sequence beyond the register programming in the
interface document: write the configuration, write CTRL.START, send the maps
and LF coefficients in the documented order. The next frame's configuration can
be written while the current frame runs, and its START waits until the current
frame has left the block.
