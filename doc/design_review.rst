======================================
Feodosia-RQT design review of the plan
======================================

1 Findings
==========

The architecture plan was reviewed before any design work against ordinary operation, limits, errors and mode
changes, and the budgets. Each finding was worked through a concrete case. The table below gives each failing
case, its severity, the fix now in the specification, and the test or run that covers it. Section 4 gives the
result of each test or run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Three 16x16 candidates are live at once (cost known about 200 cycles after the first sample), which is
       192 level words for a 128-word memory, so the result can name one mode while the levels carry another.
     - High
     - Reconstruction and level memories form two pools of 24 quadrant slots with one slot map; the drain reads
       the winner through the map (specification, section 5.2).
     - Bench run ``test=edges`` with a CU whose candidate 1 root wins, checked bit for bit; RTL assertion in the
       sequencer that no slot of a live candidate or of the draining CU is written.
   * - R2
     - With the phases in sequence a three-candidate CU takes 900 to 1,028 cycles, against 1,024.
     - High
     - 4x4 TUs get their own path with register transposes, so quadrant 0 overlaps the root tail; the schedule
       model checks the budget before the RTL.
     - Schedule model figure, then ``FIGURE cu_cycles`` of bench run ``test=workload`` against the locked
       1,024.
   * - R3
     - With fixed addresses the column pass of one 16x16 TU reads a word that the next TU's row pass has
       already overwritten.
     - Medium
     - Each 8x8 or 16x16 TU writes a transpose memory in the order in which the previous TU reads it.
     - Assertion in both transforms that no unread word is overwritten, run on ``test=workload``; a CU whose
       first root TU wins in ``test=edges``.
   * - R4
     - Gate enables from registers that start at 0 keep gated flops from taking their synchronous reset.
     - High
     - Every gate enable is forced on while its domain's synchronized reset is asserted; configuration
       registers and the FIFO read side are gated on the FIFO holding an entry.
     - Gate-level simulation from random starts (sign-off check ``gatesim``), the four-state reset check, and
       ``test=idle``, which writes and reads back all 64 rate entries.
   * - R5
     - A reset of one domain leaves the crossing half cleared: a read just before ``rst_n`` falls is lost, a
       write just after it rises is dropped, a short pulse replays stale writes.
     - High
     - A reset of either domain clears both FIFO sides through a four-phase handshake; every read gets exactly
       one response (interface specification, section 5.3).
     - Bench run ``test=ring_window`` and the crossing unit test.
   * - R6
     - Lambda at QP 51 needs 21 bits, and a lambda written as two packets can be sampled half updated.
     - Medium
     - Lambda is 24 bits in two registers; the high-half write commits both.
     - ``test=edges`` at QP 51 with full lambda; ``test=ring_traffic`` rewrites lambda across CU starts.
   * - R7
     - After a core reset in mid-row the CTU column restarts at 0 and the next CU reads wrong neighbours.
     - Medium
     - The source resumes at a picture start; a first descriptor that is not a picture start sets a sticky
       status bit.
     - ``test=core_reset``, both cases.
   * - R8
     - A logic-free south band of 20 um leaves the rest of the core at 66 to 76% after scan and repair.
     - Medium
     - The band excludes macros only; logic may be placed there.
     - Placed density by region after the first global placement of the scan netlist (floorplan check).
   * - R9
     - Sign-off adds the stated memory power to the Liberty power, up to 2.9 mW a clock pin, so ungated memories
       draw about 47 mW before the stated figures.
     - Medium
     - Memory clocks are gated by access; the grid over each memory is sized for the sum.
     - ``signoff run --only power,ir`` on the first routed database.
   * - R10
     - A partial load fed back to back is busy about half its cycles, so its power is 46 to 65% of full load.
     - Medium
     - The partial run takes CUs at the workload run's CU rate.
     - The three standard-cell power figures from ``test=workload``, ``test=partial`` and ``test=idle``.
   * - R11
     - With ``scan_en`` held at 1 the timer passes no edge through the clock gates, so shift hold is not
       repaired in the flow.
     - Medium
     - The flow's SDC leaves ``scan_en`` free; only the sign-off SDC of ``shift`` holds it.
     - Hold of ``shift`` at the fast corner in ``signoff run --only slack`` on the first routed database.
   * - R12
     - At 8 lanes each transform pass needs two transpose memories, four in all where the memory set has two.
     - Medium
     - The lane count stays at 4; if the cell count is off the plan, the planned size is corrected.
     - Cell count of the first synthesis against the planned 52,000.

