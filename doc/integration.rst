===============================
Feodosia-RQT integration notes
===============================

1 Hand-off
==========

The block ``rqt`` is delivered as a hard macro for the encoder core. Each encoder core holds one copy, and the
eight copies of the transcoder are identical, so nothing in the block depends on its place in the chip.
``make views`` writes the hand-off views of the final routed database into ``build/flow/views``, and
``make views-check`` checks them against each other and against the layout. The views are listed below.

=============== ======================================== ===================================================
View            File                                     Contents
=============== ======================================== ===================================================
Layout          ``rqt.gds``                              GDS merged with the kit's cells, memories as boxes
Abstract        ``rqt.lef``                              Outline, pins and obstructions
Timing          ``rqt_slow.lib``, ``rqt_typical.lib``,   Liberty model of the block, one file for each corner
                ``rqt_fast.lib``
Netlist         ``rqt.v``                                Sign-off netlist with scan, without taps, fillers
                                                         and decaps
LVS netlist     ``rqt_lvs.v``                            Every cell, with the supply connections
Parasitics      ``rqt_slow.spef``, ``rqt_typical.spef``, SPEF of the routed layout at each corner
                ``rqt_fast.spef``
Constraints     ``rqt_func.sdc``, ``rqt_shift.sdc``      Functional and scan-shift modes, as committed
View SDC        ``rqt_view.sdc``                         Constraints that the timing views were written with
=============== ======================================== ===================================================

The standard-cell power report at full, partial and idle load is delivered apart from the views.

1.1 Views folder
----------------

The folder holds a file ``MANIFEST`` that lists every view with its size in bytes, its SHA-256 and its origin.
Its header gives the commit of the checkout that wrote the views, whether that checkout had uncommitted
changes, the run folder and the time at which the final database was written. The layout, netlists and
parasitics are copies, so a later run of the flow does not change a folder that has been handed off.

1.2 Abstract and netlists
-------------------------

The abstract has the die as its outline. Every layer that the block uses is blocked over the whole outline
except at the pins, so the parent routes around the block. The signal pins lie at the die edge, on M5 along
the south edge and on M6 along the west edge. ``VDD`` and ``VSS`` are 12 straps each on M9, 1.6 um wide at a
pitch of 21.6 um, and a parent grid must meet them with its own M9 straps laid on the pins.

The sign-off netlist leaves out the taps, fillers and decaps, because they carry no logic and have no timing
view. The LVS netlist keeps every cell and names the supply pins of each instance.

1.3 Timing views
----------------

Each corner's view is written by the router in a session that loads only that corner's cell libraries and
parasitics. With the slow and fast corners loaded together, the fast view took the slow corner's least clock
period (931.5 ps in place of 584.1 ps on run route_full_5), so one shared session would give wrong figures.

The views are written from the functional constraints without their ``set_driving_cell`` line. A timer that
counts the clock port's driver into every arc of the model would otherwise show the parent better hold at the
block's inputs than flat timing does. The router used here leaves the driver out of the model itself, and a
fast view written with the driver agreed with the committed one line for line, but the view constraints keep
the views the same under a timer that does not. ``rqt_view.sdc`` holds the constraints as read. The parent
sets its own drivers and loads, since the tables of the model span the input transition and the output load.
The arcs include the 5% derates and the clock uncertainty of the functional constraints. A parent that derates
the model's delays again counts the derate twice, which is pessimistic. The model leaves out path exceptions
that have ``-to`` or ``-through``, so the scan outputs carry clock-to-output arcs although the functional mode
does not time them.

The Liberty area is the die area, 44,834.6 um2, as in the abstract, in place of the model's sum of cell areas.
The corners are those of the cell libraries, as given below.

======== ======= =========== ============================================
Corner   Supply  Temperature Cell libraries
======== ======= =========== ============================================
slow     0.63 V  100 C       SS, the sign-off corner for setup
typical  0.70 V  25 C        TT
fast     0.77 V  0 C         FF, the sign-off corner for hold
======== ======= =========== ============================================

The table below gives the main figures of ``clk`` in the views of run route_full_5, as ``make views-check``
prints them, read at a clock transition of 20 ps and an output load of 5 fF. Latency is the clock tree delay
from the pin to the registers, early and late. Setup and hold are the largest requirements at any input,
measured from the clock pin.

======== ============== ================= ========== ========= =============
Corner   Latency (ps)   Clock to output   Setup (ps) Hold (ps) Least period
                        (ps)                                   (ps)
======== ============== ================= ========== ========= =============
slow     319.4 to 393.2 478.6 to 703.1    410.7      298.8     931.5
typical  240.3 to 293.1 348.7 to 500.5    269.3      222.3     679.7
fast     193.1 to 241.0 274.4 to 391.4    193.1      179.6     584.1
======== ============== ================= ========== ========= =============

The hold requirements follow from the clock latency inside the block, so the parent's clock tree must reach
``clk`` about that much earlier than its own registers. The block's own port hold at the fast corner depends
on the driver. At ``desc_data[12]`` it has 14.2 ps to spare with the driver of the functional constraints and
is 5.5 ps short with an ideal input, and the model's hold arcs carry this requirement to the parent.

1.4 Checks
----------

``make views-check`` runs ``checks/views_check.py`` on the views folder and the final DEF. It fails unless every
item below holds.

- The manifest lists every file of the folder, and each file has the listed size and SHA-256.
- The abstract's size equals the DEF's die, and every pin shape lies inside the outline.
- The abstract's signal pins equal the netlist's ports and the DEF's pins in name and direction, and its
  supply pins equal those of the LVS netlist.
- Each Liberty view has one cell ``rqt`` with the netlist's ports, ``clk`` and ``ring_clk`` as its clocks, the
  die area, and the supply and temperature of its corner.
- The fast view's clock-to-output delays, clock latencies and least periods are each shorter than the typical
  view's, and those shorter than the slow view's, and all views have the same arcs.
- Each SPEF names the design and the netlist's ports.
- The SDC files equal the committed ones, and ``rqt_view.sdc`` equals ``rqt_func.sdc`` without its
  ``set_driving_cell`` line.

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
