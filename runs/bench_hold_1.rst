=================================================================
Run bench_hold_1: the bench's hold check of every sink at 833 ps
=================================================================

With ``clk`` at 833 ps, run ``test=stalls,seed=1`` of the locked testbench fails in Verilator (sign-off bench
check) and in the four-state simulator (``make bench-4state``), while its other ten runs pass:

.. code-block:: text

   [12816.955 ns] hold of res, lvl and rec for 2500 cycles: 1 descriptors taken, res 0, lvl 0, rec 0 transfers
     during it; first two results 3 and none cycles after the release; every stream through CU 9 after 360 cycles
   [12816.955 ns] ERROR hold of res, lvl and rec: the result of the CU behind the held one came none cycles after
     the release, not within 512, so that CU did not go on to its decision during the hold

At 943 ps the same hold printed ``first two results 2 and 94 cycles after the release; every stream through CU
9 after 94 cycles`` and passed.

Diagnosis
=========

A monitor of the drain's and the sequencer's signals, bound into the design in a scratch clone, followed the
run at both periods. The hold starts in the same state at both: nine results, 576 level and 576
reconstruction transfers sent (CUs 0 to 8 complete on every stream), the drain empty, CU 9 being searched and
the descriptors of CUs 9 and 10 taken. During the hold CU 9 is decided and taken by the drain, which holds it
for the sinks, CU 10 starts, and CU 10 raises its decision 1,227 cycles before the release. It then waits only
for the drain, as the interface specification, section 2.6, has it: a CU is decided only after the result of
the CU before it has been taken and that CU's words have moved into the output queues.

After the release, CU 9's result leaves after 2 cycles, its reconstruction words by cycle 83 and its level
words by cycle 359, held back by the level sink's random stalls for 296 cycles. The drain then takes CU 10,
whose result waits 118 cycles on the result sink's stalls and leaves 479 cycles after the release, within the
bench's limit of 512 cycles. At 943 ps the level sink stalled only 30 cycles there, and CU 9's last level word
and CU 10's result both left after 93 cycles.

The bench's check cannot see that result. Its loop after the release (``tb/rqt_tb.sv``, task ``long_hold``)
waits until every stream is through ``target = cus_begun() + 1`` and samples the result delays only inside
the loop. When the hold starts with every stream on a CU boundary, ``cus_begun()`` is 9 at the release, so the
loop ends once CU 9 is out on every stream, and a result of CU 10 that leaves after CU 9's last word is never
sampled. The state at the hold's start is the same at both periods, and only the sinks' stalls after the
release differ (296 against 30 cycles of level stalls); why the clock ratio changes the stall pattern was not
traced. The failure is a weakness of the locked bench's check,
not of the RTL, and the run stays in the sign-off as a listed miss (``signoff/pending``), with the gate-level
runs of the same test and the coverage and mutants checks, which need every run to pass (unmutated, for the
mutants). Those two checks therefore measure nothing at 833 ps.

Own check
=========

``make hold-release`` (commits cb81f34 and 7b8dfdb) binds a monitor into the locked bench, runs the bench's
stalls runs in the four-state simulator at the design description's period, and measures the first and the
second result after each release of a hold of every sink, watching past the bench's loop. It passes when every
such second result comes within 512 cycles, and fails on a later one, a run that ends in a hold or before the
second result, a run without the bench's hold, an unparsed line or a time-out. Only seed 1 of the bench's runs
holds every sink. Two faulty variants must fail it: a limit of 300 cycles, and traffic that ends before the
hold.

========== ============= ============= ============== =======
Period     Release cycle First result  Second result  Verdict
========== ============= ============= ============== =======
833 ps     15,026        3             479            Pass
943 ps     14,962        2             94             Pass
========== ============= ============= ============== =======

Both faulty variants failed it (``second result 479 cycles after the release at cycle 15026, past the limit
of 300``; ``every sink held 0 times, the bench does so once in this run``). The target takes 29 s with
``THREADS=4``.

Ten more seeds of the stalls run (4, 7, ... 31, outside the design description's runs) were run through the
same monitor. At 833 ps their second results came 96 to 409 cycles after the release. At 943 ps seed 10 took
531 cycles, over the bench's 512. The delay holds the sinks' own stalls after the release, and the interface
specification states no bound for it, so the 512 cycles are the bench's figure and not a property of the RTL;
a sink that stalls long enough delays the result behind it past any limit.
