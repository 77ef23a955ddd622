==========================================================
Run signoff_full_7: closure run of the 833 ps grade
==========================================================

``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 51f67dc
with an empty build folder, from 08:11 to 10:27 UTC (136 minutes; the sign-off command's rtl check alone ran
102 minutes). The layout that it rebuilt is route_833_3, whose setup repairs rebuild no logic: the final DEF
has the same sha256 (cd1c72c8...) as that run's. Every project check passed, among them the scan shift
through all 16 chains, the floorplan check, the hold buffer table, the result delays after a hold of every
sink (``make hold-release``, 479 cycles against 512) and the views check, and each faulty copy failed its
check. The command ended:

.. code-block:: text

   SIGNOFF OPEN rqt (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared

No check failed. The four open checks are the listed misses of the locked bench's hold check in run
``test=stalls,seed=1`` (run bench_hold_1, ``signoff/pending``): that run fails in the bench check and from all
four starts of the gate-level runs on both netlists, and the coverage and mutants checks, which need every
run to pass, measure nothing. Every other run passed, with ``FIGURE cu_cycles 865`` and
``partial_cu_cycles 867``. During the rtl check, timing queries and hold buffer tables of two threads each
ran beside the run for about 30 minutes (run hold_buffers_2).

The new ``runs/signoff.csv`` is committed with this record. ``runs/signoff_full_7.json`` holds the verdict and
each check's items, figures and notes, with the pending reason of each open item, and
``runs/signoff_full_7_paths.txt`` the worst setup and hold path of each mode and corner, both written by
``checks/report_excerpt.py``.

The rtl check
=============

The check compared the written reading of the RTL again, as in release 1.1 and in the check run alone on
route_833_3, and passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 6129 s
   pass registers 23587 of 25789 registers' next states proved equal to the RTL
   pass macros 1225 of 1225 macro inputs proved equal to the RTL
   pass random 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 2202 of 78346 compare points rest on 20000 random cycles

The failure of signoff_full_6 is therefore gone with the setup repairs that rebuild no logic. The final
netlist is also proved equal to the RTL by the project's equivalence job (``make equiv-routed``, EQUIVALENT).

Figures against the previous closure run and release 1.1
========================================================

The table compares this run with release 1.1's closure run, signoff_full_5, and with signoff_full_6.

================================= ================== ================== ==================
Figure                            signoff_full_5     signoff_full_6     signoff_full_7
================================= ================== ================== ==================
Period of ``clk``                 943 ps             833 ps             833 ps
Layout                            route_full_8       route_833_2        route_833_3
Setup, func SS / FF               +17.7 / +308.3 ps  +14.9 / +211.3 ps  +22.4 / +224.2 ps
Setup, shift SS / FF              +228.3 / +570.4 ps +158.0 / +467.4 ps +173.0 / +472.1 ps
Hold, func and shift SS           +26.9 ps           +20.7 ps           +14.9 ps
Hold, func and shift FF           +8.6 ps            +8.7 ps            +8.4 ps
Port skew, clock skew             15.3 ps, 27.4 ps   17.1 ps, 32.3 ps   11.1 ps, 31.9 ps
Placed cells                      141,738            141,797            141,378
Cell area                         21,968.1 um2       21,866.7 um2       21,924.7 um2
SLVT share of the logic cells     0%                 14.48%             17.17%
Hold buffers                      1,675              2,524              2,284
Routed wire                       871.4 mm           857.4 mm           853.7 mm
IR drop, VDD / VSS                0.95% / 1.12%      1.04% / 1.22%      1.43% / 1.22%
Power (sign-off, memories est.)   53.21 mW           58.06 mW           58.61 mW
Standard cells, full load         25.79 mW           29.59 mW           30.17 mW
DRC beyond stock, stock markers   0, 51,805          0, 50,571          0, 50,938
rtl check                         PASS, 23,457       FAIL               PASS, 23,587
================================= ================== ================== ==================

The standard-cell power of the three loads, from ``make power-report`` at the typical corner, is 30.17 mW at
full load, 12.84 mW at partial load (42.5%, limit 45%) and 2.73 mW idle (9.0%, limit 15%). The VDD drop rose
from 1.04% to 1.43%, against a limit of 3%. Its worst point, 10.0 mV at (218.6, 48.9) um, is a hot spot of
2 um on one row around a clock leaf buffer (``clkbuf_leaf_78_clock_root13518``, BUFx12f): in the command's
drop file 13 pins there read under 0.692 V, where release 1.1's worst pin read 0.6933 V beside the inverse
transpose memory. The grid there is the same as release 1.1's: a query of the final databases listed the
same 210 VDD vias and the same straps and rails in a window of 27 x 10 um around the spot in both. The spot therefore comes
from the current that the cells placed there draw; those currents were not read.

Notes of the command
====================

The command says, as for release 1.1, that memory paths, memory power and IR drop are estimates from
typical-only views, that one set of RC rules serves both corners, that ``scan_en`` is timed by a maximum
delay alone, and that the rtl and equiv checks compare with ``scan_en`` at 0. The worst setup path at SS runs
from ``u_dequant.operand_scale[2]`` to ``u_dequant.coef_data[46]``, the worst path of release 1.1, through
SLVT and LVT cells.

What is left
============

The grade cannot reach SIGNOFF PASS while the locked bench's hold check fails run ``test=stalls,seed=1``, so no
release commit was made and the release run (``--release``) was not started.