2 Findings on the specification's changes
=========================================

The specification changed the plan in five ways: a separate leaf path for 4x4 TUs sharing the quantizer,
dequantizer and reconstruction with the block path, the block path's prediction held in its pool slots,
a credit-based block input of the inverse transform, column-group-major coefficient order, and the slot
layouts. These changes were reviewed in the same way, against the requirements, the plan and the
specification only, by working concrete cases and re-running the schedule model with the original buffer's
read port and the credit depth added. The findings are in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R13
     - Read literally, the slot rule frees no loser before the CU decision. With three candidates the roots
       hold 12 slots and each quadrant 6 more, so quadrant 3 finds 2 free slots where it needs 6, and the
       engine deadlocks. The stated bound of 22 is also short by one.
     - High
     - Losers are freed at each quadrant decision and as soon as two 16x16 costs are known; the bound is 23
       (specification, section 5.2).
     - Sequencer assertion on slot writes; ``test=workload`` and ``test=stalls`` with sinks held.
   * - R14
     - Unit gates keyed only on a pending CU lose original samples offered before their descriptor, stop a
       drain whose sink resumes after the last CU, and stop ``CU_COUNT`` while the ring is quiet.
     - Medium
     - Each unit gate has its own enable, and event registers are enabled by their events (section 6.3).
     - ``test=stalls`` (samples ahead of the descriptor, sinks released after the last CU) and ``CU_COUNT``
       reads in ``test=idle``.
   * - R15
     - A 26-cycle assertion from one sibling's first beat to the next sibling's first beat fires in normal
       traffic, because the shared leaf predictor can be busy with another candidate's first TU (28 cycles in
       the schedule model's quadrant 2).
     - Medium
     - The assertion holds the requirement's definition: edge samples reach the predictor's inputs within 26
       cycles; the wait for the shared predictor is reported apart (section 4.2).
     - RTL assertion in every bench run.
   * - R16
     - A corner register captured when the above word is read is overwritten before the CU's own later TUs
       use it (a CU at zindex 1 in mode 18 would predict 16 wrong samples).
     - Medium
     - The corner register of a row is written at the CU decision (section 5.3).
     - ``test=workload`` and ``test=edges`` bit for bit; the model's decoder-side rebuild of every vector CU.
   * - R17
     - The transpose addressing rule of R3 was not stated in the specification, and as worded it gives an 8x8
       TU after a 16x16 only 16 of 64 addresses.
     - Medium
     - Section 5.1 states the rule that the transforms use.
     - Transform assertions on every bench run.
   * - R18
     - The 769-cycle schedule leaves out the original buffer's read port (97 contended cycles a CU) and the
       credit depth; with both modelled a CU takes up to 943 cycles.
     - Medium
     - Port priority leaf front, then block feeder, then block front; the credit depth is stated; the RTL's own
       figure replaces the model's.
     - ``FIGURE cu_cycles`` in ``test=workload``.
   * - R19
     - A leaf reconstruction write and a block prediction write can meet on one reconstruction memory, and
       the block feeder and the drain on its read port, with no stated winner while the leaf path cannot
       wait.
     - Low
     - Reconstruction writes win over prediction writes, the feeder wins over the drain (section 5.2).
     - Memory wrapper assertions on every bench run.
   * - R20
     - The ring specification cited the wrong section for a full FIFO, bounded the response time without an
       empty slot, and made the data ports wait for the crossing handshake while the ring is held in reset.
     - Low
     - Interface specification sections 4.2, 5.1 and 5.3 corrected.
     - ``test=ring_window`` and ``test=ring_reset``.

