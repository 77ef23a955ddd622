===============================
Feodosia-RQT integration notes
===============================

1 Hand-off
==========

The block ``rqt`` is delivered as a hard macro for the encoder core. Each encoder core holds one copy, and the
eight copies of the transcoder are identical, so nothing in the block depends on its place in the chip. The
hand-off views are listed below. The flow builds them from a clean checkout and the installed tools, and those
that the routed layout gives are not built yet.

=============== =================================================== ==========================================
View            Contents                                            State
=============== =================================================== ==========================================
Layout          GDS merged with the kit's cells, memories as boxes  Not built; needs the routed database
Abstract        LEF with the outline, pins and obstructions         Not built; needs the routed database
Timing          Liberty, one view for each corner                   Not built; needs the routed database
Netlist         Sign-off netlist with scan                          Placed netlist built by ``make place``
Parasitics      SPEF at each corner                                 Not built; needs the routed database
Constraints     ``constraints/rqt_func.sdc``, ``rqt_shift.sdc``     In the repository
Power           Standard-cell power at full, partial and idle load  Not run
=============== =================================================== ==========================================

2 Pins and floorplan
====================

Every data interface sits on the south edge in the order of the interface specification, section 1.2, which
matches the spine that is already laid out. The clocks, resets, ring and scan pins sit on the west edge. The
north and east edges have no pins, so the block may abut other blocks there. Signal routing uses M1 to M7
only. M8 and M9 carry the block's power straps, and the supply pins are on M9.

3 Clocks and resets
===================

``clk`` must arrive at the west clock pin with the budgets of the constraints, and ``ring_clk`` is asynchronous
to it. Both resets are asynchronous at the pins and synchronized inside, and each must be held low for at
least three periods of its own clock, and at power-up both together. The core's data ports work while the
ring is held in reset. Register access through the ring is served from the sixth ring cycle after
``ring_rst_n`` rises.

4 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``, joined at the M9 straps. The IR-drop target of 3%
per rail is the block's share. A chip-level grid that feeds the block's M9 pins adds its own drop, which the
chip budget must hold separately.

5 Scan
======

The block holds 16 scan chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``ring_clk``. Each chain
shifts at 10 ns with ``scan_en`` at 1, and every clock gate passes the clock while ``scan_en`` is 1. The scan
flops have only an inverted output, so a chain inverts as many times as it has flops. The layout flow writes
the chains' lengths and end flops to ``scan_chains.rpt`` beside the placed netlist.
