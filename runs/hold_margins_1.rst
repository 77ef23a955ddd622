=====================================================
Run hold_margins_1: hold margins of the layout stages
=====================================================

Release 1.0 repaired hold at the clock tree stage and again on the global routes, each time to 15 ps past the
fast corner's hold check, a stock figure. The timing ECO on the extracted routed database aims at 10 ps, set
from the sign-off command's hold, which read at most 5.4 ps worse than the flow's extracted timing (run
eco_stage_1). This run measures how much hold slack each stage's estimate loses by the time the wires are
extracted, so that the earlier stages' margins can be set the same way.

What was run
============

``make hold-correlation THREADS=3`` at commit 6a73528 on the databases of the release 1.0 build (commit
15a1c46), linked into the build folder and kept from being rebuilt with ``make -o``. The router wrote the hold
slack of every endpoint within 80 ps of a miss at the fast corner, in the flow's constraints: ``10_cts`` on
placement estimates, ``11_route_global`` on estimates from a new global route, and ``12_route_detail`` on its
extracted fast SPEF. ``checks/hold_correlation.py`` compared the endpoints under 40 ps in the estimate. The
whole target took 69 s. A copy of the tree stage's list with one slack replaced by a word failed the
comparison, as the target requires.

Results
=======

The table gives the change of each endpoint's hold slack, in ps, from the stage's estimate to the extracted
wires. A negative figure is slack lost. The netlist of ``10_cts`` lacks the 2,918 buffers that the global-route
stage added, so its endpoints padded there read better in the extracted timing.

.. code-block:: text

   Hold slack change from 10_cts.txt to 12_route_detail.txt, ps
   pins     count    p0.1      p1      p5     p50   least
   all      33847   -10.6    -4.9    -2.7     0.2   -23.5
   SI       24277    -6.9    -4.1    -2.1     0.3   -15.3
   D         8906    -9.0    -5.5    -3.5    -0.0   -15.0
   other      664   -23.0   -17.1    -8.7     2.3   -23.5

   Hold slack change from 11_route_global.txt to 12_route_detail.txt, ps
   pins     count    p0.1      p1      p5     p50   least
   all      33834    -8.4    -5.2    -2.6     0.2   -14.8
   SI       24056    -8.0    -4.9    -2.4     0.2   -10.2
   D         9238    -8.1    -4.2    -2.5     0.3   -10.6
   other      540   -14.4    -9.1    -7.3    -2.5   -14.8

Margins
=======

Each stage's margin covers the slack that 99% of the endpoints lose up to the extracted wires, plus the
5.4 ps by which sign-off read worse than those. That gives 4.9 + 5.4 = 10.3 ps for the tree stage and
5.2 + 5.4 = 10.6 ps for the global routes; the settings take 10 and 11 ps. The last percent, most of it at
memory inputs ("other"), falls to the global-route stage and the ECO stage, which repair on better wires.
The stock repair of the router also pads endpoints that meet the margin narrowly; both stages now pad only
the endpoints under it, as the ECO stage already did.

On the layout that these margins gave, route_full_8, the same comparison (``make hold-correlation`` in the
closure run signoff_full_5) read a loss of 6.0 ps at the 99th percentile from the tree stage and 4.5 ps from
the global routes. The tree stage's figure is 1.1 ps over the one it was set from; the global-route stage and
the ECO stage repaired the endpoints that it left (234 and 44 buffers), and the margins were left as they
are.

Open
====

The margins come from one layout. The shift mode was not compared (its hold paths are the same scan
paths, timed from the same clocks), nor the slow corner, whose hold met by over 20 ps at every stage.