What the review checked and found sound: the leaf loop table's sum, block beats' share of the merges (leaves
take 12 of every 26 cycles), the column-group order through both transforms, the slot geometry, the pool
under stalled sinks once R13 is fixed (peak 18 in sustained traffic), the neighbour availability of all 16
z-indices, the edge registers against every reference inside the CU, the arithmetic widths, the TU handle
count (at most 6 block TUs and the leaves in flight), the level memory's single writer, the line buffer's
three accesses a CU, the original double buffer's lifetime, the modes with one candidate and with depth 2
off, and the pin counts of the south (218) and west (103) edges.

3 Findings of a second review of the plan
==========================================

A second reading of the plan against the requirements worked three more cases through it (R21 to R23). Each
was then tested on the design as it stood. Two more cases (R24, R25) were found in the RTL while the
crossings were listed for sign-off. The table below gives them in the same form as sections 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R21
     - A ring reset alone returns the ring's request pointer to zero on the same ring edge that drops its
       handshake flag. The two cross through separate synchronizers, and the core can see the old pointer
       for up to two cycles after the flag. If the core side reopens in that time, it takes the FIFO as
       non-empty and executes old requests again, such as an old ``RATE`` write, which no reset repairs.
     - High
     - The core side stays cleared for three ``clk`` cycles after the handshake (specification, section
       6.2). The ring side needs no change, since the core's pointers reach it within the ring cycle that
       its acknowledge adds.
     - Crossing unit bench with synchronizers that add 0 to 2 cycles to each bit's change (``make
       unit-ring-jitter``): ring resets alone at every pointer value, with old and new values of one rate
       entry, and core resets with reads in flight.
   * - R22
     - With one sink held for more than two CU times, a sequencer built to the plan's bound of 22 slots can
       start a third CU while one decided CU waits in the drain and another waits for it, which needs 26 of
       24 slots.
     - High
     - A decision waits until the drain has read the previous winner, and the next CU starts only after
       the decision. The bound is 23, and each allocation waits for a free slot (section 5.2).
     - ``test=stalls`` seed 1 holds each sink and all three for 2,500 cycles with CUs waiting; the sequencer
       asserts the peak of 23 slots.
   * - R23
     - Candidate enables in ``CTRL`` and the unused mode values of a descriptor can together leave a CU
       with no candidate. The final decision then never comes, or the CU is dropped, and the output streams
       lose alignment.
     - Medium
     - Candidate 0 is evaluated in DC when no candidate is left, and ``CTRL`` returns to 0x001F at a core
       reset (interface specification, sections 2.1 and 5.1).
     - ``test=edges`` with every pattern of enables against descriptors whose modes sit only in disabled
       slots; ``test=core_reset`` with CUs after a reset that depend on the reset value of ``CTRL``.
   * - R24
     - Found while listing the crossings. The ring node loads ``ring_out_data`` from the response FIFO's head
       word in every empty ring slot, also while the core writes that word on ``clk``, so the register can
       sample a changing word. ``ring_out_valid`` is 0 then and no reader takes the data, but the load is
       not qualified by the synchronized pointer.
     - Low
     - The register takes the head word only when a response leaves and the synchronized write pointer
       shows its entry full, and an empty slot that the node does not fill keeps its own data (commit
       3b65785, an RTL change after the freeze; specification, section 6.2).
     - Output check in both crossing unit benches (``make unit-ring``, ``make unit-ring-jitter``), with
       random data in empty slots: ``ring_out_data`` takes only the slot's own packet, the packet passed
       on, a refused read's error response, or a response in a slot that the node fills.
   * - R25
     - Found in the same way. The configuration registers' clock gates take their enables from the request
       word in the cycle that the request is taken, not from a register a cycle ahead as section 6.3 asks.
     - Low
     - None in the RTL. The word has settled at the gates more than one ``clk`` cycle before the first edge
       that can take it and holds until 20 ns after its pop, and every enable formed from it includes the
       synchronized valid. An enable registered a cycle ahead would keep the same crossing path and delay
       each write behind the read that follows it (specification, section 6.2).
     - Request word check in both crossing unit benches: every word unchanged from its write to its pop,
       and first offered three or more ``clk`` edges after its write. ``tests/unit/ring/run_faults.sh``
       runs it on two faulty copies of the FIFO. The path's slack against the crossing bound at the slow
       corner, on the next routed layout.

4 Results
=========

The table below gives what each test or run has shown so far. Bench figures are from the whole sign-off run
signoff_full_1, in which all bench runs passed. Layout figures name their run in ``runs/``.

