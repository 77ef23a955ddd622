====================================================================
Run signoff_full_9: closure run on a layout of the RTL after R31
====================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit a421c74
with an empty build folder and the locked limits beside it, from 23:09 to 00:02 UTC (53 minutes). The commit
holds the gating of the drain's valids by the synchronized core reset (design review R31, run core_reset_1),
the bench's checks of quiet data ports in reset and the sign-off fault ``tests/faults/valid_in_reset.patch``.
The layout was synthesized and laid out anew from that RTL; it is run route_833_4, whose final DEF the run
rebuilt (sha256 dc7f1e03...). Every project check passed. The command ended:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  slack        36 of 36 items passed, 454 s
   PASS  gatesim      22 of 22 items passed, 1340 s
   PASS  mutants      2 of 2 items passed, 1702 s
   FAIL  rtl          4 of 6 items passed, 2351 s
           fail registers: 2373 of 12930 registers' next states differ from the RTL: ...
           fail macros: 128 of 1225 macro inputs differ from the RTL: ...
           note: 12481 registers of the RTL have no partner: u_fwd_xform.u_column.even_odd[3][71], ...
           note: 12480 registers of the final netlist have no partner: u_fwd_xform.u_column.control_x_first[0][0], ...
   PASS  faults       3 of 3 items passed, 114 s
   SIGNOFF FAIL rqt (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, record

``runs/signoff_full_9.json`` holds the verdict and each check's items, figures and notes, and
``runs/signoff_full_9_paths.txt`` the worst setup and hold path of each mode and corner, both written by
``checks/report_excerpt.py``. The ``runs/signoff.csv`` that the run wrote is not committed, since the layout
was replaced (run route_833_5).

The rtl check
=============

The failure is that of signoff_full_6: the check left the written reading of the RTL
(``read_slang-written``) and compared an optimised one, which pairs half the registers under other names, so
every difference comes through unpaired registers. The project's equivalence job proved the same final
netlist equal to the RTL (``make equiv-routed``, EQUIVALENT), and the equiv check proved it equal to the
synthesized netlist (6 of 6). The check was run again with ``--only rtl`` and its own output folder on the
same build, and on earlier stages of the same layout through a copy of the configuration whose ``files.def``
names the stage's DEF:

=============================== ========== ============================================================
Netlist                         Time       Result
=============================== ========== ============================================================
Final, alone, ``-j 6``          1,477 s    FAIL, the same items and counts
Final, ``patience = 8``         2,224 s    FAIL, the same items and counts
``1_floorplan`` (synthesized)   1,521 s    PASS, 7 of 7; 2,309 of 78,346 compare points on random runs
``8_place_global``              1,636 s    FAIL, the same items and counts
``9_place_detail``              -          Left the written reading for the optimised one after 21
                                           minutes; stopped before its verdict
``11_route_global``             -          Left the written reading for the optimised one after 20
                                           minutes; stopped before its verdict
=============================== ========== ============================================================

The same check on the placed netlist of route_833_3 (``9_place_detail`` rebuilt from commit 28466ba, with its
own RTL) passed 7 of 7 in 1,626 s. A check of ``7_scan_stitch`` was stopped before its verdict.

So the load of the run and the time-outs were not the cause, and the synthesized netlist of the new RTL
passes. The fallback shows from the placed netlist on. The layout's repairs rebuilt no logic and cloned no
gate in any stage (no ``RSZ-9903``), unlike route_833_2. Their other changes are of the same kinds and numbers
as in route_833_3: buffers removed and inserted, cells sized and swapped to another threshold voltage, pins of
111 cells swapped in global placement (156 in route_833_3), and tie cells split. No log of the command says why
it left the written reading, and which change of the placed netlist leads it there was not found.

The layout was therefore replaced by a functional ECO on the layout of route_833_3, whose netlist the check
had proved (run route_833_5).

Figures
=======

The sign-off figures of route_833_4 are given in that run's record: setup +10.4 ps at SS in the functional
mode (at ``orig_valid``), hold +7.6 ps at FF, 142,088 placed cells, 860.6 mm of wire, IR drop 1.15% on VDD and
1.22% on VSS, 58.37 mW in the command's power check. Coverage 99.61% of lines and 98.74% of branches, and
mutants 30 of 30 and 18 of 20, with the survivors 93 and 100 of the earlier runs.
