=========================================
place_trial_1: first placement of the RTL
=========================================

The layout flow ran for the first time on the RTL, on the working tree after
commit b991252, with ``FLOW_TRIAL=1`` because only seven memories were in the
netlist. It went through every stage: floorplan, scan swap, pins, taps, power
grid, first placement, scan stitch, timing-driven global placement with
electrical repair, and detailed placement.

The table below gives the figures at the slow corner, with ideal clocks.

==================== ================= ==================
Figure               Global placement  Detailed placement
==================== ================= ==================
Setup WNS            +1.0 ps           -6.2 ps
Setup TNS            0                 -16.6 ps
Hold WNS (ideal)     +29.1 ps          +29.2 ps
Placed cells         50,205            50,205
Cell area            7,966 um2         7,966 um2
==================== ================= ==================

The result contradicted the synthesis estimate, which had missed the clock by
124 ps on output paths. That difference is explained and removed in
synth_port_edge. The worst paths of this run were not kept, since its reports
were overwritten by the next build.
