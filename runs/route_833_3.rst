=================================================================
Run route_833_3: no rebuilt logic in the setup repairs
=================================================================

The rtl check of the closure run signoff_full_6 failed on the layout of route_833_2: it compared the final
netlist with an optimised reading of the RTL, which left 12,481 registers without a partner, where release
1.1's run had used the written reading and proved 23,457 of 25,789 registers. Run alone on the same layout
(``signoff run signoff/rqt.toml --only rtl -j 8``, 41 minutes), the check gave the same result, so the
machine's load was not the cause.

Cause
=====

The RTL is release 1.1's, so the netlist had to be the difference. At 833 ps the router's setup repair rebuilt
cones of logic in every stage, which it never did at 943 ps (``RSZ-9903``: 1,113 cones at placement, 175 behind
the tree and 359 on the global routes of route_833_2, none in release 1.1), and the router warns that
equivalence checks take longer for it. The same check on the layout of route_833_1, which has release 1.1's
synthesized netlist and also rebuilt cones, fell back to the optimised reading in the same way. The new
synthesis (943 ps clock, 833 ps bounds) is therefore not the cause.

Fix
===

The setup repairs of the placement, tree and global-route stages take ``-skip_remap`` from the router's stage
options (commits d6f26c5 and 69c796e). Sizing, threshold swaps and buffering remain. The first global route of
the new layout then ended with one gcell edge over its adjusted capacity by one track (with free tracks), and
the stage's check after repair stopped the flow, although the router reported that the final route stored no
congestion marker: the report of the final route repeated the first route's markers (``GRT-1279``). The stage
now removes the first route's markers before the final route, and its check read 0 overflowed edges. Removing
them changes nothing else: the final DEF of a build with the fix equals that of a build from the same tree
stage without it (sha256 cd1c72c8...).

Results
=======

The layout was built with ``make gds THREADS=8`` from a clean clone of commit 2e14831 with the two changes
(the tree stage, as built with them, was then reused for the build with the marker fix, THREADS=6).

=================================== ================= =================
Figure                              route_833_2       route_833_3
=================================== ================= =================
Cones rebuilt by setup repair       1,647             0
Detailed placement, setup SS        +34.0 ps          +31.4 ps
Tree stage, after repair            +13.8 ps          +9.8 ps
Global route, after repair          +9.2 ps           +14.4 ps
ECO on extracted wires, setup SS    +8.1 ps           +17.5 ps
ECO on extracted wires, hold FF     +10.0 ps          +10.3 ps
Placed cells                        141,797           141,378
SLVT share of the logic cells       14.5%             17.2%
Router violations                   0                 0
=================================== ================= =================

Without rebuilt cones the repairs use more SLVT cells (17.2%, against a cap of 35%), and the routed layout
ends 9.4 ps better at SS on the flow's extracted timing.

The sign-off command's rtl check alone on this layout (``signoff run signoff/rqt.toml --only rtl -j 8 --out
build/signoff-rtl``, 56 minutes) compared the written reading of the RTL again, as in release 1.1, and
passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3344 s
   pass registers 23587 of 25789 registers' next states proved equal to the RTL
   pass macros 1225 of 1225 macro inputs proved equal to the RTL
   pass random 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 2202 of 78346 compare points rest on 20000 random cycles

That is 130 registers more proved than in release 1.1 (23,457). On route_833_1's layout, whose setup repair
rebuilt cones, the same check failed like signoff_full_6's (2,373 of 12,930 registers differing, 12,481
unpaired).

Not covered here: power, IR drop and the rest of the sign-off on this layout wait for the next closure run.
