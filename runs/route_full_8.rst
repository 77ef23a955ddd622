=================================================================
Run route_full_8: scan chains along the clock tree, hold margins
=================================================================

Release 1.0 held 13,103 hold buffers, 10,610 of them in front of scan inputs (run hold_buffers_1). Its chains
were stitched by horizontal bands before the clock tree existed, so consecutive flops of a chain hung under
different clock gates, and the tree stage and the global-route stage each padded every hold endpoint to 15 ps
past the fast corner's check, with the router's stock repair also padding endpoints that met the margin
narrowly. This run is the layout with the chains stitched again along the tree and the margins of run
hold_margins_1.

What was run
============

Each change was judged at the clock tree stage first, on release 1.0's placement (the stages up to
``9_place_detail`` are unchanged and were rebuilt identical). The table gives the hold buffers that the tree
stage placed, the scan wire as the sum of the Manhattan distances from each flop of a chain to the next (with
the scan pins), and the stage's setup slack after repair.

==================================================== ============ =========== ============
Tree stage                                           Hold buffers Scan wire   Setup, ps
==================================================== ============ =========== ============
Release 1.0: band order, margin 15 ps, stock padding 10,183       62.3 mm     +13.0
Leaf order, flops of a leaf along a line, as 1.0     2,089        123.5 mm    +8.3
Leaf order, nearest flop within a leaf, as 1.0       2,426        77.1 mm     +6.4
Band order, margins 10 and 11 ps, no padding over    5,871        62.3 mm     +19.8
Leaf order and the new margins (this run)            1,400        77.1 mm     +8.0
The same without the 10 ps arrival limit             1,402        76.8 mm     +20.6
The same with a limit of 0 ps (520 steps over it)    1,386        84.0 mm     +20.8
==================================================== ============ =========== ============

Both changes count. The leaf order alone cuts the tree stage's buffers by about four fifths, and the margins
alone by two fifths. The limit on the arrival of the next leaf costs no wire and changes nothing here,
because neighbouring leaves arrive within a few ps of each other at the fast corner. It stays as a guard
for trees that differ more. A limit of 0 ps could not be kept at 520 steps within the order's window of six
leaves, took 7 mm more wire and saved 14 buffers. Taking the flops of a leaf nearest first, in place of along the line between the
leaves before and after, halved the extra wire.

The whole layout then ran from a clean build folder with ``make gds THREADS=8`` at commit 6a73528 (the
reports folder existed, so the fix of commit e7542eb was not needed), followed by ``make power-report``,
``make hold-buffers`` for the final database and for ``10_cts``, ``make hold-correlation``, ``make
clock-report``, ``make scan-shift`` and the sign-off command's timing group alone (``signoff run
signoff/rqt.toml -j 8 --only timing``, 55 minutes).

Results
=======

The chains keep their lengths (15 chains of 1,679 or 1,680 flops on ``clk`` and 204 on ``ring_clk``) and
their ends at the west scan pins. The scan shift check passed all 16 chains with their lengths and inversions
in 13 s. No lock-up latch was needed, since no step reaches a leaf that arrives more than 10 ps later.

.. code-block:: text

   chain clock     flops  leaves   gates    late wire_before  wire_after  worst_ps
   0     clk        1679      80      65       0      2389.9      4575.6       9.1
   7     clk        1679     104      94       0      3455.2      5719.6       9.7
   15    ring_clk    204      19      16       0       606.5       615.8       2.1
   total           25394    1233    1095       0     62343.0     77053.8

The hold buffers of the final database, by the pin that their chain pads, against release 1.0:

================ ============ ============
Class            Release 1.0  route_full_8
================ ============ ============
Scan input       10,610       415
Functional D     1,255        384
Memory input     722          507
Other logic      516          369
Total            13,103       1,675
Placed cells     153,275      141,738
Cell area, um2   22,818.2     21,968.1
================ ============ ============

The hold buffers on scan paths fell by 96% and all hold buffers by 87%. The tree stage placed 1,400, global
routing 234 and the ECO stage 44 (one resized). The scan chains that are still padded step between leaves of
different clock gates whose arrivals differ by 1.9 ps on average (at most 13.4 ps), over a median of 3.0 um
(17 of 355 steps over 20 um). Neither a long step nor the arrival explains their padding, and a stricter
arrival limit did not remove it (the 0 ps row above, run after the closure on the closure's placement at
commit f35cd12); the cause was not analysed further.

The 1,255 buffers before functional D pins of release 1.0 were read the same way. 795 of their chains run
from flop to flop, always between registers under different clock gates, but with arrivals only 0.8 ps
apart on average (at most 11.5 ps); 810 of the chains start at the INVx1 that turns a scan flop's QN into
its Q, in register-to-register copies of the transforms and the input stage. These are real short paths,
which no better balance of the tree would mend; the lower margins leave 384 buffers on them.

Standard-cell power at the typical corner (``make power-report``) is 25.79 mW at full load against 25.88 mW
in release 1.0, 10.76 mW partial (41.7%) and 2.00 mW idle (7.7%). The hold buffers take 0.30% of it at full
load (1.41% in release 1.0). The routed wire grew from 845.2 to 871.4 mm, most of it the longer scan order.

The sign-off command's timing group passed every item: setup +17.7 ps at SS in the functional mode and
+228.3 ps in the shift mode, hold +8.6 ps at FF in both modes (at a memory's write data pin, an estimate on
typical-only views; +10.1 ps in release 1.0), no slew, capacitance or clock fault. The port registers of
``clk`` lie within 15.0 ps of their mean at the slow corner and 10.1 ps at the fast corner.

Open
====

The scan wire is 24% longer than in release 1.0; an order that also joins leaves across a chain's halves
was not tried. The whole sign-off of this layout is the closure run that follows.
