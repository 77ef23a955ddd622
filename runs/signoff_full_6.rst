==========================================================
Run signoff_full_6: closure run of the 833 ps grade
==========================================================

``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 7c43a60
with an empty build folder, from 03:07 to 05:02 UTC (114 minutes; the sign-off command's rtl check alone ran
82 minutes). A first start at commit 6cfcd84 had stopped when the disk filled with old build folders, which
were then deleted. The layout that it rebuilt is route_833_2: the final DEF has the same sha256
(99061bbf...) as that run's. Every project check passed, among them the scan shift through all 16 chains,
the hold buffer table, the hold correlation, the result delays after a hold of every sink (``make
hold-release``, 479 cycles against 512) and the views check. The command ended:

.. code-block:: text

   SIGNOFF FAIL rqt (not signed off): 23 passed; failed: rtl; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The four open checks are the listed misses of the locked bench's hold check in run ``test=stalls,seed=1``
(run bench_hold_1): that run fails in the bench check and from all four starts of the gate-level runs on both
netlists, and the coverage and mutants checks, which need every run to pass, measure nothing. Every other run
passed, with ``FIGURE cu_cycles 865`` and ``partial_cu_cycles 867``.

The new ``runs/signoff.csv`` is committed with this record. ``runs/signoff_full_6.json`` holds the verdict and
each check's items, figures and notes, with the pending reason of each open item, and
``runs/signoff_full_6_paths.txt`` the worst setup and hold path of each mode and corner, both written by
``checks/report_excerpt.py``.

The rtl check
=============

The rtl check failed 2 of its 6 items: the next states of 2,373 of 12,930 compared registers and 128 of 1,225
memory inputs differ, and 12,481 registers of the RTL and 12,480 of the final netlist found no partner. It
proved the 150 outputs equal, and the clocks and resets of all 12,914 paired registers. In release 1.1 the same
check paired all 25,789 and proved 23,457 of them (signoff_full_5).

The check's folder shows why the pairing fell short. In release 1.1 it compared against one reading of the
RTL (``read_slang-written``). Here that reading started at 03:42 and a second, optimised reading
(``read_slang-optimised``, Yosys's ``synth -run coarse:fine`` and ``opt -full``) followed at 04:41, and the
comparison used that one. The optimised reading merges and renames registers (``u_fwd_xform.u_column.even_odd``
in place of the final netlist's ``control_x_first`` and kin), so half the registers lost their partners and
every difference comes through them, as the command's note says. No log tells why the first reading was not
used; its log is empty, as in release 1.1. The RTL is unchanged since release 1.1, and the final netlist was
proved equal to the synthesized one (equiv 6 of 6) and to the RTL by the project's equivalence job (``make
equiv-routed``, EQUIVALENT). During the first 45 minutes of the run a CI trial (four threads, then six for
its mutants) and a probe of the coverage and mutants checks (five threads) ran beside it, and timing queries
of four threads ran during its last 30 minutes, so the check ran on a loaded machine.

The rtl check was run again alone on the same layout (``signoff run signoff/rqt.toml --only rtl -j 8 --out
build/signoff-rtl``, 41 minutes) to tell the load from the design. It failed in the same way (2,373 of 12,930
registers differing, 12,481 unpaired), so the load was not the cause. The cause was the logic that the
router's setup repair rebuilt at 833 ps; without it the check passed 7 of 7 (run route_833_3).

Figures against release 1.1
===========================

The table compares this run with release 1.1's closure run, signoff_full_5.

================================= ======================= =======================
Figure                            signoff_full_5, 943 ps  signoff_full_6, 833 ps
================================= ======================= =======================
Setup, func SS / FF               +17.7 / +308.3 ps       +14.9 / +211.3 ps
Setup, shift SS / FF              +228.3 / +570.4 ps      +158.0 / +467.4 ps
Hold, func and shift SS           +26.9 ps                +20.7 ps
Hold, func and shift FF           +8.6 ps                 +8.7 ps
Port skew, clock skew             15.3 ps, 27.4 ps        17.1 ps, 32.3 ps
Placed cells                      141,738                 141,797
Cell area                         21,968.1 um2            21,866.7 um2
Routed wire                       871.4 mm                857.4 mm
IR drop, worst rail               1.12%                   1.22%
Power (sign-off, memories est.)   53.21 mW                58.06 mW
DRC beyond stock, stock markers   0, 51,805               0, 50,571
================================= ======================= =======================

Notes of the command
====================

The command says, as for release 1.1, that memory paths, memory power and IR drop are estimates from
typical-only views, that one set of RC rules serves both corners, and that ``scan_en`` is timed by a maximum
delay alone. The worst setup path at SS runs in the leaf path's forward DST, from
``u_fwd_xform.u_leaf.g_row_reg[0].value[0][0]`` to ``u_fwd_xform.u_leaf.partial[0][12]``, inside the leaf
loop. The worst hold path at FF ends at the third reconstruction memory, from ``u_pool.pred_write_data[3]``,
a path through a typical-only view.

Probe of coverage and mutants at 943 ps
=======================================

Since the coverage and mutants checks cannot run while a bench run fails, the sign-off command ran them alone
(``--only coverage,mutants -j 5``) in a scratch clone of commit e163a23 whose design description gave the
943 ps period, at which every bench run passes. The RTL and bench are the same as at 833 ps. Coverage was
99.61% of lines and 98.74% of branches, and the mutants checks caught 30 of 30 and 18 of 20 (survivors 93 and
100, as in release 1.1); the only failing items were the pending rows, which nothing failed under at 943 ps.
This is a probe, not the sign-off at the grade's period.
