===============================================================
Run hold_buffers_2: why the 833 ps layout has more hold buffers
===============================================================

The layout of the 833 ps grade, route_833_3, holds 2,284 hold buffers, where release 1.1's layout,
route_full_8, holds 1,675 (route_833_2, with rebuilt logic, held 2,524). This run finds at which stage and
before which pins the extra buffers come, and what the paths that they pad have in common.

What was run
============

``make hold-buffers`` at commit 51f67dc, read in place through ``HOLD_FLOW`` on two builds: the closure run
signoff_full_7 (layout route_833_3) and the release 1.1 build (layout route_full_8), for the stages
``10_cts``, ``11_route_global`` and ``12_route_eco``, two threads each. Then, in scratch sessions of the
router at the fast corner with each build's fast SPEF and the functional constraints, the shortest path to the
first padded pin of every chain was found (``find_timing_paths -path_delay min``), with its start register's
cell, the clock arrivals at both registers (``report_arrival``, midway between early and late) and the cells
on the path. Those queries are not a project target, and their scripts are not kept.

Results
=======

The table gives the buffers by class at each stage, at 943 ps (route_full_8) and at 833 ps (route_833_3).

============ ========== ========== ================ ================ =========== ===========
Class        Tree, 943  Tree, 833  Global, 943      Global, 833      Final, 943  Final, 833
============ ========== ========== ================ ================ =========== ===========
Scan input   316        388        405              570              415         581
Functional D 272        277        378              630              384         635
Memory input 454        364        482              406              507         440
Other logic  358        610        366              627              369         628
Total        1,400      1,639      1,631            2,233            1,675       2,284
============ ========== ========== ================ ================ =========== ===========

Three causes stand out.

- Functional D pins (+251). Almost all of the rise comes in the global-route stage's hold repair (+353
  buffers, against +106 at 943 ps). Of the 481 D chains that a register launches, 460 start at an RVT flop and
  462 end at one, over short paths such as ``QN``, one ``INVx1`` and ``D`` in the leaf delay line, with the
  capture clock 1.9 ps later than the launch clock on average (3.2 ps at 943 ps). They are found in
  the leaf delay line (159 chains, 16 at 943 ps) and the two transforms (293, 130 at 943 ps). Neither SLVT
  cells (21 of 481 paths hold one) nor clock skew explains them, so these paths sit close to the global-route
  stage's hold margin of 11 ps, and small changes of wire and placement tip hundreds of them. Which change
  that is was not traced.
- Scan inputs (+166). The setup repairs at 833 ps swap 2,369 flops to SLVT (9.3% of the flops; none at
  943 ps), for their shorter clock-to-output delay. Those flops launch 282 of the 581 buffers before scan
  inputs, since a scan path from an SLVT flop to its neighbour in the chain is faster still at the fast
  corner. In 190 scan chains both flops hang on the same leaf clock net (2 at 943 ps).
- Other logic (+259) comes from the tree stage's hold repair (610 buffers, against 358), and memory inputs
  fell by 67. These were not traced further.

The buffers take 182.1 um2, 0.83% of the standard-cell area, and 0.44% of the full-load power at the typical
corner (0.13 mW), so they cost little, and hold at FF is met with +10.3 ps on the flow's extracted wires.
A hold margin for the global-route stage that depends on the path's kind, or a swap back to RVT of SLVT
flops whose setup slack allows it, was not tried.
