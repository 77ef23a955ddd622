==============================================================================
Run bench_hold_3: the fixed check of the result behind a CU held by every sink
==============================================================================

Runs bench_hold_1 and bench_hold_2 found that the bench's check after its hold of every sink (run
``test=stalls,seed=1``) never sampled the result behind the held CU when the hold began on a CU boundary, and
that its bound of 512 cycles from the release counted the sinks' own stalls. This record gives the fixed
check, its bound, the deliberate faults that it catches, and the runs of the fixed bench. The RTL, constraints
and layout of the 833 ps grade are unchanged; the bench's clock period is a plusarg, so the same RTL runs at
833 ps and at 943 ps (release 1.1's period).

The fixed check
===============

At the release of the hold of every sink the bench takes the first result not yet offered (the result
transfers so far, plus one if ``res_valid`` is high) as the result behind the held CU, and the CU before it as
the held CU. A process at every falling edge of ``clk`` stamps, from the bench's one cycle counter, the rising
edge at which each result, level and reconstruction transfer was taken and the first edge after which each
result was offered (``res_valid`` high). After its catch-up loop the bench goes on waiting for the offer of the
result behind the held CU, up to its stuck limit of 60,000 cycles from the release, and the end of the run
while it waits is a failure too. It then judges the offer against the point at which the interface
specification, section 2.6, first allows that CU's decision: the latest of the held CU's result, 61st level
transfer and 61st reconstruction transfer taken (after these the three-deep output queues can hold the held
CU's last words). The offer must come after the point and at most ``DRAIN_OFFER_CYCLES`` = 4 cycles after it.

The bound is the output drain's latency, now stated in the Feodosia-RQT specification, section 3.7, from the
RTL of ``out_drain``: after the transfer that frees a queue entry at edge t, the drain issues the last read
at edge t + 1, writes the queue at t + 2 and releases the winner's slots at t + 3; the waiting decision is
taken at t + 4, which offers the result. When the held CU's result is taken last, the decision is taken at the next edge
(offer 1 cycle after the point). No other read of the level and reconstruction memories can delay the drain
then, since the next CU starts only after that decision. The bound is therefore not fitted to the runs: a CU
whose search was not finished during the hold offers its result a search later, and an offer before the
point breaks section 2.6.

The demand that each held stream has a transfer waiting at the end of the hold now follows section 2.6 for
the result stream of the hold of every sink: a result must wait unless the held CU's result was taken before
the hold, which the bench reads from the counts at the end of the hold (more than three of the level or
reconstruction words of the CU of the last result taken still to go). The other holds, their limits, the runs
and their seeds, the model comparisons and every other check are unchanged.

Changed lines against release 1.1
---------------------------------

The whole diff of ``tb/rqt_tb.sv`` against release 1.1 (commit 675ec19), from ``git diff 675ec19 14bfd76 --
tb/rqt_tb.sv``, hunk by hunk:

1. Header table (lines 9 to 15): the stalls run's entry names the fixed check.
2. Limits (lines 43 to 51): ``NEXT_RESULT_CYCLES`` = 512 is replaced by ``DRAIN_OFFER_CYCLES`` = 4, with its
   derivation from the interface specification, section 2.6, and the specification, section 3.7.
3. Bookkeeping (lines 328 to 362): the stamps of every result, level and reconstruction transfer and of each
   result's first offer, taken at the falling edge from the cycle counter, and ``offer_awaited``, the result
   that a hold of every sink waits for.
4. Comment of ``long_hold`` (lines 1114 to 1118): says that the result behind the held CU is watched for until
   it is offered.
5. Locals of ``long_hold`` (lines 1128 to 1138): the boundary flag and its text, the due flag of the result
   stream, the index of the result behind, the point, the offer and the texts of the messages.
6. End of the hold (lines 1148 to 1166): records whether the hold began on a CU boundary (every stream through
   the same CU) and computes ``result_due``, which for the hold of every sink demands a waiting result only
   when the held CU's result was not taken before the hold; the other holds demand it as before.
7. Release (lines 1173 to 1179): takes the result behind the held CU and, for the hold of every sink, sets
   ``offer_awaited``.
8. Judgement (lines 1206 to 1253): the old check of the second result within 512 cycles of the release is
   removed. For the hold of every sink the bench waits for the offer (failing after the stuck limit), prints
   one line with the release, the boundary, the point with its three stamps, the offer and its distance, and
   fails on an offer before the three transfers are all taken, on an offer not after the point, and on an
   offer more than 4 cycles after it. Each message names the result and its CU, the point and the offer.
9. ``finish_run`` (lines 2041 to 2047): fails the run if it ends while ``offer_awaited`` is set.

.. code-block:: diff

   diff --git a/tb/rqt_tb.sv b/tb/rqt_tb.sv
   index dd8b02d..8aca0a8 100644
   --- a/tb/rqt_tb.sv
   +++ b/tb/rqt_tb.sv
   @@ -9,7 +9,10 @@
    //                             write of one register in consecutive slots; the request FIFO filled and
    //                             a ring reset with requests in it, both with clk stopped
    // stalls +seed=N   stalls     random stalls on all five ports; seed 1 also holds each sink alone,
   -//                             then res, lvl, rec and all three for 2,500 cycles in traffic
   +//                             then res, lvl, rec and all three for 2,500 cycles in traffic; after the
   +//                             hold of all three the result behind the held CU is offered within 4
   +//                             cycles of the point at which the interface specification, section 2.6,
   +//                             allows its decision
    // edges            edges      R1 candidate 1 root wins; R3 first root wins; R6 QP 51, 21-bit lambda;
    //                             4x4 TUs whose squared error passes 2^18 before their last row; no
    //                             candidate left under each of the eight candidate enable patterns
   @@ -40,8 +43,12 @@ module rqt_tb;
      localparam int LONG_HOLD_CYCLES = 2500;
      localparam int CATCH_UP_CYCLES  = 12000;
    
   -  // Half the bound of 1,024 cycles between results
   -  localparam int NEXT_RESULT_CYCLES = 512;
   +  // The CU behind a held one may be decided once the held CU's result, 61st
   +  // level and 61st reconstruction transfers are taken (Feodosia-RQT interface
   +  // specification, section 2.6), and the drain then offers that CU's result
   +  // within 4 cycles: refill read, queue write, slot release, decision
   +  // (Feodosia-RQT specification, section 3.7).
   +  localparam int DRAIN_OFFER_CYCLES = 4;
    
      localparam real RING_PERIOD_NS = 10.0;
      localparam real RING_PHASE_NS  = 3.217;
   @@ -321,6 +328,39 @@ module rqt_tb;
        cycle = cycle + 1;
      end
    
   +  // Stamps from the one cycle counter, all read at the falling edge after a
   +  // rising one: the edge at which each res, lvl and rec transfer was taken, and
   +  // the first edge after which each result was offered. Result n is the n-th
   +  // result transfer of the run, counted from 0.
   +  int unsigned res_taken_cycle [int];
   +  int unsigned lvl_taken_cycle [int];
   +  int unsigned rec_taken_cycle [int];
   +  int unsigned res_offer_cycle [int];
   +  int unsigned res_stamped = 0;
   +  int unsigned lvl_stamped = 0;
   +  int unsigned rec_stamped = 0;
   +
   +  // Result whose offer a hold of every sink waits for, -1 when none
   +  int          offer_awaited = -1;
   +
   +  always @(negedge clk) begin
   +    while (res_stamped < u_res.transfers) begin
   +      res_taken_cycle[res_stamped] = cycle;
   +      res_stamped++;
   +    end
   +    while (lvl_stamped < u_lvl.transfers) begin
   +      lvl_taken_cycle[lvl_stamped] = cycle;
   +      lvl_stamped++;
   +    end
   +    while (rec_stamped < u_rec.transfers) begin
   +      rec_taken_cycle[rec_stamped] = cycle;
   +      rec_stamped++;
   +    end
   +    if (res_valid === 1'b1 && !res_offer_cycle.exists(u_res.transfers)) begin
   +      res_offer_cycle[u_res.transfers] = cycle;
   +    end
   +  end
   +
      // The engine holds at most two CUs that are not decided, and decides a CU
      // only after the result before it is taken
      always @(posedge clk) begin
   @@ -1074,6 +1114,8 @@ module rqt_tb;
      // it, so the CU after that must wait for slots rather than overfill the
      // pool. Each held stream must have a transfer waiting when it is released,
      // and every stream must then catch up with the CUs that any stream began.
   +  // After a hold of every sink the result behind the held CU is watched for
   +  // until it is offered, and the offer is judged against interface section 2.6.
      task automatic long_hold(input bit [2:0] held, input string label);
        int unsigned release_cycle;
        int unsigned descs_before;
   @@ -1086,6 +1128,14 @@ module rqt_tb;
        int unsigned target;
        int          result_delay [2];
        string       delay_text [2];
   +    bit          on_boundary;
   +    bit          result_due;
   +    int unsigned behind;
   +    int unsigned point;
   +    int unsigned offer;
   +    string       behind_name;
   +    string       point_text;
   +    string       boundary_text;
        if (u_desc.pending() < 2 || u_orig.pending() < 64) begin
          fail($sformatf("hold of %s: traffic ends before the hold (%0d descriptors and %0d original transfers unsent)",
                         label, u_desc.pending(), u_orig.pending()));
   @@ -1098,9 +1148,19 @@ module rqt_tb;
        u_res.hold_off = held[0];
        u_lvl.hold_off = held[1];
        u_rec.hold_off = held[2];
   +    on_boundary    = levels_before == 64 * results_before && recons_before == 64 * results_before;
   +    boundary_text  = on_boundary ? "on" : "off";
        repeat (LONG_HOLD_CYCLES) @(posedge clk);
        @(negedge clk);
   -    if ((held[0] && !res_valid) || (held[1] && !lvl_valid) || (held[2] && !rec_valid)) begin
   +
   +    // With every sink held a result waits unless the held CU's result was taken
   +    // before the hold: then more than three of that CU's level or
   +    // reconstruction words are still to go, and by the interface specification,
   +    // section 2.6, no CU is decided until they are in the output queues
   +    result_due = held[0] &&
   +                 (held != 3'b111 || (u_lvl.transfers + 3 >= 64 * u_res.transfers &&
   +                                     u_rec.transfers + 3 >= 64 * u_res.transfers));
   +    if ((result_due && !res_valid) || (held[1] && !lvl_valid) || (held[2] && !rec_valid)) begin
          fail($sformatf("hold of %s: after %0d cycles a held stream has no transfer waiting (res %0d, lvl %0d, rec %0d valid)",
                         label, LONG_HOLD_CYCLES, res_valid, lvl_valid, rec_valid));
        end
   @@ -1113,6 +1173,10 @@ module rqt_tb;
        results_at_release = u_res.transfers;
        levels_at_release  = u_lvl.transfers;
        recons_at_release  = u_rec.transfers;
   +    behind             = u_res.transfers + ((res_valid === 1'b1) ? 1 : 0);
   +    if (held == 3'b111) begin
   +      offer_awaited = behind;
   +    end
        target             = cus_begun() + 1;
        if (target > launches) begin
          target = launches;
   @@ -1142,10 +1206,49 @@ module rqt_tb;
                 target - 1, cycle - release_cycle);
    
        // With every sink held, the CU behind the held one must have gone on to
   -    // its decision, so its result follows well within a CU time
   -    if (held == 3'b111 && (result_delay[1] < 0 || result_delay[1] > NEXT_RESULT_CYCLES)) begin
   -      fail($sformatf("hold of %s: the result of the CU behind the held one came %s cycles after the release, not within %0d, so that CU did not go on to its decision during the hold",
   -                     label, delay_text[1], NEXT_RESULT_CYCLES));
   +    // its search during the hold, so that its result is offered within the
   +    // drain's latency of the point at which section 2.6 allows its decision:
   +    // the latest of the held CU's result, 61st level and 61st reconstruction
   +    // transfers taken. The result sink's readiness after that does not count.
   +    if (held == 3'b111) begin
   +      behind_name = (behind < launch_cu.size()) ? $sformatf("result %0d (CU %0d)", behind, launch_cu[behind])
   +                                                : $sformatf("result %0d", behind);
   +      while (!res_offer_cycle.exists(behind)) begin
   +        @(negedge clk);
   +        if (cycle - release_cycle > STUCK_CYCLES) begin
   +          fail($sformatf("hold of %s: %s, behind the held CU, not offered %0d cycles after the release at cycle %0d",
   +                         label, behind_name, STUCK_CYCLES, release_cycle));
   +          offer_awaited = -1;
   +          port_state();
   +          return;
   +        end
   +      end
   +      offer_awaited = -1;
   +      offer         = res_offer_cycle[behind];
   +      if (behind == 0 || !res_taken_cycle.exists(behind - 1) ||
   +          !lvl_taken_cycle.exists(64 * behind - 4) || !rec_taken_cycle.exists(64 * behind - 4)) begin
   +        fail($sformatf("hold of %s: %s offered at cycle %0d, before the held CU's result, 61st level and 61st reconstruction transfers were all taken (res %0d, lvl %0d, rec %0d transfers)",
   +                       label, behind_name, offer, u_res.transfers, u_lvl.transfers, u_rec.transfers));
   +      end
   +      else begin
   +        point = res_taken_cycle[behind - 1];
   +        if (lvl_taken_cycle[64 * behind - 4] > point) point = lvl_taken_cycle[64 * behind - 4];
   +        if (rec_taken_cycle[64 * behind - 4] > point) point = rec_taken_cycle[64 * behind - 4];
   +        point_text = $sformatf("point %0d (result taken %0d, level 61 %0d, reconstruction 61 %0d)", point,
   +                               res_taken_cycle[behind - 1], lvl_taken_cycle[64 * behind - 4],
   +                               rec_taken_cycle[64 * behind - 4]);
   +        $display("[%.3f ns] hold of %s: release at cycle %0d, began %s a CU boundary; %s: %s, offered at cycle %0d, %0d cycles after the point, bound %0d",
   +                 $realtime, label, release_cycle, boundary_text, behind_name, point_text, offer,
   +                 $signed(offer - point), DRAIN_OFFER_CYCLES);
   +        if (offer <= point) begin
   +          fail($sformatf("hold of %s: %s offered at cycle %0d, not after the %s, before which section 2.6 forbids its decision",
   +                         label, behind_name, offer, point_text));
   +        end
   +        else if (offer - point > DRAIN_OFFER_CYCLES) begin
   +          fail($sformatf("hold of %s: %s offered at cycle %0d, %0d cycles after the %s, more than the drain's latency of %0d cycles",
   +                         label, behind_name, offer, offer - point, point_text, DRAIN_OFFER_CYCLES));
   +        end
   +      end
        end
        long_holds++;
      endtask
   @@ -1938,6 +2041,11 @@ module rqt_tb;
      task automatic finish_run();
        int unsigned total_errors;
    
   +    if (offer_awaited >= 0) begin
   +      fail($sformatf("hold of every sink: the run ended before result %0d, behind the held CU, was offered",
   +                     offer_awaited));
   +    end
   +
        // results of every launched CU agree on one value set across streams
        for (int launch = 0; launch < launch_cu.size(); launch++) begin
          if (launch_has_alternate[launch] &&

What was run
============

All at commit b37b123 (bench as in 14bfd76), in the working copy with its own build folder:

- Every run of the design description in Verilator (the sign-off command's compile options, the design's RTL,
  models and bench) and in the four-state simulator from an all-unknown start (the command of ``make
  bench-4state``), each at ``+period_ns=0.833`` and ``+period_ns=0.943``: 44 runs.
- ``make hold-seeds THREADS=6``: the stalls run at seeds 1, 4, 7, ..., 31 (the seeds that hold every sink, 1
  and ten more) at 833 and 943 ps in the four-state simulator, tabled by ``checks/hold_table.py``.
- Each fault patch of ``tests/faults/`` applied to a copy of the RTL, run ``test=stalls,seed=1`` at both
  periods in both simulators; and the sign-off command's faults check (``signoff run signoff/rqt.toml --only
  lock,design,bench,faults``, on the working copy before the check's message took its final wording).

Results
=======

Runs of the fixed bench
-----------------------

All 11 runs pass in Verilator and in the four-state simulator at 833 ps and at 943 ps (44 of 44, each with
``BENCH PASS``, no error line and exit status 0). The sign-off command's bench check on the working copy
passed 15 of 15 items at 833 ps, and its faults check 2 of 2, with the bench before the failure message took
its final wording (the checks and cycles were the same). The gate-level runs on both netlists, coverage and mutants at 833 ps are in
the closure run of this bench (record signoff_full_8).

Seeds that hold every sink
--------------------------

Written by ``make hold-seeds`` (``checks/hold_table.py``); Point gives the edges at which the held CU's
result, 61st level and 61st reconstruction transfers were taken; After point is the offer's distance from the
point and Margin the bound less that distance. Both simulators give the same cycles for seed 1 at both
periods.

==== ========= ======= ======== ============= ======================================= ===== =========== ====== =======
Seed Period ns Release Boundary Result behind Point (taken at)                        Offer After point Margin Verdict
==== ========= ======= ======== ============= ======================================= ===== =========== ====== =======
1    0.833     15026   on       10 (CU 10)    15382 (res 15029, lvl 15382, rec 15104) 15386 4           0      pass
1    0.943     14962   on       10 (CU 10)    15051 (res 14964, lvl 15051, rec 15044) 15055 4           0      pass
4    0.833     15029   on       10 (CU 10)    15278 (res 15031, lvl 15278, rec 15166) 15282 4           0      pass
4    0.943     15016   on       10 (CU 10)    15296 (res 15018, lvl 15296, rec 15153) 15300 4           0      pass
7    0.833     15246   on       10 (CU 10)    15336 (res 15265, lvl 15336, rec 15335) 15340 4           0      pass
7    0.943     14898   on       10 (CU 10)    15162 (res 14901, lvl 15162, rec 14994) 15166 4           0      pass
10   0.833     14449   on       10 (CU 10)    14688 (res 14451, lvl 14531, rec 14688) 14692 4           0      pass
10   0.943     14437   on       10 (CU 10)    14961 (res 14439, lvl 14518, rec 14961) 14965 4           0      pass
13   0.833     15269   on       10 (CU 10)    15499 (res 15499, lvl 15433, rec 15361) 15500 1           3      pass
13   0.943     15417   on       10 (CU 10)    15582 (res 15454, lvl 15582, rec 15505) 15586 4           0      pass
16   0.833     15336   on       10 (CU 10)    15740 (res 15339, lvl 15424, rec 15740) 15744 4           0      pass
16   0.943     15069   on       10 (CU 10)    15302 (res 15166, lvl 15302, rec 15155) 15306 4           0      pass
19   0.833     15036   on       10 (CU 10)    15303 (res 15303, lvl 15149, rec 15118) 15304 1           3      pass
19   0.943     15048   on       10 (CU 10)    15142 (res 15050, lvl 15142, rec 15133) 15146 4           0      pass
22   0.833     15414   on       10 (CU 10)    15639 (res 15416, lvl 15639, rec 15507) 15643 4           0      pass
22   0.943     15660   on       10 (CU 10)    15859 (res 15662, lvl 15748, rec 15859) 15863 4           0      pass
25   0.833     15197   on       10 (CU 10)    15282 (res 15199, lvl 15274, rec 15282) 15286 4           0      pass
25   0.943     14641   on       10 (CU 10)    14727 (res 14643, lvl 14725, rec 14727) 14731 4           0      pass
28   0.833     15089   on       10 (CU 10)    15409 (res 15092, lvl 15179, rec 15409) 15413 4           0      pass
28   0.943     14891   on       10 (CU 10)    14982 (res 14894, lvl 14980, rec 14982) 14986 4           0      pass
31   0.833     15219   on       10 (CU 10)    15499 (res 15222, lvl 15401, rec 15499) 15503 4           0      pass
31   0.943     15162   on       10 (CU 10)    15250 (res 15165, lvl 15250, rec 15244) 15254 4           0      pass
==== ========= ======= ======== ============= ======================================= ===== =========== ====== =======

All 22 holds pass. The offer comes 4 cycles after the point when a 61st level or reconstruction transfer is
the last of the three, and 1 cycle after it when the held CU's result is taken last (seeds 13 and 19 at
833 ps), as section 3.7 of the specification gives. Every one of these holds began on a CU boundary, because
the bench starts the hold of every sink right after the catch-up loop of its hold of ``rec`` alone, which ends
with every stream through the same CU. The branch of the fixed check in which the held CU's result was taken
before the hold, so that no result is due at its end, is therefore not reached by any run of the bench; this is
listed as a weakness of the bench, and the probe below reaches it.

Deliberate faults
-----------------

``tests/faults/search_after_drain.patch`` (the sequencer starts a CU only once the drain is empty) and
``tests/faults/late_offer.patch`` (the drain takes its decision five cycles late) are entries of the sign-off
configuration whose ``fails`` names run ``test=stalls,seed=1`` of the bench; the faults check passed 2 of 2.
Their error lines in run ``test=stalls,seed=1``, the only error lines of each run, from the four-state
simulator (Verilator gives the same cycles):

.. code-block:: text

   search_after_drain, 833 ps:
   ERROR hold of res, lvl and rec: result 10 (CU 10) offered at cycle 18396, 865 cycles after the point 17531
   (result taken 17357, level 61 17453, reconstruction 61 17531), more than the drain's latency of 4 cycles
   search_after_drain, 943 ps:
   ERROR hold of res, lvl and rec: result 10 (CU 10) offered at cycle 18279, 865 cycles after the point 17414
   (result taken 17136, level 61 17414, reconstruction 61 17227), more than the drain's latency of 4 cycles
   late_offer, 833 ps:
   ERROR hold of res, lvl and rec: result 10 (CU 10) offered at cycle 15397, 9 cycles after the point 15388
   (result taken 15034, level 61 15388, reconstruction 61 15114), more than the drain's latency of 4 cycles
   late_offer, 943 ps:
   ERROR hold of res, lvl and rec: result 10 (CU 10) offered at cycle 15060, 9 cycles after the point 15051
   (result taken 14964, level 61 15051, reconstruction 61 15044), more than the drain's latency of 4 cycles

Each run ends with ``BENCH FAIL``. With the first fault the CU behind the held one starts its search only
after the held CU's drain, so its result comes one CU interval (865 cycles) after the point; with the second
it comes 9 cycles after, 5 past the bound. ``checks/hold_table.py`` was seen to fail on bad input: on the
Verilator logs of the two faults (exit 1), on a passing log given a non-zero exit status (exit 1), on a log
with its hold line taken out (exit 1) and on a log cut before its last lines (exit 2).

Probe: a hold of every sink that begins off a CU boundary
---------------------------------------------------------

The bench's runs stay as they are, so the branch of the check in which the held CU's result was taken before
the hold was probed with a patched copy of the bench, ``tests/probes/off_boundary_hold.patch``, which is not
part of the bench. Before the hold of every sink it holds the level and reconstruction sinks alone until a
CU's result has been taken while more than three of that CU's level and reconstruction words are still to go,
and then starts the hold of every sink as the bench does. ``make hold-seeds
HOLD_PATCHES=tests/probes/off_boundary_hold.patch`` ran it in the four-state simulator at the same 11 seeds and
both periods (commit 3e356b3; the RTL is that of the 833 ps grade):

.. code-block:: text

   ==== ========= ======= ======== ============= ======================================= ===== =========== ====== =======
   Seed Period ns Release Boundary Result behind Point (taken at)                        Offer After point Margin Verdict
   ==== ========= ======= ======== ============= ======================================= ===== =========== ====== =======
   1    0.833     15504   off      10 (CU 10)    15860 (res 13004, lvl 15860, rec 15582) 15864 4           0      pass
   1    0.943     15502   off      10 (CU 10)    15591 (res 13002, lvl 15591, rec 15584) 15595 4           0      pass
   4    0.833     15494   off      10 (CU 10)    15743 (res 12994, lvl 15743, rec 15631) 15747 4           0      pass
   4    0.943     15478   off      10 (CU 10)    15758 (res 12978, lvl 15758, rec 15615) 15762 4           0      pass
   7    0.833     15758   off      10 (CU 10)    15848 (res 13258, lvl 15848, rec 15847) 15852 4           0      pass
   7    0.943     15504   off      10 (CU 10)    15768 (res 13004, lvl 15768, rec 15600) 15772 4           0      pass
   10   0.833     15221   off      10 (CU 10)    15460 (res 12721, lvl 15303, rec 15460) 15464 4           0      pass
   10   0.943     15086   off      10 (CU 10)    15610 (res 12586, lvl 15167, rec 15610) 15614 4           0      pass
   13   0.833     15719   off      10 (CU 10)    15883 (res 13219, lvl 15883, rec 15811) 15887 4           0      pass
   13   0.943     15751   off      10 (CU 10)    15916 (res 13251, lvl 15916, rec 15839) 15920 4           0      pass
   16   0.833     16109   off      10 (CU 10)    16513 (res 13609, lvl 16197, rec 16513) 16517 4           0      pass
   16   0.943     15516   off      10 (CU 10)    15749 (res 13016, lvl 15749, rec 15602) 15753 4           0      pass
   19   0.833     15804   off      10 (CU 10)    15917 (res 13304, lvl 15917, rec 15886) 15921 4           0      pass
   19   0.943     15748   off      10 (CU 10)    15842 (res 13248, lvl 15842, rec 15833) 15846 4           0      pass
   22   0.833     15867   off      10 (CU 10)    16092 (res 13367, lvl 16092, rec 15960) 16096 4           0      pass
   22   0.943     16188   off      10 (CU 10)    16387 (res 13688, lvl 16276, rec 16387) 16391 4           0      pass
   25   0.833     15896   off      10 (CU 10)    15981 (res 13396, lvl 15973, rec 15981) 15985 4           0      pass
   25   0.943     15334   off      10 (CU 10)    15420 (res 12834, lvl 15418, rec 15420) 15424 4           0      pass
   28   0.833     15753   off      10 (CU 10)    16073 (res 13253, lvl 15843, rec 16073) 16077 4           0      pass
   28   0.943     15656   off      10 (CU 10)    15747 (res 13156, lvl 15745, rec 15747) 15751 4           0      pass
   31   0.833     15859   off      10 (CU 10)    16139 (res 13359, lvl 16041, rec 16139) 16143 4           0      pass
   31   0.943     15882   off      10 (CU 10)    15970 (res 13382, lvl 15970, rec 15964) 15974 4           0      pass
   ==== ========= ======= ======== ============= ======================================= ===== =========== ====== =======
   hold table: PASS, 22 runs, 22 holds of every sink

Every hold began off a CU boundary, with 10 results and 576 level and reconstruction words taken: the held CU
is CU 9, whose result was taken before the hold and whose 64 level and reconstruction words were all still to
go, so no result was due at the end of the hold and the demand of a waiting result did not fail. The result
behind it (CU 10) was offered 4 cycles after the point in every run, and the point is the 61st level or
reconstruction transfer, long after the held CU's result was taken. With both deliberate faults applied on top
of the probe (``HOLD_PATCHES`` naming the probe and the fault, seed 1, both periods) the check fails as on the
boundary:

.. code-block:: text

   search_after_drain, 833 ps:
   ERROR hold of res, lvl and rec: result 10 (CU 10) offered at cycle 19259, 865 cycles after the point 18394
   (result taken 15718, level 61 18316, reconstruction 61 18394), more than the drain's latency of 4 cycles
   search_after_drain, 943 ps:
   ERROR hold of res, lvl and rec: result 10 (CU 10) offered at cycle 19141, 865 cycles after the point 18276
   (result taken 15496, level 61 18276, reconstruction 61 18089), more than the drain's latency of 4 cycles
   late_offer, 833 ps:
   ERROR hold of res, lvl and rec: result 10 (CU 10) offered at cycle 15869, 9 cycles after the point 15860
   (result taken 13004, level 61 15860, reconstruction 61 15586), more than the drain's latency of 4 cycles
   late_offer, 943 ps:
   ERROR hold of res, lvl and rec: result 10 (CU 10) offered at cycle 15610, 9 cycles after the point 15601
   (result taken 13012, level 61 15601, reconstruction 61 15594), more than the drain's latency of 4 cycles

The probe ran in the four-state simulator only, not in Verilator, and is not part of any sign-off run.

The own check make hold-release
-------------------------------

``make hold-release`` bound a monitor into the bench to measure the second result after each hold of every
sink against 512 cycles from the release. The fixed bench now samples that result itself, judges its offer
from the point of section 2.6 rather than its transfer from the release, with a bound of 4 cycles instead of
512, and fails when the run ends first, so the monitor checks nothing that the bench does not. It is retired
with its script and monitor; ``make hold-seeds`` takes over its running of extra seeds.

Open
====

- The hold of every sink begins on a CU boundary in every run of the bench, so the bench itself does not
  exercise the check's branch for a hold that begins after the held CU's result was taken. Only the probe
  above reaches it (22 runs pass, both faults fail), in the four-state simulator.
- The interface specification still sets no bound on the result's delay from the release itself, which
  follows the sinks' stalls; the bench bounds the offer from the point of section 2.6 with the drain latency
  of the specification, section 3.7.