====== =================================================================================================
Item   Result
====== =================================================================================================
R1     ``test=edges`` passes bit for bit, with the CU whose candidate 1 root wins; the sequencer's slot
       assertion held in every run
R2     ``FIGURE cu_cycles 865`` in ``test=workload``, against 1,024; the schedule model gives 769
R3     The transpose assertions held in every run, including back-to-back 16x16 TUs in ``test=workload``
R4     ``test=idle`` passes with all 64 rate entries written and read back. Every bench run passes on the
       synthesized and the final netlist from three random starts and from all ones (gatesim, run
       signoff_full_1), and the four-state check of the final netlist finds no control output unknown
       after reset (``make xstate-check``, route_full_5)
R5     ``test=ring_window`` passes, and the crossing's unit test passes over 4 seeds of 40 trials
R6     ``test=edges`` passes at QP 51 with a 21-bit lambda; ``test=ring_traffic`` passes with six lambda
       races across CU starts, each CU matching the old or the new lambda
R7     ``test=core_reset`` passes: a reset that resumes at a picture start compares bit for bit, and one
       that resumes mid-row reads back ``STATUS`` bit 0 set
R8     The floorplan check of route_full_5 at the fixed outline: starting utilization 53.3%, placed 59.3%,
       density 45 to 58% in the south band and 45 to 61% elsewhere, no macro in the band
R9     Run signoff_full_1: static drop 2.858% (20.0 mV) on VDD, worst at the east memory stack, with the
       memories at 28.7 mW of which the stated figures give 16.5 mW; power and IR checks pass
R10    ``test=partial`` takes CUs at the workload's interval (867 cycles). Standard-cell power of the final
       netlist at the typical corner: 26.27 mW at full load, 11.13 mW (42.4%) at partial load and 2.44 mW
       (9.3%) idle (``make power-loads``, route_full_5)
R11    Run route_full_2 missed shift hold by 94.9 ps at the scan inputs, which the flow's constraints had
       left free of hold; with their minimum delays added, shift hold at the fast corner is met at
       sign-off with +8.5 ps in route_full_4 and +4.8 ps in signoff_full_1
R12    First synthesis of the full RTL: 120,388 cells (232% of 52,000, run place_full_1); the planned size
       is corrected in the specification, section 9
R13    The slot assertion held in every run, including ``test=stalls`` with each sink held alone
R14    ``test=stalls`` passes on three seeds; original samples ahead of their descriptor and a sink released
       after the last CU are not yet a separate check
R15    The leaf-loop assertion held in every run
R16    ``test=workload`` and ``test=edges`` pass bit for bit, and the model rebuilds every vector CU
       decoder-side
R17    Specification section 5.1 states the addressing; the transforms' assertions held in every run
R18    865 cycles measured, 15% under the bound
R19    The memory wrappers' same-address assertion held in every run
R20    ``test=ring_window`` and ``test=ring_reset`` pass with the corrected windows
R21    The jitter bench failed on all 16 seeds with the bridge of commit 04047f6 (seed 7: pointer at 5,
       four requests executed twice and the rate entry left at its old value) and passes on all 16 with the
       fix of commit 7b047e7. Core resets gave no stale response with either bridge
R22    Passed at commit fc72400 with no assertion fired; after the hold of all three sinks the next result
       came 94 cycles after release, so the following CU was decided during the hold
R23    Passed at commit fc72400: every such CU gives candidate 0 in DC, bit for bit with the model, and the
       CUs after a core reset follow ``CTRL`` at 0x001F
R24    The output check failed on every seed with the frozen RTL (bench of commit 3882664, RTL of 7b047e7):
       4 of 4 seeds of ``make unit-ring`` and 16 of 16 of ``make unit-ring-jitter``, in every empty slot
       left empty, and in 520 to 574 of them a seed ``ring_out_data`` took a response word that the core
       had written in the same ring cycle. With commit 3b65785 all 20 seeds pass, with the same reset
       windows and read latency (4 to 5 ring cycles) as before on every seed, and ``make signoff-bench``
       passes 15 of 15 items with ``FIGURE cu_cycles 865``
