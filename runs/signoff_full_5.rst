==========================================================
Run signoff_full_5: closure of release 1.1, SIGNOFF PASS
==========================================================

``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit c8d3c8b
with an empty build folder, from 18:37 to 20:48 UTC (131 minutes, of which the sign-off command took 102; its
rtl check alone ran 99 minutes). The layout that it rebuilt is route_full_8: the final DEF has the same
sha256 (453f138b...) as that run's. Every project check passed, among them the scan shift through all 16
chains, the hold buffer table and the hold correlation, and the command ended:

.. code-block:: text

   SIGNOFF PASS rqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared

``--record`` was needed because the cell area, wire length, power and slacks moved by more than the record
check's 2% from release 1.0's record. The new ``runs/signoff.csv`` is committed with this record.
``runs/signoff_full_5.json`` holds the verdict and each check's items, figures and notes, and
``runs/signoff_full_5_paths.txt`` the worst setup and hold path of each mode and corner, both written by
``checks/report_excerpt.py``.

Figures against release 1.0
===========================

The table compares this run with release 1.0's release run, signoff_release_1.

================================= ======================= =======================
Figure                            signoff_release_1       signoff_full_5
================================= ======================= =======================
Setup, func SS                    +15.9 ps                +17.7 ps
Setup, shift SS                   +226.1 ps               +228.3 ps
Hold, func and shift FF           +10.1 ps                +8.6 ps
Hold, func and shift SS           +29.8 ps                +26.9 ps
Port skew, clock skew             14.8 ps, 28.1 ps        15.3 ps, 27.4 ps
Placed cells                      153,275                 141,738
Cell area                         22,818.2 um2            21,968.1 um2
Routed wire                       845.2 mm                871.4 mm
IR drop VDD, VSS                  0.95%, 1.12%            0.95%, 1.12%
Power (sign-off, memories est.)   53.31 mW                53.21 mW
DRC beyond stock, stock markers   0, 51,818               0, 51,805
================================= ======================= =======================

Notes of the command
====================

The command says, as for release 1.0, that memory paths, memory power and IR drop are estimates from
typical-only views, that one set of RC rules serves both corners, that ``scan_en`` is timed by a maximum
delay alone, and that the rtl check is not a full proof: 23,457 of 25,789 registers' next states were proved
equal to the RTL and 2,332 compare points rest on 64 random runs of 20,000 cycles. The worst hold path at FF
ends at the write data pin ``wd_in[12]`` of the second level memory, a path through a typical-only view.
