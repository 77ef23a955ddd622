==========================================================================
Run signoff_full_8: closure run of the 833 ps grade with the fixed bench
==========================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 28466ba
with an empty build folder and the locked limits beside it, from 14:33 to 15:37 UTC (64 minutes; the sign-off
command's rtl check ran 49 of them). The commit holds the fixed check of the result behind a CU held by every
sink (design review R30, run bench_hold_3), the two sign-off faults that must fail it, and ``make hold-seeds``
in place of ``make hold-release``; the RTL, constraints, flow and layout are those of signoff_full_7. The
layout that it rebuilt from the sources is route_833_3: the final DEF has the same sha256 (cd1c72c8...) as
that run's and signoff_full_7's. Every project check passed, among them the scan shift through all 16 chains,
the floorplan check, the hold buffer table, the power report and the views check, and each faulty copy failed
its check. The command ended:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  gatesim      22 of 22 items passed, 1444 s
   PASS  mutants      2 of 2 items passed, 1839 s
   PASS  rtl          7 of 7 items passed, 2947 s
   PASS  faults       2 of 2 items passed, 114 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The 17 figures written to ``runs/signoff.csv`` equal those of signoff_full_7, so the file in the clone did not
change and the committed ``runs/signoff.csv`` stands as it is. ``runs/signoff_full_8.json`` holds the verdict
and each check's items, figures and notes, and ``runs/signoff_full_8_paths.txt`` the worst setup and hold path
of each mode and corner, both written by ``checks/report_excerpt.py``. The worst paths are the same as those
of signoff_full_7.

The checks that the bench held back
===================================

In signoff_full_7 the bench, gatesim, coverage and mutants checks were open on run ``test=stalls,seed=1``.
With the fixed bench:

- bench: 15 of 15 items, every run passing in Verilator with ``FIGURE cu_cycles 865`` and
  ``partial_cu_cycles 867``. The run ``test=stalls,seed=1`` prints for the hold of every sink:

  .. code-block:: text

     [12816.955 ns] hold of res, lvl and rec: release at cycle 15026, began on a CU boundary; result 10 (CU 10):
     point 15382 (result taken 15029, level 61 15382, reconstruction 61 15104), offered at cycle 15386, 4 cycles
     after the point, bound 4

- gatesim: 22 of 22 items; every run on the synthesized and on the final netlist passes from all four starts,
  and run ``test=stalls,seed=1`` prints the same line, to the cycle, from each of them.
- coverage: 99.61% of lines and 98.74% of branches, the figures of release 1.1 at 943 ps
  (signoff_release_2), with 53 points in constant functions or code that constants switch off not counted.
- mutants: 30 of 30 drawn mutants (100%) and 18 of 20 in control logic (90%); the two survivors are those
  of release 1.1, mutant 93 (``u_seq.target_count[0]`` stuck at 0, ``rtl/zorder_seq.sv`` line 323) and
  mutant 100 (``u_pool.drain_rec_hit[2]`` stuck at 1, ``rtl/pool_access.sv`` line 252), neither proved
  equivalent (specification, section 10.3).
- faults: 2 of 2; ``tests/faults/search_after_drain.patch`` and ``tests/faults/late_offer.patch`` each fail
  run ``test=stalls,seed=1``. The command notes that its copies of the project lack 182 built files of over
  1 MB, since the project is over 3 GB; neither fault needs them.

The rtl check
=============

.. code-block:: text

   pass registers 23587 of 25789 registers' next states proved equal to the RTL
   pass macros 1225 of 1225 macro inputs proved equal to the RTL
   pass random 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 2202 of 78346 compare points rest on 20000 random cycles

The items, counts and notes are those of signoff_full_7. The final netlist is also proved equal to the RTL by
the project's equivalence job (``make equiv-routed``, EQUIVALENT), which ``make signoff`` ran.

Figures
=======

Every layout, timing, power and drop figure equals that of signoff_full_7 (runs/signoff_full_7.rst), as the
layout is the same: setup +22.4 ps at SS in the functional mode and +173.0 ps in the shift mode, +224.2 and
+472.1 ps at FF; hold +14.9 ps at SS and +8.4 ps at FF in both modes; port skew 11.1 ps and clock skew 31.9 ps;
141,378 placed cells, 21,924.7 um2 of cells, 853.7 mm of wire; SLVT 17.17% of the logic cells (24,275); IR drop
1.43% on VDD (10.0 mV) and 1.22% on VSS; 58.61 mW in the command's power check (memories estimated), and 30.17,
12.84 (42.5%) and 2.73 mW (9.0%) of standard-cell power at full, partial and idle load from ``make
power-report``; DRC 0 beyond the stock rules, with 50,938 markers in 15 rules that stock blocks break too, not
judged. The JSON excerpts of the two runs differ only in the checks above and in the bench's
simulation time.

Notes of the command
====================

The notes are those of signoff_full_7: memory paths, memory power and IR drop are estimates from typical-only
views, one set of RC rules serves both corners, ``scan_en`` is timed by a maximum delay alone, the rtl and
equiv checks compare with ``scan_en`` at 0, activity for power comes from a run without cell delays, and the
DRC deck ran on 92 of the die's 459 windows.

What is left
============

The grade is closed with SIGNOFF PASS under the recording run. The release commit and the release run
(``--release``) were not made: they wait until the fixed bench is locked again.