R25    Kept as designed. The request word check held on all 20 seeds with both RTL versions, the first word
       offered 3 ``clk`` edges after its write on every seed. It fails on both faulty FIFOs: one that never
       fills rewrites entry 0 before its pop, and one whose read side skips the pointer's synchronizer
       offers a word 1 edge after its write. The path has 358.1 ps of slack against its 943 ps bound in
       ``func`` at SS on the final layout, and the slack check passed in signoff_full_4 (specification,
       section 6.2)
====== =================================================================================================

5 Concurrent requests
=====================

The interface specification was read on its own for every case in which two requests meet on one register,
buffer or port. Each case then got its outcome in the interface specification, section 6, was compared with
the reference model, and got a directed test where none covered it. The table below gives each case with its
outcome's section, the model's treatment, the test and its check, and the result. Results are from the bench
check of the sign-off command (``signoff run --only design,bench``) on the committed RTL with the tests of
this section, in which all 11 bench runs passed (RTL simulation 20 s of the 40 s allowed).

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 34 16

   * - Case
     - Outcome (interface specification)
     - Model
     - Test and check
     - Result
   * - A write and a read of one register in consecutive slots, either order
     - Section 3.2
     - Registers applied in operation order
     - ``test=idle``: read, write, read of one ``RATE`` entry back to back must give the old, then the new
       value. Every run: each read is compared with the writes driven before it
     - Pass
   * - Two writes to one register before either is executed
     - Section 3.2
     - As above
     - ``test=idle``: ``CTRL`` and a ``RATE`` entry each written twice in consecutive slots, then read
     - Pass
   * - A read while a write to the same register crosses
     - Section 3.2
     - As above
     - Every run: a read follows its group of writes in the next slot
     - Pass
   * - ``CTRL`` or lambda written between a CU's descriptor and its start
     - Section 3.2
     - Values in force at the CU start
     - ``test=core_reset``: descriptor taken, samples held, ``CTRL`` 0x05 and a new lambda written and
       confirmed, samples released. The CU must match the new values bit for bit (its result differs
       under the old ones)
     - Pass
   * - ``CTRL`` or ``LAMBDA_HI`` executed in a CU's start cycle
     - Section 3.2
     - Old and new record of the CU
     - ``test=ring_traffic``: six lambda races, each CU all old or all new in every stream. The start
       cycle itself is not aimed at, since the ring cannot place a write on a given ``clk`` cycle
     - Pass, the exact cycle untested
   * - ``LAMBDA_LO`` alone around a CU start
     - Section 3.1
     - Staged low half
     - ``test=ring_traffic``: staged garbage low halves replaced before ``LAMBDA_HI``, around CU starts
     - Pass
   * - ``RATE`` written while a CU is costed
     - Section 3.2
     - Every tree of the CU's candidates with its own words (new)
     - ``test=ring_traffic``: two ``RATE`` races. The result must name one of the CU's 51 trees, and its
       levels and reconstruction must be that tree's. The check fails on tree records with one level bit
       flipped
     - Pass. One CU reported a tree that neither table gives (below)
   * - ``GATE`` written while CUs run
     - Section 3.3
     - No effect on function
     - ``test=ring_traffic`` and ``test=ring_reset``: random ``GATE`` writes in traffic, CUs bit for bit
     - Pass
   * - ``STATUS`` bit 1 or ``CU_COUNT`` read as it changes
     - Section 3.2
     - Not modelled (timing)
     - ``test=ring_traffic`` and ``test=ring_reset``: each read lies between the port events before and
       after it
     - Pass
   * - ``STATUS`` bit 0 cleared in the cycle that sets it
     - Section 3.2
     - Not modelled (timing)
     - None. The cycle cannot be aimed at from the ports, and a clear just before the set reads back the
       same. The RTL gives the set priority
     - Not tested
   * - Writes to ``CU_COUNT``, ``STATUS`` bit 1 and unmapped addresses
     - Section 3.1
     - Ignored, error on read
     - ``test=idle`` directed, ``test=ring_traffic`` random
     - Pass
   * - A response ready while slots are full, and the slot of a consumed request
     - Section 4.1
     - Not modelled (ring)
     - Every run: the slot of each consumed request leaves empty, responses only in empty slots and never
       past one
     - Pass
   * - A read while four reads wait
     - Section 4.2
     - Not modelled (ring)
     - ``test=ring_traffic`` and ``test=ring_reset``: bursts of six reads, those refused checked in their
       own slot
     - Pass
   * - A request that finds the request FIFO full
     - Section 4.2
     - Not modelled (ring)
     - ``test=idle``: ``clk`` stopped, six writes and a read. Writes 1 to 4 applied, 5 and 6 dropped, the
       read answered with an error
     - Pass. Fails on two faulty RTL copies (below)
   * - Ring requests from the fall of ``rst_n`` to edge 7 after its rise
     - Section 5.3
     - Core reset keeps lambda and ``RATE``
     - ``test=ring_window``: nine pulses, writes in the first ring cycles after the rise
     - Pass
   * - A core reset with read responses in flight
     - Section 5.3
     - Not modelled (ring)
     - ``test=ring_window``: reads two, one and no ring cycles before the fall, each with one response
     - Pass
   * - Ring requests around the fall of ``ring_rst_n``
     - Section 5.2
     - Not modelled (ring)
     - ``test=ring_window``: writes taken at edges -2 to 2 (applied up to edge 0, seen dropped from
       edge 1), reads at edges -5 to -2 (data leaving at edges -1, 0 and 1, the last unanswered)
     - Pass. Fails on two faulty RTL copies (below)
   * - Ring requests in the first cycles after ``ring_rst_n`` rises
     - Section 5.3
     - Not modelled (ring)
     - ``test=ring_reset``: reads at edges 1 to 4 and 7 after three resets in traffic. ``test=ring_window``:
       writes at edges 0 and 1 ignored, at edge 6 applied
     - Pass
   * - A ring reset while requests wait in the request FIFO
     - Section 5.2
     - Not modelled (ring)
     - ``test=idle``: ``clk`` stopped, two writes and a read in the FIFO, ring reset, ``clk`` restarted.
       Both writes dropped, the read unanswered
     - Pass
   * - A core reset while the ring is held in reset
     - Section 5.1
     - Not modelled (ring)
     - ``test=ring_window``: data ports ready 2 cycles after ``rst_n`` rises
     - Pass
   * - A descriptor and samples offered during a core reset
     - Section 5.1
     - First CU after the reset
     - ``test=core_reset``: a CU offered 19 cycles before ``rst_n`` rises. No ready in reset, and the CU
       matches bit for bit
     - Pass
   * - Descriptors back to back while sinks stall
     - Section 2.6
     - Not modelled (timing)
     - Every run: descriptors taken at most three ahead of the results, original transfers at most 32 times
       that. ``test=stalls`` seed 1 must reach the limit
     - Pass, limit reached in all three stall runs. Fails on two faulty RTL copies (below)
   * - Sinks that stall at different times
     - Section 2.6
     - Each stream in CU order
     - ``test=stalls`` seeds 1 to 3, seed 1 holding each sink alone
     - Pass
   * - A second reset while the first handshake completes
     - Section 5.3
     - Not modelled (ring)
     - ``test=ring_window``, cases 7 and 8
     - Pass

