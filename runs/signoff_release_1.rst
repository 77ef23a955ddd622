========================================================
signoff_release_1: release 1.0, make signoff at 15a1c46
========================================================

``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 15a1c46
with an empty build folder. Every step ran from the sources: synthesis, the layout through the timing ECO,
the GDS, the extraction, the project's own checks and the whole sign-off run with the release bars, under
which nothing may be open. It took 104 minutes, about 27 of them for synthesis, the layout and the
project's checks, and 77 for the sign-off command.

The sign-off command ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout equals that of route_full_7: the final DEF of this run has the same SHA-256 as that of run
signoff_full_4 (02f413f6...). The record check compared the run's figures with ``runs/signoff.csv``, written by
signoff_full_4, and all 19 items passed; every figure is the same as in that run. ``runs/signoff_release_1.json``
holds the verdict and each check's items, figures and notes (what the command estimated or left out), and ``runs/signoff_release_1_paths.txt`` the worst setup
and hold path of each mode and corner, both written by ``checks/report_excerpt.py``.

The main figures are those of signoff_full_4: setup +15.9 ps in func and +226.1 ps in shift at SS, hold
+10.1 ps at FF in both modes, port skew 14.8 ps, 0 DRC markers beyond the stock rules, LVS 7 of 7, static drop
0.95% on VDD and 1.12% on VSS, workload power 53.31 mW with 28.73 mW of memories, coverage 99.61% of lines
and 98.74% of branches, mutants 30 of 30 and 18 of 20, rtl 7 of 7, and 865 cycles a CU.

The project's checks of the same run all passed: floorplan, gating share (99.50%), clock report, routed
netlist against the RTL (EQUIVALENT), scan shift through all 16 chains, four-state reset, SLVT share (0%),
power at three loads (25.88 mW full, 10.78 mW partial at 41.6%, 1.99 mW idle at 7.7%), power report, operand
toggles, the hand-off views (14 views), the ring unit benches with their faulty FIFOs, and every faulty copy
of the floorplan, gating, SLVT, scan-shift and four-state checks, each of which failed its check.

Not run here: the bench's faulty RTL copies (``make bench-faults``), and power and drop at the slow and fast
corners, which the command does not judge. The memories' power, drop and paths rest on typical-only views and
are estimates.
