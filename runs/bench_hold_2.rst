=================================================================
Run bench_hold_2: the bench's hold check of every sink by period
=================================================================

Run bench_hold_1 found that the locked testbench's run ``test=stalls,seed=1`` fails at 833 ps because the
bench's loop after a hold of every sink ends before it samples the result of the CU behind the held one. This
run asks whether that failure follows the period, as a timing or throughput limit would, or the sinks' random
stalls after the release.

What was run
============

``make hold-release THREADS=4`` in a scratch clone of commit 03bf22b, once for each of eleven periods of
``clk`` from 833 ps to 943 ps, set in the clone's design description (``period_ns`` and ``target_ns``), from
which the bench takes its clock. The RTL and bench are those of the main branch. Each period took about 30 s.
The check runs the bench's three stalls runs in the four-state simulator with the hold monitor bound in, and
each run's log holds the bench's own verdict. At 900 ps the bench's message was read in full and is the one of
833 ps (``the result of the CU behind the held one came none cycles after the release, not within 512``).
These are probes of the bench, not sign-off runs at those periods.

Results
=======

The table gives, for run ``test=stalls,seed=1``, the core cycle of the release, the cycles from the release
to the first and the second result (the monitor's figures) and the bench's verdict.

======== ============== ============= ============== ===============
Period   Release cycle  First result  Second result  Locked bench
======== ============== ============= ============== ===============
833 ps   15,026         3             479            fails
835 ps   15,027         3             477            fails
840 ps   15,027         2             95             passes
845 ps   15,033         4             466            fails
850 ps   15,032         3             447            fails
860 ps   15,037         3             444            fails
870 ps   15,013         4             466            fails
880 ps   15,017         2             460            fails
900 ps   14,998         2             481            fails
920 ps   15,009         2             468            fails
943 ps   14,962         2             94             passes
======== ============== ============= ============== ===============

The bench passes at two of the eleven periods, 840 ps and 943 ps, and fails at the other nine, in no order of
the period. Where it passes, the second result leaves within about 95 cycles, together with the held CU's
last level word, so that the bench's loop samples it before it ends. Where it fails, the loop ends with the
held CU's last level word (360 cycles after the release at 833 ps and at 900 ps, held back by the level
sink's stalls), and the second result follows 444 to 481 cycles after the release, within the bench's limit
of 512 at every period.

The outcome therefore rests on the sinks' stall pattern after the release and not on the period. The
release comes at a different core cycle at each period (up to 75 cycles apart), so each period meets the
sinks' random stalls at another point; how the period moves the release through the ring traffic on the
asynchronous 10 ns ``ring_clk`` was not traced. Release 1.1 passed this check at 943 ps by the same chance. Moving the grade to 840 ps, or to any
period at which the run happens to pass, would only hide the bench's fault, so the grade stays at 833 ps
with the run as a listed miss until the locked bench samples the result after its loop.
