.. ====================================================================
.. integration.rst : notes for chip integration
.. ====================================================================

########################
Integration notes
########################

1 Block and views
=================

``vrx_slice`` is delivered as a hard block with its GDS, abstract LEF,
Liberty views at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners,
the final netlist, SPEF and the SDC of each mode. The detection tile
``vrx_tile`` is delivered with the same views and its pin order
(views/vrx_tile.pins), because the block places it six times.

The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip.
Its supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``. The chip
grid joins them from TopMetal2. Static IR drop inside the block is budgeted
at 1.5% of the supply for the tiles and 1.5% for the top, which together use
the block's 3%.

2 Placement in the chip
=======================

The block is 6,029.76 x 1,131.90 um, 5.3 times as long as it is tall, and
lies east to west between the downstream precoder (west) and the pair front
ends (east). All signal pins are on the two short edges, on Metal3. Samples,
frame strobes, the AHB-Lite slave, clocks, resets and the scan inputs are on
the west edge. Decisions and the core scan outputs are on the east edge. The
north and south edges carry no signal pins, so slices can be stacked north
to south.

3 Clocks and resets
===================

``core_clk`` (88.32 MHz) enters at the middle of the west edge. Its
insertion delay inside the block is at most 4.6 ns and its skew at most
0.8 ns. ``ahb_hclk`` (50 MHz) is asynchronous to it. Both run at 25 MHz in
scan shift. ``core_rst_n`` may be asserted at any time and is synchronized
inside the block. ``ahb_hresetn`` must be released synchronously to
``ahb_hclk``, as AHB-Lite requires. Each reset must last at least 100 ns with
both clocks running.

4 Interface timing
==================

The block's port budgets assume that samples and frame strobes arrive 4.5 ns
after the clock edge, AHB-Lite signals 9 ns in each direction, and that the
decision outputs may be used 5.1 ns before the next edge. Inputs are driven
by a cell no stronger than ``sg13g2_buf_2`` and outputs see 20 fF. The first
``frm_symbol`` after a core reset starts operation, and ``rx_valid`` must
follow the cadence of the specification's section 8.1.

5 Test
======

In scan shift, ``scan_en`` and ``test_mode`` are both 1. Eight core-clock
chains of 1,569 to 1,576 flops run from ``scan_in[7:0]`` on the west edge to
``scan_out[7:0]`` on the east edge, and one AHB-clock chain of 86 flops from
``scan_ahb_in`` to ``scan_ahb_out`` on the west edge. ``test_mode`` bypasses the reset synchronizers so that the
tester controls the resets directly.
