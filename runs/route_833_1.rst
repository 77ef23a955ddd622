=================================================================
Run route_833_1: release 1.1's netlist routed at 833 ps with SLVT
=================================================================

Clone B of run study_833_1 (release 1.1's synthesized netlist, ``clk`` at 833 ps, SLVT allowed in the layout)
was taken on from the clock tree stage to the GDS with ``make build/flow/12_route_eco.odb THREADS=7`` and
``make gds``, then judged by the sign-off command's slack and electrical checks alone (``signoff run
signoff/rqt.toml --only slack,electrical -j 8``, 20 minutes) and by ``make power-loads``. It tells how far
the flow's own timing lies from the sign-off command's at the new period, which sets the repair margins.

Results
=======

The stages' worst slacks at the slow corner (setup) and the fast corner (hold), in ps:

=================================== ========== ========== ========== ===========
Stage                               Setup SS   Hold SS    Hold FF    Note
=================================== ========== ========== ========== ===========
Tree stage, after repair            +5.1       +18.5      +10.0      1,451 hold buffers
Global route, before repair         +3.2       +4.5       -5.2
Global route, after repair          +8.8       +20.1      +11.0      0 overflow
ECO on extracted routed wires       +3.5       +21.4      +10.1      46 hold buffers
Sign-off command                    +13.4      +18.6      +7.1       slack 36 of 36
=================================== ========== ========== ========== ===========

The detailed router left no violation. The sign-off command read setup 9.9 ps better than the flow's
extracted timing, close to the 8.6 ps of release 1.1 (route_full_8 against signoff_full_5), and hold at FF
3.0 ps worse. Shift mode had +181.2 ps of setup at SS and +472.9 ps at FF. SLVT cells were 18,570 of 142,462
logic cells (13.0%).

``make power-loads`` on the final netlist, at the typical corner with the activity of each run's window:

.. code-block:: text

   load     run                  window (ns)  cycles      seq     comb    clock    cells   memory   ratio  limit
   full     test=workload         1642-19655   21624   11.749   11.221    7.196   30.166   14.346  100.0%
   partial  test=partial          1402-19388   21591    4.836    3.371    4.668   12.876    5.566   42.7%    45%
   idle     test=idle            12033-28693   20000    0.207    0.151    2.408    2.765    1.289    9.2%    15%

Against release 1.1 at 943 ps (25.79, 10.76 and 2.00 mW), full-load power rose by 17%, of which 13% is the
clock's rate, and idle power by 0.77 mW; the split between the clock network and the SLVT cells' leakage was
not read on this run (on route_833_2 it was 0.34 and 0.21 mW of a 0.55 mW rise). Both shares stay under their limits,
the partial load with 2.3 points in hand.

Decision
========

The stock setup margins (0 ps behind the tree) stay. With the command reading about 9 to 10 ps better than
the flow's extracted timing at both periods, a flow that ends at 0 ps or more signs off with that much in
hand, and a higher margin would only buy more SLVT cells and leakage. The hold margins of run hold_margins_1
stay too: the command read hold 3.0 ps under the ECO's 10.1 ps, within the 5.4 ps that they allow. The
synthesized netlist of the closure layout is the one that the 833 ps constraints give with synthesis mapping
for 943 ps (run route_833_2).
