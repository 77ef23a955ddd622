====================================================================
Run signoff_full_11: closure run of the 833 ps grade after R31
====================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit babd91b
with an empty build folder and the locked limits beside it, from 02:28 to 03:26 UTC (58 minutes; the sign-off
command's rtl check ran 41 of them). The commit differs from that of signoff_full_10 in the project's
equivalence job of the routed netlist, which it splits at the functional ECO, and in ``make signoff``, which
builds the patched synthesized netlist itself. The layout that it rebuilt is route_833_5: the final DEF has the
same sha256 (f65d5faa...) as signoff_full_10's. Every project check passed, among them ``make equiv-routed``
(EQUIVALENT, the routed netlist with the ECO's gates turned back against the ECO base's RTL), and each faulty
copy failed its check. ``make signoff`` ended with "every step ran", exit 0. The sign-off command ended:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  slack        36 of 36 items passed, 829 s
   PASS  gatesim      22 of 22 items passed, 1663 s
   PASS  mutants      2 of 2 items passed, 2010 s
   PASS  rtl          7 of 7 items passed, 2453 s
   PASS  faults       3 of 3 items passed, 159 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``runs/signoff_full_11.json`` holds the verdict and each check's items, figures and notes, and
``runs/signoff_full_11_paths.txt`` the worst setup and hold path of each mode and corner, both written by
``checks/report_excerpt.py``. Against signoff_full_10 the excerpts differ only in the bench's simulation time
and in the number of built files that the faults check's copies leave out (215 against 214); the worst paths
are the same. The ``runs/signoff.csv`` that this run wrote is committed with this record; it equals
signoff_full_10's and differs from signoff_full_8's in the cell area (21,924.8 um2), the wire (853,870 um) and
the power (58.6141 mW). The layout picture ``doc/images/rqt_routed.jpg`` is the one that ``make picture-routed``
drew in this run.

Figures
=======

Every figure equals that of signoff_full_10 (runs/signoff_full_10.rst): setup +22.4 ps at SS in the functional
mode and +173.0 ps in the shift mode, +223.2 and +472.1 ps at FF; hold +14.9 ps at SS and +8.4 ps at FF in both
modes; port skew 11.1 ps and clock skew 31.9 ps; 141,378 placed cells, 21,924.8 um2 of cells, 853.9 mm of wire;
SLVT 17.17% of the logic cells; IR drop 1.43% on VDD and 1.22% on VSS; 58.61 mW; the rtl check 7 of 7 with
23,440 of 25,721 registers proved and 2,281 of 78,274 compare points on random runs; coverage 99.61% of lines
and 98.74% of branches; mutants 30 of 30 and 18 of 20, with survivors 93 and 100.

What is left
============

The grade is closed with SIGNOFF PASS under the recording run. The release commit and the release run
(``--release``) were not made.