Two outcomes of this section are not what a user would expect, although the RTL matches the interface
specification. A ``RATE`` write during a CU changes the table between one TU's cost and the next, so the CU can
report a tree that is cheapest under neither table. In ``test=ring_traffic`` CU 30 reports candidate 0's
16x16 TU (result 0x0007), where the old table chooses 0x0D48 and the new one 0x0B48. ``CTRL`` and lambda are
taken at the CU start, which no port shows, so a source that binds a change to one CU must hold that CU's
descriptor or samples until the result of the CU before it.

Every check added here was seen to fail on a bad input. The tree check fails on tree records with one level
bit flipped. The ring fall, request FIFO and descriptor limit checks were run on copies of the RTL of commit
e588676 with one line changed each, built in the simulator of the sign-off bench check with unknowns started
at random values, and run with the same arguments. The table below gives each faulty copy with its run and
the first message of the check. Each run failed, and the same three runs on the unchanged RTL pass.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Check
     - Faulty copy
     - Run
     - Message of the check
   * - Ring fall
     - Ring reset asserted two ring cycles late, released on time
     - ``test=ring_window``
     - Writes at edges -2 to 2 applied 11111, ``a write taken at edge 2 of the fall was applied``; the read
       response at edge 2 fails the ring model's check, ``ring_out_valid while the ring node is in reset``
   * - Ring fall
     - Ring reset asserted straight from the port, released through the synchronizer
     - ``test=ring_window``
     - Writes applied 10000, ``a write taken at edge 0 of the fall or earlier was not applied``. The reads
       get data at edge -1 only, which section 5.2 of the interface specification allows
   * - Request FIFO full
     - A read that finds the request FIFO full tracked as forwarded
     - ``test=idle``
     - ``a read behind four requests got no response, not an error response``
   * - Request FIFO full
     - Crossing FIFOs that never fill, so a fifth request overwrites the first
     - ``test=idle``
     - ``a read behind four requests got no response, not an error response``, then every read-back of
       the six writes fails
   * - Descriptor limit
     - A descriptor taken only into an empty queue
     - ``test=stalls`` seed 1
     - ``descriptors ran at most 2 ahead of the results, so the limit of three was not reached``
   * - Descriptor limit
     - A CU decided while the result before it waits
     - ``test=stalls`` seed 1
     - ``7 descriptors taken with 3 results sent since the reset, more than three ahead``, with the original
       transfer limit failing beside it

