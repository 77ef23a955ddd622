===================================================================
Run core_reset_1: data port valids in the first cycle of core reset
===================================================================

The interface specification, section 5.1, requires ``desc_ready``, ``orig_ready``, ``res_valid``,
``lvl_valid`` and ``rec_valid`` to be 0 while the synchronized core reset is asserted. The reset synchronizer
asserts it after the second ``clk`` edge after ``rst_n`` falls, so the third edge is the first at which no
transfer may happen. The stream sink and source of the locked bench checked quiet ports only from the fourth
edge. With their reset view moved to the third edge (commit 89095cb), run ``test=core_reset`` failed on the
RTL of the 833 ps grade.

Cause
=====

The readies in ``rqt_input`` are ANDed with the synchronized reset and close in time. In ``out_drain``,
``res_valid`` was the offer register and ``lvl_valid`` and ``rec_valid`` were decoded from the output queue
counts. The reset clears these registers only at the edge after it asserts, so in the first cycle of the reset
the three valids kept their values, and a ready sink took a word, or a waiting result, at edge 3 from a drain
that dropped that CU at the same edge. At power-up the same came from the power-on state of those registers.

Fix
===

The three valids are gated by the synchronized core reset (commit 65ed71e). The offer register is
``res_offer``, which the drain's own logic keeps using, and ``result_sent`` follows the gated valid. The
synthesized netlist has one AND2 at each of the three ports, driven by the synchronizer's output flop through
the reset's buffers. The ring node's output register, whose outputs the interface specification, section 5.2,
states by ring edge, was left as it was.

Tests
=====

The bench (commit 8c6bac0) adds two things to the locked sink's check:

- In every run, the five handshake signals of the data ports must be 0, not unknown, from the third ``clk``
  edge after ``rst_n`` falls through the second edge after it rises. In the four-state simulator this shows the
  power-on state at power-up, which the sink's check does not fail on an unknown value.
- The second core reset of run ``test=core_reset`` holds the result sink until a result is offered and makes
  the sink ready again from edge 3 of the reset, so a result waits at the first edge of the synchronized
  reset. The bench fails the run if no result was offered or if the sink was not ready at that edge.

``tests/faults/valid_in_reset.patch`` restores the old valids and is a sign-off fault that run
``test=core_reset`` must fail.

Results
=======

Bench runs at 833 ps, by the sign-off command's bench check (Verilator) unless named otherwise:

=============================================== ============================================================
Case                                            Result
=============================================== ============================================================
Old RTL, locked sinks (commit 89095cb)          ``test=core_reset`` FAIL: ``[2726.826 ns] ERROR lvl: valid
                                                asserted while the core is in reset (rst_n low 3, high 0
                                                edges)``; the other 14 items pass
Fixed RTL and bench (commit 8c6bac0)            bench 15 of 15; ``core reset 2: a result waited at the fall
                                                of rst_n and the result sink was ready at edge 3``; the same
                                                Verilator build with ``+period_ns=0.943``: 11 of 11 pass
Fault ``valid_in_reset`` (faults check)         3 of 3 faults fail their runs; ``test=core_reset`` fails at
                                                all four core resets (lvl and rec valid at edge 3), and at
                                                the second (13,026.9 ns) res, lvl and rec are all valid
Fault, four-state simulator                     ``[2.083 ns] ERROR core reset: desc_ready orig_ready
                                                res_valid lvl_valid rec_valid = 00xxx at edge 3 since rst_n
                                                fell, not 0`` at power-up, then the four core resets
Fixed RTL, four-state simulator                 ``make bench-4state``: 11 of 11 runs pass; the same runs with
                                                ``+period_ns=0.943``: 11 of 11 pass
=============================================== ============================================================

``make hold-seeds`` on the fixed RTL gives the same table as run bench_hold_3, line for line (22 holds of
every sink at seeds 1 to 31, 833 and 943 ps), and with the probe ``tests/probes/off_boundary_hold.patch`` it
passes 22 of 22 again; both faults of that hold still fail the probe at seed 1 (865 and 9 cycles after the
point, as before).

The project's check of control outputs after reset (``make xstate-check``) on the new layout's routed netlist
passes, with all six known from cycle 1 or 2. Its broken copy of ``res_valid`` had stopped at the new gate
("driven by AND2x2, not by a flop through buffers"), so the copy now follows the path back through a gate whose
other input comes from a reset synchronizer. Both broken copies still fail the check (``make xstate-faults``).

Not run or not shown
====================

- A Verilator run from an all-ones start (``+verilator+rand+reset+1``) stops at time 0 on an RTL assertion of
  the sequencer (``slot_write_owned``, disabled by the synchronized reset alone, which the all-ones start
  leaves deasserted until the second edge). So the power-up case in two-state simulation rests on the sign-off
  gate-level runs, which start the netlists from all ones and three random states.
- The gate-level runs, coverage and mutants of the fixed RTL come from the closure run of the grade.
