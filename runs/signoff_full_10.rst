===================================================================
Run signoff_full_10: closure run of the functional ECO after R31
===================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 7a32638
with an empty build folder and the locked limits beside it, from 01:20 to 02:29 UTC (69 minutes; the sign-off
command's rtl check ran 40 of them). The commit holds the RTL of design review R31, the bench that checks it,
and the functional ECO that makes the change on the layout of route_833_3. The layout that it rebuilt is
route_833_5 (final DEF sha256 f65d5faa...). The sign-off command ended:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  slack        36 of 36 items passed, 825 s
   PASS  gatesim      22 of 22 items passed, 1760 s
   PASS  mutants      2 of 2 items passed, 1988 s
   PASS  rtl          7 of 7 items passed, 2407 s
   PASS  faults       3 of 3 items passed, 136 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make signoff`` itself failed on one project check: ``make equiv-routed`` ended INCONCLUSIVE (exit 2), since
at this commit it compared the routed netlist with the RTL as it stands, using the base synthesis's stages as
hints (run route_833_5). Every other project check passed and each faulty copy failed its check, among them
the broken copy of ``res_valid`` in ``make xstate-faults``, whose path back from the port now passes the ECO's
NOR2. Commit babd91b splits that proof at the ECO, and the closure run signoff_full_11 repeats this run
at that commit.

``runs/signoff_full_10.json`` holds the verdict and each check's items, figures and notes, and
``runs/signoff_full_10_paths.txt`` the worst setup and hold path of each mode and corner, both written by
``checks/report_excerpt.py``. The worst paths are those of signoff_full_8, with delays within 1 ps.

Checks of the change
====================

- bench: run ``test=core_reset`` passes with the locked sinks' quiet ports from the third edge and prints
  ``core reset 2: a result waited at the fall of rst_n and the result sink was ready at edge 3``; every run
  passes, with ``FIGURE cu_cycles 865`` and ``partial_cu_cycles 867``.
- gatesim: 22 of 22; every run on the patched synthesized netlist and on the final netlist passes from three
  random starts and from all ones, so the power-up case of R31 is covered on both netlists.
- faults: 3 of 3; ``tests/faults/valid_in_reset.patch`` fails run ``test=core_reset``, and the two faults of
  the hold check fail run ``test=stalls,seed=1``.
- rtl: 7 of 7; 23,440 of 25,721 registers' next states and all 1,225 memory inputs proved equal to the RTL,
  and 0 differences in 64 random runs of 20,000 cycles; 2,281 of 78,274 compare points rest on those runs.
- equiv: 6 of 6 against the patched synthesized netlist.

Figures
=======

Setup +22.4 ps at SS in the functional mode and +173.0 ps in the shift mode, +223.2 and +472.1 ps at FF; hold
+14.9 ps at SS and +8.4 ps at FF in both modes; port skew 11.1 ps and clock skew 31.9 ps; 141,378 placed cells,
21,924.8 um2 of cells, 853.9 mm of wire; SLVT 17.17% of the logic cells (24,277); IR drop 1.43% on VDD
(10.0 mV) and 1.22% on VSS; 58.61 mW in the command's power check (memories estimated), and 30.17, 12.84
(42.6%) and 2.73 mW (9.0%) of standard-cell power at full, partial and idle load from ``make power-report``;
coverage 99.61% of lines and 98.74% of branches; mutants 30 of 30 and 18 of 20, with survivors 93 and 100 as
before; DRC 0 beyond the stock rules, with 50,942 markers in 15 rules that stock blocks break too, not judged.
Against signoff_full_8 the record file's figures differ in the cell area (21,924.8 against 21,924.7 um2), the
wire (853,870 against 853,749 um) and the power (58.6141 against 58.6139 mW).
