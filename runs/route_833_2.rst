=================================================================
Run route_833_2: the layout of release 1.2 at 833 ps
=================================================================

This is the layout of the 1.20 GHz grade: ``clk`` at 833 ps in every constraint, synthesis mapping for 943 ps
(``SYNTH_PERIOD``), SLVT allowed in the layout's repairs, and release 1.1's flow otherwise. It ran with ``make
gds THREADS=8`` in a clean clone of commit 645173a, and again inside the closure run signoff_full_6 at commit
7c43a60, which changed no input of the flow; both final DEFs are identical (sha256 99061bbf...).

Synthesis
=========

With the 833 ps bounds on the crossings and asynchronous inputs and the clock at 943 ps, synthesis gave 130,378
cells and 22,688.7 um2 (release 1.1: 131,902 cells, 22,779.0 um2), 25,394 registers, and estimated the 943 ps
clock met with 21 ps to spare. The floorplan check read a starting utilization of 53.0% (53% +/- 1%).

Stages
======

The stages' worst slacks at the slow corner (setup) and the fast corner (hold), in ps:

=================================== ========== ========== ========== =====================
Stage                               Setup SS   Hold SS    Hold FF    Note
=================================== ========== ========== ========== =====================
Detailed placement                  +34.0                            utilization 59.1%
Tree stage, before repair           -239.8     -54.0      -48.7
Tree stage, after repair            +13.8      +13.7      +10.0      395 ends under +20
Global route, before repair         +1.2       -20.3      -5.8
Global route, after repair          +9.2       +14.7      +11.0      0 overflow
ECO on extracted routed wires       +8.1       +21.1      +10.0      0 router violations
=================================== ========== ========== ========== =====================

The placed worst slack of +34.0 ps (``make setup-paths PATHS_STAGE=9_place_detail``, no endpoint under +20 ps)
is above the +20 ps at which the RTL of this grade is frozen, so the RTL of release 1.1 stands. Behind the
tree, 395 endpoints lay under +20 ps, 131 of them in the leaf loop, the worst +13.8 ps; the estimate of
``checks/setup_paths.py`` puts each of them over +20 ps with SLVT alone. The clock tree kept the port
registers of ``clk`` within 8.8 ps of their mean at the slow corner and 10.5 ps at the fast corner.

Final layout
============

========================================= ===================== =====================
Figure                                    Release 1.1, 943 ps   Release 1.2, 833 ps
========================================= ===================== =====================
Placed cells                              141,738               141,797
Standard-cell area                        21,968.1 um2          21,866.7 um2
RVT / LVT / SLVT of the logic cells       66.8% / 33.2% / 0%    60.6% / 24.9% / 14.5%
Hold buffers                              1,675                 2,524
Hold buffers before scan inputs           415                   479
Power full / partial / idle (TT)          25.79 / 10.76 / 2.00  29.59 / 12.50 / 2.55 mW
Partial and idle shares                   41.7% / 7.7%          42.2% / 8.6%
========================================= ===================== =====================

The SLVT cells took the place of LVT and RVT cells of the same footprint, so the area fell by 0.5% while the
speed rose by 13%. Full-load power rose by 14.7%, close to the clock's 13.2%. Idle power rose by 0.55 mW:
0.34 mW in the clock network, which is 85% of the idle load and runs 13% faster, and 0.21 mW of leakage, which
the SLVT cells took from 0.060 to 0.271 mW (power report of signoff_full_6). The hold buffers rose by 849, most of them before functional D pins (1,009,
against 384) and memory inputs (600, against 507). SLVT cells on the short paths would explain it, but the
added buffers were not traced to them. Their power share is 0.47% at full load.

Not covered here: the sign-off figures of this layout are those of run signoff_full_6.