The fall test's own bound on a read response, edge 2, cannot fail by itself. The ring model stops waiting for
reads at the fourth ring edge of a reset and fails any response that leaves from edge 2 on, so a late response
is caught by the ring model's check first, as in the first row.

6 Findings for the 1.20 GHz speed grade
=======================================

The 833 ps grade keeps the RTL of release 1.1 but for the gating of the drain's valids in reset (R31). Every
path that failed at 833 ps closes by threshold voltage and sizing (run study_833_1), so no register stage was
added, no logic moved between stages and no loop got a cycle. The cases below were worked through the plan at
the new clock ratio, 12.0 ``clk`` cycles to a ring cycle against 10.6 at 943 ps. One finding (R30) came from
the bench at the new period, and one (R31) from the bench's stream sinks once they checked the first cycle of
the synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R26
     - A CU that starts while the leaf loop of the CU before it is still in flight, if a stage were added in
       the loop or logic moved across its registers.
     - None
     - No stage added or moved. The loop keeps its 26 cycles and the RTL assertion that holds them, and its
       paths close at 833 ps by threshold voltage (383 of the 1,259 failing endpoints lay in it).
     - Every bench run at 833 ps with the loop assertion; ``test=workload`` gives the interval in cycles.
   * - R27
     - Back-pressure at a merge point (quantizer or reconstruction input) whose stages changed.
     - None
     - No merge point changed.
     - ``test=stalls`` seeds 1 to 3 at 833 ps, with random stalls on every port and each sink held.
   * - R28
     - A ``RATE``, ``CTRL`` or ``LAMBDA_HI`` write executed in a CU's start cycle, now that a ring cycle is
       12 ``clk`` cycles and a write lands on other core cycles than at 943 ps.
     - None
     - None. Lambda, ``CTRL`` and the rate table are sampled at a CU's start in any clock ratio
       (interface specification, section 6).
     - ``test=ring_traffic`` (lambda rewritten across CU starts), ``test=core_reset`` (``CTRL`` and lambda
       between a descriptor and its CU's start) and ``test=idle`` (``RATE`` written and read back to back),
       at 833 ps.
   * - R29
     - The ring crossing at the new ratio: a request word that reaches the configuration gates late, or a
       request FIFO that fills while ``clk`` runs.
     - None
     - The crossing bound is one ``clk`` period, now 833 ps, and the first ``clk`` edge that can take a
       word comes more than two cycles (1,666 ps) after its write (specification, section 6.2). Four
       request entries cover a ring cycle of 12 ``clk`` cycles with more room than at 943 ps.
     - ``make unit-ring`` and ``make unit-ring-jitter`` (path difference of one 833 ps period); the ring
       runs of the bench; the crossing paths' slack in the sign-off run.
   * - R30
     - Found by the bench at 833 ps. In ``test=stalls`` seed 1 the hold of all three sinks starts with every
       stream on a CU boundary. The bench's loop after the release then ends when the held CU is out on
       every stream, and the result of the CU behind it, which can leave only after the held CU's last
       words, is never sampled, so the run fails although that result comes 479 cycles after the release.
     - Low
     - None in the RTL, which keeps the drain rule of the interface specification, section 2.6. The bench's
       check is fixed: after the hold of every sink it waits for the offer of the result behind the held CU
       however long the sinks take, and judges it from the point at which section 2.6 first allows that
       CU's decision, within the drain's latency of 4 cycles (specification, sections 3.7 and 10.2). The
       result stream must have a transfer waiting at the end of that hold only when the held CU's result
       was not taken before it (run bench_hold_3).
     - Run ``test=stalls,seed=1`` in both simulators at 833 and 943 ps; ``make hold-seeds`` at seeds 1 to
       31 at both periods; the sign-off faults ``tests/faults/search_after_drain.patch`` and
       ``tests/faults/late_offer.patch``, which that run must fail; the probe
       ``tests/probes/off_boundary_hold.patch``, which begins that hold off a CU boundary.
   * - R31
     - Found by the bench once its stream sinks checked quiet ports from the third ``clk`` edge after
       ``rst_n`` falls, the first edge of the synchronized reset. The result, level and reconstruction valids
       came from the drain's offer register and queue counts, which the reset clears only at the next edge,
       so in the first cycle of the reset a ready sink took a word or a waiting result of a CU that the
       drain dropped at the same edge. At power-up the same came from the power-on state.
     - Medium
     - The three valids are gated by the synchronized core reset (specification, section 6.2), on a path
       with about 400 ps to spare, and the data ports make no transfer from the third edge after the fall
       (interface specification, section 5.1).
     - Run ``test=core_reset`` with the sinks' quiet ports from the third edge and a result waiting at its
       second core reset; the bench's check of all five handshake signals, unknown values failing, in every
       run, which shows power-up in the four-state simulator; the sign-off fault
       ``tests/faults/valid_in_reset.patch``, which that run must fail (run core_reset_1).

The results below are from the closure run signoff_full_11 at commit babd91b, with ``clk`` at 833 ps, on
the layout of route_833_5, which is that of route_833_3 with the functional ECO of R31. Items R26 to R29 gave
the same results in signoff_full_8, signoff_full_7 and signoff_full_6.

====== =================================================================================================
Item   Result
====== =================================================================================================
R26    Every bench run passes with the loop assertion, in the bench check and on the synthesized and
       final netlists, and ``test=workload`` gives 865 cycles a CU, as at 943 ps
R27    ``test=stalls`` seeds 1, 2 and 3 pass
R28    ``test=ring_traffic``, ``test=core_reset`` and ``test=idle`` pass bit for bit
R29    ``make unit-ring`` (4 seeds) and ``make unit-ring-jitter`` (16 seeds) pass; the ring runs of the
       bench pass with no error response but those the tests provoke (reads in a reset, reads beyond the
       four that may wait); the crossings check passes 9 of 9 and the slack check 36 of 36
R30    Run ``test=stalls,seed=1`` passes in the bench check and from all four starts of the gate-level runs
       on both netlists: the hold of every sink, released at cycle 15026 on a CU boundary, has its point at
       cycle 15382 and the result behind the held CU (CU 10) offered at 15386, 4 cycles after it, bound 4.
       Both sign-off faults fail the run (faults check). ``make hold-seeds`` passes at seeds 1 to 31 at 833
       and 943 ps, and the probe of a hold begun off a CU boundary passes at the same seeds and fails with
       both faults (run bench_hold_3). The earlier check failed the run at 833 ps in signoff_full_7
R31    Run ``test=core_reset`` passes in the bench check and from all four starts of the gate-level runs on
       both netlists, with a result waiting at its second core reset and the result sink ready at edge 3;
       the sign-off fault fails it at every core reset (faults check). Every run passes the check of quiet
       data ports in the four-state simulator at 833 and 943 ps, and with the old valids it fails at
       power-up and at every core reset (run core_reset_1). With the old valids the run failed the sign-off
       command's bench check at commit 89095cb (run core_reset_1)
====== =================================================================================================
