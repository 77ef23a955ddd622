=====================================================================
signoff_full_2: make signoff at commit 9a16c99
=====================================================================

``make signoff THREADS=4 SIGNOFF_THREADS=10`` ran at commit 9a16c99 on the
layout of run route_full_5, which was up to date, so no layout stage ran
again. It took 72 minutes. Every step ran: the floorplan and gating checks,
the clock report, the routed netlist's equivalence with the RTL (EQUIVALENT),
the scan shift through all 16 chains, the four-state check, the SLVT share,
the power at the three loads, the hand-off views and their check, both ring
unit benches, and the faulty copies, each of which failed its check.

The sign-off command then ran every check without ``--record`` and ended::

    SIGNOFF OPEN rqt (not signed off): 28 passed; open: rtl; not applicable:
    frozen, antenna, rebuilt, levels, faults

Its figures equal those of signoff_full_1 to the last digit, so the record
check passed 19 of 19 items against ``runs/signoff.csv``. The rtl check ran out
of memory again, as the pending row states. The timing checks took 1,728 s,
against 1,082 s in signoff_full_1, because the project's own checks ran
beside them at the start.
