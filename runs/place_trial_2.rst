==========================================================
place_trial_2: placement of the RTL without the transposes
==========================================================

The layout flow ran through detailed placement on a copy of the working tree at
commit 6182d31 (RTL checksum 5862ab45), with ``FLOW_TRIAL=1`` because the
forward and inverse transpose memories were not yet in the RTL. The other eight
memories were placed by the floorplan script, the outline sized from 53% of the
measured cell and memory area.

The table below gives the figures at the slow corner, with 5% derates, 28 ps of
setup uncertainty and ideal clocks. Overflow is from a global route that is run
for the report alone.

==================== ================= ==================
Figure               Global placement  Detailed placement
==================== ================= ==================
Setup WNS            +21.4 ps          +17.1 ps
Setup TNS            0                 0
Hold WNS (ideal)     +21.7 ps          +21.5 ps
Routing overflow     7 tracks          5 tracks
Placed cells         74,718            74,718
Cell area            11,604 um2        11,604 um2
==================== ================= ==================

Synthesis gave 70,411 cells and 13,941 registers, 135% of the planned 52,000.
The core was 202.6 x 127.4 um. The scan stitch made 15 chains of 915 or 916
``clk`` flops and one chain of 204 ``ring_clk`` flops.

The worst register path runs through the dequantizer, from an operand register
to the coefficient register, in 24 cells::

    Startpoint: u_dequant.operand_level[1][14]$_DFF_P_
    Endpoint:   u_dequant.coef_data[31]$_DFF_P_
                                 17.1   slack (MET)

The worst bounded crossing is the read of the ring request FIFO into the
configuration registers, with 180 ps left of its 943 ps bound.

The equivalence check of the placed netlist against the RTL passed in 74 s
(scan_en held at 0, scan_out off both sides). The early sign-off run on the
placed DEF passed lock, placement (taps), exceptions, sdc and constrained, and
took 7 minutes 20 seconds. The floorplan check failed on one item, 8 memories
of the 10 planned.

Not checked: the clock tree, hold at the fast corner, routing and the two
transposes' channels, which this netlist lacks.
