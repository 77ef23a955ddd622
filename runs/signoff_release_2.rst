======================================================
Run signoff_release_2: release 1.1 under release bars
======================================================

``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 675ec19,
the release commit of release 1.1, with an empty build folder, from 20:48 to 23:00 UTC (132
minutes). It rebuilt the layout from the sources; the final DEF has the same sha256 (453f138b...) as that of
route_full_8 and of the closure run signoff_full_5. Every project check passed (scan shift 16 of 16 chains,
four-state reset, gating 99.50%, SLVT 0%, floorplan, power at three loads and the power report, the hold
buffer table and the hold slack comparison, operand toggles, views, ring benches, and each check's faulty
copies), and the command ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff_release_2.json`` holds the verdict and each check's items, figures and notes, and
``runs/signoff_release_2_paths.txt`` the worst setup and hold path of each mode and corner, both written by
``checks/report_excerpt.py``. The figures equal those of signoff_full_5 (runs/signoff_full_5.rst): setup
+17.7 ps at SS in the functional mode and +228.3 ps in the shift mode, hold +8.6 ps at FF in both modes,
141,738 placed cells, 21,968.1 um2 of cells, 871.4 mm of wire, IR drop 0.95% on VDD and 1.12% on VSS, and
53.21 mW (memories estimated).

The record check compared all 19 recorded figures with ``runs/signoff.csv`` of the closure run, and each
was within its bar. The command's notes are those of the closure run: memory paths, memory power and IR drop
are estimates from typical-only views, one set of RC rules serves both corners, ``scan_en`` is timed by a
maximum delay alone, and the rtl check is not a full proof (2,332 of 78,346 compare points rest on 20,000
random cycles). The rtl check took 102 of the run's minutes.
