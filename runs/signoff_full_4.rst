=================================================
signoff_full_4: make signoff at commit 95bbc37
=================================================

``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 95bbc37
with an empty build folder, so every step ran from the sources: synthesis, the layout through the timing ECO
(layout run route_full_7), the GDS, the extraction, the project's own checks and the whole sign-off run. It
took about 100 minutes: about 7 for synthesis and the layout, 19 for the project's checks and 74 for the
sign-off command. The RTL is that of commit
cc445f7, the last RTL change after the freeze.

The sign-off command ended::

    SIGNOFF PASS rqt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote 17 figures to ``runs/signoff.csv`` and compared none, since this run recorded them.
The pending list still held the rtl row at this commit; the rtl check passed 7 of 7, and the row was removed
at commit 6163564. ``runs/signoff_full_4.json`` holds the verdict, each check's items, figures and notes, and
``runs/signoff_full_4_paths.txt`` the worst setup and hold path of each mode and corner, both written by
``checks/report_excerpt.py``.

1 Layout
========

The layout (route_full_7) started from 131,892 synthesized cells. Global routing ended with no overflowed
edge, the detailed router with no violation, and the timing ECO added two hold buffers and routed four nets
again. The final layout has 153,275 placed cells, 22,818.2 um2 of cells at 62.5% of the core, and 845 mm of
wire on M2 to M7.

2 Sign-off figures
==================

The table below gives the main figures of the run.

=================================== =========================================================
Figure                              Value
=================================== =========================================================
Setup slack, SS / TT / FF, func     +15.9 / +205.7 / +295.8 ps
Setup slack, SS / TT / FF, shift    +226.1 / +446.9 / +570.8 ps
Hold slack, SS / TT / FF, func      +29.8 / +20.0 / +10.1 ps
Hold slack, SS / TT / FF, shift     +29.8 / +20.0 / +10.1 ps
Port skew, clock skew               14.8 ps, 28.1 ps; clock slew 28.3 ps
Static IR drop                      0.95% on VDD, 1.12% on VSS (7.8 mV, at the inverse transpose)
Power of the workload, TT           53.31 mW, of it memories 28.73 mW and clock 5.89 mW
DRC                                 0 beyond the stock rules (51,818 stock markers)
LVS                                 7 of 7
Coverage                            99.61% of lines, 98.74% of branches
Mutants                             30 of 30, 18 of 20 in control logic
CU interval                         865 cycles, partial load 867
=================================== =========================================================

The worst setup path runs into ``u_block_pred.plan_dc[6]`` at SS, and the worst hold endpoint is the write
data of level memory 1 (``u_lvl_mem1.u_ram/wd_in[45]``) at FF.

The timing ECO's own figures of the final database, on the extraction of the detailed route, stand beside
the sign-off command's below (ps). The ECO aimed setup at 0 and hold at 10 ps; the sign-off command read hold
at FF within 0.1 ps of the stage, and setup 2 to 19 ps better.

============ ============= ================ ============ ===============
Mode, corner Setup, ECO    Setup, sign-off  Hold, ECO    Hold, sign-off
============ ============= ================ ============ ===============
func SS      +7.6          +15.9            +28.9        +29.8
func FF      +293.6        +295.8           +10.2        +10.1
shift SS     +206.8        +226.1           +28.9        +29.8
shift FF     +564.2        +570.8           +10.2        +10.1
============ ============= ================ ============ ===============

3 Project checks
================

The project's own checks of the same run gave the results below.

=================================== ===============================================================
Check                               Result
=================================== ===============================================================
Floorplan                           0 failed: starting utilization 53.3%, placed 59.2%
Gating share                        99.50% (25,266 of 25,394 flops)
Clock report                        ``clk`` port registers within 16.1 ps of their mean at SS
Routed netlist against the RTL      EQUIVALENT
Scan shift                          PASS, 16 of 16 chains with their length and inversion
Four-state reset                    PASS, 6 control outputs known and idle after reset
SLVT share                          0% (RVT 66.44% of 153,275 logic cells)
Power at three loads, TT            PASS: 25.88 mW full, 10.78 mW partial (41.6%), 1.99 mW idle
                                    (7.7%); memories 12.82 mW at full load, an estimate
Power report                        PASS
Operand toggles                     PASS
Hand-off views                      PASS, 14 views
Ring unit benches and faulty FIFOs  PASS
Faulty copies of each check         each failed its check
=================================== ===============================================================

Not run here: the bench's faulty RTL copies (``make bench-faults``), which ran once when they were written,
and the power and drop at the slow and fast corners, which the command does not judge.
