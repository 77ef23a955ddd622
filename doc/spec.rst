==========================
Feodosia-RQT specification
==========================

1 Overview
==========

Feodosia-RQT is the intra residual-quadtree search engine of one encoder core of the video transcoder. For
each 16x16 luma CU it takes up to three candidate intra modes from mode decision, evaluates every transform
tree of depth 0 to 2 (16x16, 8x8 and 4x4 TUs) for each mode, and returns the cheapest tree and mode with its
quantized levels and its reconstruction. Prediction, inverse transform and reconstruction are bit-exact to
HEVC Main 8-bit decoding.

The block is one flat level, ``rqt``, closed on ASAP7 at 1.20 GHz (833 ps) at SS, 0.63 V, 100 C with 5% OCV,
with hold also closed at FF. Release 1.1 is the 1.06 GHz grade (943 ps) of the same RTL, but for the gating of
the drain's valids by the core reset (design review R31). The block holds about 52,000 placed cells and ten
SRAM macros. Its ports, registers and ring protocol are specified in the Feodosia-RQT interface specification.

2 Targets
=========

The block is signed off against the targets below.

============================================ ==================================================
Target                                       Value
============================================ ==================================================
Core clock ``clk``                           833 ps, setup uncertainty 28 ps, hold 8 ps
Ring clock ``ring_clk``                      10 ns, asynchronous to ``clk``
Input delay, data ports                      377 ps
Output delay, data ports                     425 ps
Ring ports                                   5,000 ps, half the ring period
Shift mode                                   both clocks at 10 ns, ports at 5,000 ps
Crossings                                    833 ps at most, ``set_max_delay -ignore_clock_latency``
CU interval, three candidates                1,024 cycles at most
Scan                                         16 chains, 15 on ``clk`` and 1 on ``ring_clk``
Flops behind clock gates                     92% at least
SLVT cells                                   35% at most
Static IR drop                               3% of each rail
Idle and partial-load standard-cell power    15% and 45% of full load at most
Signal routing                               M1 to M7; M8 and M9 for power
============================================ ==================================================

3 Function
==========

This section defines every result bit for bit. The Python reference model (``model/``) implements it and is
the golden reference of the testbench.

3.1 Candidates and trees
------------------------

Each CU is evaluated for each enabled candidate ``c`` (interface specification, section 2.1) with its mode
``M(c)``. For each candidate two trees are built:

- the root tree, one 16x16 TU;
- the split tree, four 8x8 quadrants in z-order, each of which holds either one 8x8 TU or four 4x4 TUs.

All TUs of a candidate use that candidate's mode. A TU is predicted from the reconstruction of the CU's
neighbours and of the TUs of the same tree that precede it in z-order (section 3.2).

The split tree is built quadrant by quadrant. In quadrant ``q`` the 8x8 TU and the four 4x4 TUs are both
evaluated, each predicted from the kept reconstruction of quadrants 0 to ``q - 1``, the 4x4 TUs also from the
4x4 TUs before them in the quadrant. The quadrant keeps its 8x8 TU if ``cost(8x8) <= cost(4x4 a) + cost(4x4 b)
+ cost(4x4 c) + cost(4x4 d)``, else its 4x4 TUs. With depth 2 disabled the quadrant keeps its 8x8 TU without
evaluating 4x4 TUs. With depth 1 disabled no split tree is built.

The cost of the split tree is the sum of the kept costs of its quadrants. The winner is the tree of smallest
cost over all candidates and both trees. Among equal costs the root tree wins over a split tree, and then the
lower candidate index wins.

3.2 Reference samples
---------------------

Prediction follows HEVC (ITU-T H.265, subclause 8.4.4.2) for luma with 8-bit samples, with
``constrained_intra_pred_flag``, ``strong_intra_smoothing_enabled_flag`` and every range extension tool off.

A TU of size ``N`` at ``(x0, y0)`` in the CU uses ``p[-1][-1]``, ``p[x][-1]`` for ``x = 0 .. 2N - 1`` and
``p[-1][y]`` for ``y = 0 .. 2N - 1``. Availability is decided in units of four samples:

- A unit inside the CU is available if its 4x4 block precedes the TU's first 4x4 block in z-scan order within
  the CU.
- A unit outside the CU belongs to one of the five neighbouring CUs: left, above, above left, above right and
  below left. Their availability follows from the descriptor (``cx``, ``cy``, the four edge flags):

  ============= ===================================================================================
  Neighbour     Available when
  ============= ===================================================================================
  left          ``left`` is 0
  above         ``top`` is 0
  above left    ``left`` and ``top`` are 0
  above right   ``top`` and ``right`` are 0, and ``cy`` is 0, or ``cx < 3`` and the CU
                ``(cx + 1, cy - 1)`` precedes this CU in the CTU's z-order
  below left    ``left`` and ``bottom`` are 0, and ``cx`` is 0 and ``cy < 3``, or ``cx > 0``, ``cy < 3`` and
                the CU ``(cx - 1, cy + 1)`` precedes this CU in the CTU's z-order
  ============= ===================================================================================

- A unit right of the CU below its top row, or below the CU right of its left column, is unavailable.

Unavailable samples are substituted as in subclause 8.4.4.2.2, and the [1 2 1] filter of subclause 8.4.4.2.3
applies when ``N`` is 8 or 16, the mode is not DC, and ``min(|mode - 26|, |mode - 10|)`` exceeds 7 (``N`` = 8) or
1 (``N`` = 16). Planar (mode 0) is filtered at both sizes. The 4x4 TUs are never filtered.

Samples inside the CU are those of the reconstruction that the tree being built holds at that point. Samples
outside the CU are the final reconstruction of the neighbouring CUs, as chosen by their own decisions.

3.3 Prediction
--------------

Planar, DC and angular prediction follow subclauses 8.4.4.2.4 to 8.4.4.2.6, including the DC edge filter and
the mode 10 and mode 26 boundary filters, which apply at every size here (``N`` < 32, luma,
``disableIntraBoundaryFilter`` 0).

3.4 Forward transform and quantization
--------------------------------------

The residual is ``r[y][x] = orig[y][x] - pred[y][x]``. The forward transform uses the HEVC integer matrices
(``A``), the 4x4 DST matrix for 4x4 TUs and the DCT matrices for 8x8 and 16x16 TUs:

- rows first: ``e[y][u] = (sum over x of A[u][x] r[y][x] + 2^(s1 - 1)) >> s1`` with ``s1 = log2(N) - 1``;
- then columns: ``c[v][u] = (sum over y of A[v][y] e[y][u] + 2^(s2 - 1)) >> s2`` with ``s2 = log2(N) + 6``.

All intermediate values fit 16 bits in two's complement for 8-bit residuals, and no clipping is applied.

A level is ``l = sign(c) x min(32767, (|c| x Q[qp mod 6] + f) >> b)`` with ``Q = {26214, 23302, 20560, 18396,
16384, 14564}``, ``b = 21 + floor(qp / 6) - log2(N)`` and ``f = 171 x 2^(b - 9)``, so the rounding offset is
171/512.

3.5 Rate, distortion and cost
-----------------------------

The rate of a TU in Q4 bits is ``R = sum over its N x N levels of RATE[min(|l|, 63)]``, with ``RATE`` the
64-entry table of 12-bit entries in the configuration registers. The rate table is read live (interface
specification, section 3.1).

The distortion of a TU is ``D = sum of (orig - rec)^2`` over its samples, with ``rec`` its reconstruction.

The cost of a TU is ``D + ((lambda x R + 2048) >> 12)`` with lambda the 24-bit Q8 value sampled at the start
of the CU. Costs of trees are sums of TU costs. All sums are exact; the largest tree cost is below 2^38.

3.6 Dequantization, inverse transform and reconstruction
---------------------------------------------------------

Dequantization follows subclause 8.6.3 with flat scaling (``m`` = 16): ``d = Clip3(-32768, 32767,
((l x 16 x S[qp mod 6] << floor(qp / 6)) + 2^(k - 1)) >> k)`` with ``S = {40, 45, 51, 57, 64, 72}`` and
``k = log2(N) + 3``.

The inverse transform follows subclause 8.6.4.2: columns first, ``g = Clip3(-32768, 32767, (sum + 64) >> 7)``,
then rows, ``res = (sum + 2048) >> 12``. Reconstruction is ``rec = Clip3(0, 255, pred + res)``.

3.7 Outputs
-----------

The levels and the reconstruction of the winning tree leave as the interface specification, sections 2.4 and
2.5, states. After the decision the bottom row of the winner's reconstruction becomes the line-buffer word of
the CU's column, and its right column becomes the CTU column buffer entry of its row (section 5.3).

The output drain takes a CU's decision only when the previous result has been taken and every level and
reconstruction word of the previous winner has been read into its queues, which hold three transfers of each
stream (interface specification, section 2.6). Its latency, as the RTL of ``out_drain`` has it: a queue entry
freed by a transfer at a clock edge is refilled by a read issued at the next edge and written at the edge
after; at the following edge, with the last words written, the drain releases the winner's slots; a decision
that is waiting is taken at the edge after that, and its result is offered from that edge. A decision that is
waiting when the previous result is taken, with the previous words already in the queues, is taken at the next
edge. The result of a CU whose search has finished is therefore offered at most 4 cycles after the latest of
the previous CU's result, 61st level transfer and 61st reconstruction transfer taken. No other read of the
level and reconstruction memories delays the drain then, since the next CU starts only after that decision
(section 5.2). The testbench checks this bound after its hold of every sink (section 10.2).

4 Micro-architecture
====================

4.1 Units
---------

The datapath moves four samples or four coefficients a cycle (``LANES`` = 4). A beat is one such group with
its tag. The units are listed below, with the module that implements each.

====================== ================= ============================================================
Unit                   Module            Function
====================== ================= ============================================================
Input stage            ``rqt_input``     Descriptor queue, original double buffer fill, CTU column
Neighbour store        ``nbr_store``     Line buffer, CTU column buffer, corners, edge registers of
                                         each candidate, gathering and availability of references
Reference builders     ``ref_build``     Substitution and [1 2 1] filter; one for 4x4 TUs, one for
                                         8x8 and 16x16 TUs
Predictors             ``intra_pred``    Planar, DC, angular; one for 4x4 TUs, one for 8x8 and 16x16
Forward transform      ``fwd_xform``     4x4 DST path with register transposes; 8x8 and 16x16 DCT
                                         path through ``u_fwd_tp``
Quantizer              ``quant_rate``    Levels and rate, shared by both paths
Dequantizer            ``dequant``       Scaling and clipping, shared by both paths
Inverse transform      ``inv_xform``     4x4 DST path with register transposes; 8x8 and 16x16 path
                                         through ``u_inv_tp``
Reconstruction         ``recon_ssd``     Prediction plus residual, clip, SSD, shared by both paths
Cost and decisions     ``cost_merge``    TU costs, quadrant, tree and CU decisions, tie rules
Sequencer              ``zorder_seq``    TU issue, slot pools, interlocks
Output drain           ``out_drain``     Result, levels and reconstruction of the winner
Ring node              ``ring_node``     Ring protocol in the ``ring_clk`` domain
Configuration          ``cfg_regs``      Core registers, lambda, rate table
====================== ================= ============================================================

The wrappers ``mem_line``, ``mem_regfile`` and ``mem_level`` hold the macros, ``clock_gate`` holds the
``ICGx1_ASAP7_75t_R`` cell, ``synchronizer`` holds the two-flop synchronizers, and ``async_fifo`` and
``reset_bridge`` carry the crossing.

4.2 Two paths
-------------

The 4x4 TUs run on the leaf path, which has its own reference builder, predictor and DST stages and never
stalls. The 8x8 and 16x16 TUs run on the block path, which has its own reference builder, predictor and DCT
stages, and is flow-controlled by valid/ready from its predictor to its reconstruction. The two paths share the
quantizer, the dequantizer and the reconstruction stage. At each of the two merge points (quantizer input and
reconstruction input) a leaf beat always wins, and a block beat waits.

The leaf loop runs from a 4x4 TU's first predicted beat to its last reconstructed row reaching the edge
registers, and on through the next TU's gather, reference build and first predicted beat. Its edge samples
reach the leaf predictor's inputs at most 26 cycles after its first predicted beat, which an RTL assertion
holds. A sibling that then finds the shared leaf predictor busy with another candidate's TU waits for it, and
that wait is not part of the loop. The budget of each stage is given in the table below, in cycles from the
first beat entering the stage to the first beat leaving it.

======================================= ======
Stage                                   Cycles
======================================= ======
Residual                                1
Forward DST, rows then columns          6
Quantizer                               2
Dequantizer                             2
Inverse DST, columns then rows          6
Reconstruction                          1
Last row (three beats after the first)  3
Edge write, gather, reference, predict  5
Total                                   26
======================================= ======

4.3 Beats and tags
------------------

Prediction, residual and reconstruction beats run in raster order within a TU. Beat ``b`` of an N x N TU holds
row ``y = b / (N / 4)`` and columns ``4k`` to ``4k + 3`` with ``k = b mod (N / 4)``; lane ``i`` is column
``4k + i``.

Coefficient beats (forward transform output, levels, dequantized values) of a 4x4 TU run by rows ``v`` = 0 to 3.
Those of 8x8 and 16x16 TUs run in column-group order: for ``k`` = 0 to ``N/4 - 1``, rows ``v`` = 0 to ``N - 1``.
Beat ``(v, k)`` holds coefficients ``(v, 4k)`` to ``(v, 4k + 3)``. The inverse transform takes its input in
that order, so the column pass of the inverse needs no transpose memory.

Every beat carries a tag: the TU handle (4 bits, issued by the sequencer), its row and column group, and first
and last flags. The sequencer's TU table maps a handle to the candidate, size, quadrant, 4x4 index and slots.

4.4 Arithmetic widths
---------------------

The widths below hold every value without overflow for 8-bit video.

============================= =======================
Value                         Width (two's complement)
============================= =======================
Residual                      9 bits
Forward intermediate, coef    16 bits
Level                         16 bits
Dequantized coefficient       16 bits
Inverse intermediate          16 bits
Inverse output residual       16 bits
TU SSD                        24 bits, unsigned
TU rate                       20 bits, unsigned
TU cost                       34 bits, unsigned
Tree cost                     38 bits, unsigned
============================= =======================

5 Memories and slots
====================

5.1 Macros
----------

The ten macros and their use are given in the table below. Every port moves one 64-bit word a cycle, except the
line buffer's 128-bit word. Reads return data in the cycle after the read.

================= ================= ============ ======== =====================================================
Instance          Macro             Words x bits Ports    Contents
================= ================= ============ ======== =====================================================
``u_line_buf``    fakeram_256x128   256 x 128    1 RW     Bottom row of the latest CU of each 16-sample column
``u_orig_buf``    fakeregfile_64x64 64 x 64      1 R 1 W  Original samples of two CUs, a half row a word
``u_fwd_tp``      fakeregfile_64x64 64 x 64      1 R 1 W  Forward row-pass output of 8x8 and 16x16 TUs
``u_inv_tp``      fakeregfile_64x64 64 x 64      1 R 1 W  Inverse column-pass output of 8x8 and 16x16 TUs
``u_rec_mem0..2`` fakeregfile_64x64 64 x 64      1 R 1 W  Reconstruction pool, 24 slots
``u_lvl_mem0..2`` fakeram7_128x64   128 x 64     1 RW     Level pool, 24 slots
================= ================= ============ ======== =====================================================

Original buffer word ``32 h + 2 y + x / 8`` holds row ``y``, samples ``x`` to ``x + 7`` of CU buffer ``h``.

Each transpose memory is written in the order in which the previous TU reads it, so back-to-back TUs overlap
without overwriting an unread word. In the forward transform each new 16x16 TU rotates the 6-bit word address
of its row pass by 2 bits, which gives three address maps in turn, and 8x8 TUs take the four quarters of the
memory in turn. The inverse transform's column stage writes its output pairs in the order 0, 3, 5, 6, 7, 4, 2,
1, which repeats after six TUs and so needs six address maps. In both, a tracker keeps a claimed bit and an
unread bit for every word, a writer enters only once its words are free, and an assertion checks that no
unread word is overwritten. An 8x8 TU that follows a 16x16 TU waits until the words of its quarter are read.

5.2 Slots
---------

Slot ``s`` (0 to 23) is words ``8 (s mod 8)`` to ``8 (s mod 8) + 7`` of reconstruction memory ``s / 8`` and
words ``16 (s mod 8)`` to ``16 (s mod 8) + 15`` of level memory ``s / 8``. A slot holds one 8x8 quadrant. A 16x16
TU takes four slots, one a quadrant, an 8x8 TU one, and the four 4x4 TUs of a quadrant one.

In a slot of an 8x8 quadrant of an 8x8 or 16x16 TU, reconstruction word ``r`` holds row ``r`` of the quadrant
(sample ``x`` in bits ``8x + 7 : 8x``), and level word ``2v + k`` holds levels ``(v, 4k)`` to ``(v, 4k + 3)`` of
the quadrant's part of the TU. A 16x16 TU's levels ``(v, u)`` lie in the slot of quadrant ``2 (v / 8) + u / 8``.
In a slot of four 4x4 TUs, reconstruction word ``2i + j`` holds rows ``2j`` (bits 31:0) and ``2j + 1`` (bits
63:32) of 4x4 TU ``i``, and level word ``4i + v`` holds row ``v`` of its levels.

Before reconstruction a block-path TU's slots hold its prediction, in the same layout. The block path's
reconstruction stage reads the prediction back, adds the residual and writes the reconstruction over it. The
leaf path carries its prediction and original samples in registers.

Slots are freed at three points. At each quadrant decision the losing side, the 8x8 TU's slot or the 4x4
TUs' slot, is freed. Once the costs of two 16x16 TUs are known, the one that loses on cost or on the tie
rule is freed. At the CU decision every slot of the losing trees is freed, and the winner's slots are freed as
the drain finishes reading them. A CU's decision waits until the drain has read the previous winner, and the
next CU starts only after that decision, so at most one decided CU holds slots however long the sinks wait.
With these rules the pool never needs more than 23 slots: in quadrant 3 with the previous CU's drain held by
its sinks, 4 for that drain, 4 for the best 16x16 TU and 5 for each candidate's split tree. The sequencer
also waits for a free slot before each allocation, and an assertion holds the peak at 23.

Two writers share the write port of each reconstruction memory, and a reconstruction write always wins over
a block prediction write, which waits. Two readers share its read port, and the block reconstruction
feeder wins over the drain. A quantizer write to a level memory wins over a drain read of it.

The original buffer's read port serves the leaf front, the block reconstruction feeder and the block front,
with priority in that order. The leaf front reads the original words of a 4x4 TU as its rows are
predicted, and two 4x4 TUs side by side in a quadrant share the words that they read.

5.3 Neighbours
--------------

The line buffer gives the above and above-right rows of a CU, one word each. The CTU column buffer, 64
samples in flops, gives the left and below-left columns. Four corner registers, one per CU row of the CTU, give
the above-left sample. At its decision a CU writes sample 15 of the above word that it read at its start into
the register of its own row, so the register changes only after the CU has used its own corner.

Within the CU each candidate keeps edge registers: row 7 and column 7 of its kept quadrants 0 to 2 and the
whole row 15 and column 15 of its split tree, the bottom row and right column of its 16x16 TU, rows 3 and 7
and columns 3 and 7 of the 4x4 TUs of the current quadrant, and the bottom row and right column of the
current 8x8 TU. The leaf loop reads no memory.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are listed below.

=============== ============== ============== =============== ====================================
Clock           Port           Period, func   Period, shift   Domain
=============== ============== ============== =============== ====================================
``clk``         ``clk``        833 ps         10 ns           Datapath, memories, configuration
``ring_clk``    ``ring_clk``   10 ns          10 ns           Ring node
=============== ============== ============== =============== ====================================

6.2 Resets and crossing
-----------------------

Each reset is synchronized in its own domain by two flops and used synchronously. The drain's result offer
and queue counts are cleared only at the edge after the synchronized core reset asserts, so the result, level
and reconstruction valids are gated by that reset directly and are 0 in every cycle in which it is asserted.
The crossing FIFOs are cleared by a reset of either domain through the four-phase handshake of the interface
specification, section 5.3.

A side's pointers return to zero on the same edge that ends its part of the handshake, and the pointer bits
and the handshake flag cross through separate synchronizers. Seen from ``clk``, the two can differ by one cycle
of path delay and one more for a first stage that resolves late. The core side therefore stays cleared for
three ``clk`` cycles after its handshake signals fall, so it never compares its zeroed read pointer with an
old write pointer and takes a stale request. Seen from ``ring_clk``, the core's pointers arrive within the
ring cycle that the acknowledge adds, and the ring side needs no extra cycles.

Only the handshake flags, the FIFO pointers and the FIFO words pass between the domains. Flags and pointer bits
pass two-flop synchronizers. A FIFO word is written on its entry's own gated clock at the edge that advances the
write pointer, and the other side uses it only while its synchronized copy of that pointer shows the entry
full. The constraints bound every path between the domains by one ``clk`` period (833 ps, clock latency
ignored) and give it no hold check.

The ring node's output register takes a word of the response FIFO only in the ring cycle in which that
response leaves, when the synchronized write pointer shows its entry full and the entry is popped. Error
responses are fixed packets without a word, and in every other slot the register takes the ring input, or zero
in a ring reset, so it never samples an entry that the core may be writing.

The configuration registers use a request word in the ``clk`` cycle in which it is popped. Its type and address
form the enables of the registers' clock gates and its data are their inputs, and every enable formed from the
word includes the synchronized valid. The table below gives the word's timing from the ring edge that writes
it.

=================================================== ===========================================================
Interval from the write                             Length
=================================================== ===========================================================
Until the synchronized valid rises                  More than one ``clk`` cycle
Until the first ``clk`` edge that can take the word More than two ``clk`` cycles (1,666 ps)
Until the word has reached the clock gates          Less than 833 ps, the crossing bound
Until the entry can be written again                Its pop and then at least two ring cycles (20 ns)
=================================================== ===========================================================

The word is therefore settled at the clock gates more than one ``clk`` cycle before the first edge that can
take it, whatever the delay of the pointer's own path, and it holds until 20 ns after its pop. The gates take
their enables from the word in the cycle in which it is popped (section 6.3). An enable registered a cycle ahead
would leave the crossing path as it is, since the bound applies to that register's input alike, and it would
delay every write by one cycle, so that a read popped in the next cycle returned the old value, against the
interface specification, section 3.2. The crossing unit benches check that every word stays unchanged from its
write to its pop and is first offered three or more ``clk`` edges after its write.

The path from the request FIFO's entry registers to the enable pins of these clock gates is a crossing path
from ``ring_clk`` to ``clk`` under the 833 ps bound, not a multicycle path. On the final routed layout
(run route_full_7, signed off in signoff_full_4), in mode ``func`` at SS, 0.63 V, 100 C with the extracted
wires, the worst of these paths runs from ``g_entry[3].stored[19]`` to the enable of the rate entry 42's gate
and arrives at 460.7 ps, with 358.1 ps of slack against the bound after the gate's setup of 124.2 ps (375.2 ps
on the trial layout route_full_6). The word therefore
settles more than a clock period before the first ``clk`` edge that can use it.

6.3 Clock gating
----------------

Unit gates stop whole units when they have no work, and register-group gates follow each pipeline stage's
valid. The input stage's gate opens on ``desc_valid``, ``orig_valid`` or a fill in progress, the drain's while
any output stream of a decided CU has beats left, and the datapath's while a CU is pending or in progress.
Event registers such as ``CU_COUNT`` and ``STATUS`` are enabled by their own events.
Every gate is ``clock_gate`` with its test enable on ``scan_en``. The unit and register-group gates take
their enables from a register one cycle ahead and are forced on while their domain's synchronized reset is
asserted. The gates of the crossing FIFOs' entries and pointers and of the ring node's read slots and tracking
registers decode their enables in the same cycle from registers and inputs of their own domain, and these
paths are timed as ordinary paths of that clock. The gates of lambda and the rate
table are not forced on, because their contents must survive a core reset and they have no reset. The memories'
clocks are gated by access. The configuration registers and the FIFO read side are gated on the FIFO holding an
entry. The configuration registers' gates take their enables from the request word in the cycle in which it is
popped, not from a register a cycle ahead, for the reasons of section 6.2. Register ``GATE`` forces the unit
gates on.

6.4 Modes and scan
------------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1. The flow
replaces every flop by an SDFH scan flop after the floorplan and stitches 16 chains by location after the
first global placement: chains 0 to 14 hold the ``clk`` flops, balanced within one flop, and chain 15 the
``ring_clk`` flops. Once the clock tree is built the chains are stitched again along it. Each chain takes the
flops of whole leaves of the tree (all but the leaves at its two ends), nearest flop first within a leaf, and
runs from leaf to leaf east along the lower half of its band and back west along the upper half, so that both
ends stay at the west scan pins. A step to another leaf is taken where that leaf's clock arrives at most 10 ps
later at the fast corner, so that the shift path's own clock-to-output covers its hold check without a
lock-up latch. Where no leaf within the order's window of six leaves meets that, the step goes to the nearest
one and is reported, and its hold is padded like any other. On the 833 ps layout every step meets the limit
(worst 10.0 ps, run route_833_3; route_833_2 had two steps at 19.5 and 20.9 ps). No chain ends on a synchronizer's first stage. This cut the hold buffers before scan inputs
from 10,610 to 415 (run route_full_8).

6.5 Power loads and operand isolation
-------------------------------------

Standard-cell power is rated at three loads, each from the activity of one window of one testbench run (section
10.2). Full load is run ``workload``, partial load is run ``partial`` and idle is run ``idle``. Each run prints
the start and end of its window (``FIGURE window_start_ns`` and ``window_end_ns``): from the first to the last
timed result for the two loads with traffic, and a quiet interval of 20,000 cycles for idle. Partial load turns
depth 2 off, so the leaf path (4x4 TUs) receives no work, and idle leaves every unit without work. The limits
are 15% (idle) and 45% (partial) of the full load's standard-cell power (section 2). ``make power-report``
writes the figures of the final database, one report for the three loads, which the hand-off views also carry.
Run power_report_1 gave 26.27 mW at full load, 11.13 mW (42.4%) at partial load and 2.44 mW (9.3%) at idle, at
the typical corner.

Every multiplier of the datapath takes its operands from registers whose clocks are gated by the valid of the
beat that loads them, so an operand changes only when its own unit takes a beat and holds its last value
otherwise. An operand that its unit uses on some rows only is loaded on those rows only. The operand registers
are a pipeline stage that every path has anyway. One operand has no register, because a register would add a
cycle to the leaf loop: the inverse DST takes row 3 of each 4x4 block (``last_row``) straight from its input,
which an AND stage holds at zero instead (below). No other isolation stage sits in front of a multiplier. The
table below lists the multipliers, their operand registers and the enable that holds them.

=========================== ============================================ ==========================================
Multiplier                  Operands                                     Held by
=========================== ============================================ ==========================================
Quantizer, 4 lanes          ``operand_coef``, ``operand_scale``          ``u_operand_gate`` of ``quant_rate`` on
                                                                         ``coef_valid``
Dequantizer, 4 lanes        ``operand_level``, ``operand_scale``,        ``u_operand_gate`` of ``dequant`` on
                            ``operand_shift``                            ``level_valid``
Cost, lambda x rate         ``lambda_cu``, ``operand_rate``              ``lambda_cu`` loads at the CU start,
                                                                         ``operand_rate`` on ``ssd_valid``
Squared error, 4 lanes      ``error``                                    ``u_error_gate`` of ``recon_ssd``
Predictors, weighted sum    ``s1_first_difference``,                     ``u_stage1_gate`` of each ``intra_pred``
                            ``s1_first_weight``,                         on its stage 1 firing
                            ``s1_second_difference``,
                            ``s1_second_weight``
Block predictor positions   ``angle``, from the mode                     Reference builder's output register
Forward DST, rows           ``residual``                                 Residual register of ``leaf_delay`` on
                                                                         the leaf predictor's valid
Forward DST, columns        Row registers, ``sum_03``, ``sum_13``,       Row gates on ``in_valid``, combine and
                            ``diff_01``, ``term``                        partial-sum gates
Inverse DST, columns        Rows 0 to 2 (``coef_reg``), ``sum_02``,      Input gates on ``in_valid``, combine and
                            ``sum_23``, ``diff_03``, ``term``            partial-sum gates
Inverse DST, column row 3   ``last_row``                                 ``coef_leaf`` of ``dequant``, ANDed into
                                                                         ``leaf_in_data``
Inverse DST, rows           ``middle_reg``                               ``u_column_gate`` of ``dst_inv_leaf``
Forward DCT, rows           ``odd_operand``                              ``u_operand_gate`` of ``dct_fwd_row``; the
                                                                         upper four are 0 on 8x8 rows
Forward DCT, rows, lane 2   ``eo_operand``                               ``u_eo_operand_gate`` on 16x16 rows only
Forward DCT, rows, 83/36    ``third_a``, ``third_b``                     ``u_third_operand_gate`` on the rows that
                                                                         take these terms
Forward DCT, columns        ``x_operand``, ``y_operand``, constant       ``u_x_operand_gate``, ``u_y_operand_gate``
                            selects                                      and ``u_step_gate`` of ``dct_fwd_column``
Inverse DCT, columns        ``x_operand``, ``y_operand``, constant       ``u_operand_gate`` and ``u_step_gate`` of
                            selects                                      ``dct_inv_column``
Inverse DCT, rows           ``odd_operand``, ``eo_operand``,             ``u_odd_operand_gate`` on 16x16 rows only,
                            ``ee_operand``                               ``u_control_step_gate``
=========================== ============================================ ==========================================

At idle no valid of the datapath is asserted, so every gate above stays closed and every operand keeps its
value. At partial load the valids of the leaf predictor, the forward and inverse DST and the leaf residual are
never asserted, so the leaf path's operands stay still while the block path and the shared quantizer,
dequantizer, reconstruction and cost run.

The dequantizer's output register ``coef_data`` is shared by both paths and loads on every dequantized beat.
A flag registered beside it (``coef_leaf``, cleared in a core reset) marks a 4x4 beat, and the inverse
transform's leaf input ``leaf_in_data`` is ``coef_data`` ANDed with it. So ``last_row``, three adders of the
leaf's column stage and the 55 multiplier of its first partial sum stay at zero while the block path takes the
beats. The same flag splits the valid between the two paths. In the forward DCT row pass, lane 2 takes
``third_sum`` on 8x8 rows, and the third butterfly's terms are used by lane 2 on 8x8 rows and by lane 0 on the
odd column groups of 16x16 rows. ``u_eo_operand_gate`` loads ``eo_operand`` and its offset on 16x16 rows only,
and ``u_third_operand_gate`` loads ``third_a``, ``third_b`` and their negate select only on the rows that use
them. Both are gates of section 6.3, with their test enable on ``scan_en`` and forced on in a core reset. None
of this adds a stage or a cycle.

The AND stage and the two gates were added after the freeze, at commit 23f1868, for the findings of the operand
check below. On 16x16 rows the third butterfly's operands used to load one column group early and hold, so loading
them on the rows that use them moves their changes by a group and does not reduce them. The table below gives the
power of the cells between each operand register and the register of its result (the cone) and of the operand
registers (the third butterfly's are ``third_a``, ``third_b`` and ``third_negate``), from the timer with the
activity of run power_report_1 on the layout of the frozen RTL, at the typical corner, in uW. The figures after the
change are estimates of run operand_isolation_1, scaled by the toggles and clock edges of its RTL runs. The timer's
figures for the current RTL will come from a layout and power report of it, which has not been run.

========================= ===== =============== =============== =============== ===============
Operands                  Cells  Partial before   Partial after     Full before      Full after
========================= ===== =============== =============== =============== ===============
``last_row`` cone         2,204             6.2             1.0            53.2            16.9
``eo_operand`` cone         322            24.0            11.6            72.1            34.5
``eo_operand`` registers     44            19.2             9.7            56.7            28.4
Third butterfly cone        227            12.5            12.5            37.2            37.2
Third butterfly registers    25             8.7             6.5            25.6            19.2
Total                                      70.6            41.3           244.8           136.1
========================= ===== =============== =============== =============== ===============

The saving is about 29 uW at partial load (0.26%) and 109 uW at full load (0.41%). The two new gates, the 64
AND gates and the flag's register are not in these figures.

``make operand-toggles`` (``checks/operand_toggles.py``) counts the bit changes of every operand in RTL runs
of the three tests, dumped by the simulator, inside each run's window, and fails if an operand of a unit that
the load leaves without work changes, or if such a unit's valid is asserted. The forward DCT row pass's
``eo_operand``, ``third_a`` and ``third_b`` are also counted on the rows that leave them unused, which the row
selects ``third_lane_0`` and ``third_lane_2`` show at the edge that loads them, and the check fails at every
load if they change there. It passes on the RTL of commit 23f1868. It failed on the RTL of commit 3b65785 for
each of the three operands, and it fails on a copy of the idle dump in which one operand bit was changed. The
table below gives the toggles, summed over the bits of each operand, from run operand_isolation_1 (RTL of
commit 23f1868): full load ``test=workload`` from 1,741 to 22,133 ns, partial load ``test=partial`` from 1,468
to 21,829 ns and idle ``test=idle`` from 12,033 to 30,893 ns. An asterisk
marks a load that leaves the unit without work, and X an operand that held X for the whole window, because the
idle run has loaded nothing since reset.

========================== ======================== ===== ========== ========== ==========
Multiplier                 Operand                   Bits       Idle    Partial       Full
========================== ======================== ===== ========== ========== ==========
Quantizer                  ``operand_coef``            64       0 X*    101,196    454,953
..                         ``operand_scale``           24       0 X*        362      6,362
Dequantizer                ``operand_level``           64       0 X*     13,522     60,192
..                         ``operand_scale``            7       0 X*         86         86
..                         ``operand_shift``            4       0 X*         64      1,375
Cost, lambda x rate        ``lambda_cu``               24       0 X*          0          0
..                         ``operand_rate``            20       0 X*        423      2,620
Squared error              ``error``                   36       0 X*     56,788    253,221
Leaf predictor             ``s1_first_difference``     36       0 X*       0 X*     43,226
..                         ``s1_first_weight``         20       0 X*       0 X*     23,960
..                         ``s1_second_difference``    36         0*         0*      5,694
..                         ``s1_second_weight``         5         0*         0*        896
Block predictor            ``s1_first_difference``     36       0 X*     25,130     79,336
..                         ``s1_first_weight``         20         0*     17,224     50,328
..                         ``s1_second_difference``    36         0*      7,158      8,026
..                         ``s1_second_weight``         5       0 X*        577        672
Block predictor positions  ``angle``                    7         0*         82      1,037
Forward DST, rows          ``residual``                36       0 X*       0 X*     76,506
Forward DST, column terms  ``row_reg``                256       0 X*       0 X*    132,136
..                         ``sum_03``                  68       0 X*       0 X*     35,771
..                         ``sum_13``                  68       0 X*       0 X*     35,499
..                         ``diff_01``                 68       0 X*       0 X*     34,766
Forward DST, column 74     ``term``                    72       0 X*       0 X*    200,135
Inverse DST, column terms  ``coef_reg``               192         0*         0*      9,518
..                         ``last_row``                64         0*         0*     13,716
..                         ``sum_02``                  68         0*         0*      5,548
..                         ``sum_23``                  68         0*         0*      2,996
..                         ``diff_03``                 68         0*         0*      5,598
Inverse DST, column 74     ``term``                    72         0*         0*     16,310
Inverse DST, rows          ``middle_reg``              64         0*         0*     29,006
Forward DCT, rows (odd)    ``odd_operand``            160         0*    192,886    577,232
..                         ``operand_large``            4       0 X*        200        200
Forward DCT, rows (even)   ``eo_operand``              44       0 X*     35,004    105,505
..                         ``third_a``                 12       0 X*     14,250     42,866
..                         ``third_b``                 12       0 X*     14,386     43,449
Forward DCT, columns       ``x_operand``              272       0 X*    326,191    986,186
..                         ``y_operand``              152       0 X*    157,594    461,813
..                         ``control_x_first``          8         0*     25,600     76,800
..                         ``control_x_second``         8         0*     12,800     38,400
..                         ``control_y_low``            8         0*      6,400     19,200
..                         ``control_y_high``           8         0*      6,400     19,200
..                         ``control_y_even``           8         0*      9,600     28,800
Inverse DCT, columns       ``x_operand``              256         0*    296,186    890,564
..                         ``y_operand``              256         0*    308,450    926,012
..                         ``control_x_first``          8       0 X*     12,800     38,400
..                         ``control_x_second``         8       0 X*     12,800     38,400
..                         ``control_high``             8       0 X*     12,800     38,400
Inverse DCT, rows          ``odd_operand``            256       0 X*    196,658    587,230
..                         ``eo_operand``             128       0 X*    153,890    460,692
..                         ``ee_operand``              96       0 X*    203,132    607,336
========================== ======================== ===== ========== ========== ==========

Every other figure of the table is the same for the RTL of commit 3b65785, where ``last_row`` had 10,282
toggles at partial load and 45,218 at full load, and ``eo_operand`` 72,730 and 220,878. The table below gives
the toggles on the rows that leave the operands unused, for both RTL versions (run operand_isolation_1). Idle
has none in either.

=============== ====================== ================ ================ ================ ================
Operand         Rows                   Partial, 3b65785 Partial, 23f1868    Full, 3b65785    Full, 23f1868
=============== ====================== ================ ================ ================ ================
``eo_operand``  8x8 rows                         37,760                0          115,384                0
``third_a``     Rows without 83 and 36            4,673                0           14,212                0
``third_b``     Rows without 83 and 36            4,856                0           14,633                0
=============== ====================== ================ ================ ================ ================

7 Floorplan
===========

7.1 Outline
-----------

The core is a rectangle of about 1.6:1, wider than high, sized so that the synthesized cells and the macros
fill 53% of it at the start of placement. The floorplan script measures both areas from the netlist and snaps
the core to a grid of 0.432 um across (8 sites, 9 M5 tracks) and 2.16 um up (8 rows, 45 M4 tracks). The die
adds a margin of 2.16 um on every side.

The outline was fixed at RTL freeze (commit 7b047e7) from the measured areas of the synthesized netlist of
commit 8f35859, whose RTL differs from the frozen RTL by three flops of the reset bridge. The table below gives
the derivation and the fixed outline, which ``flow/settings.tcl`` holds as the core's size.

============================================ ===================================
Quantity                                     Value
============================================ ===================================
Standard cells after synthesis               18,898.9 um2
Ten macros                                   3,892.4 um2
Core area at 53%                             43,002 um2
Core, width x height                         261.792 x 164.160 um (1.595:1)
Die, width x height                          266.112 x 168.480 um
Frozen netlist's cells, starting utilization 18,996.8 um2, 53.3%
============================================ ===================================

7.2 Macros
----------

The macros are placed by the floorplan script, which finds each one by the wrapper instance that holds it.
Every fake memory has its pins on one vertical edge on M4, so each is turned to face the logic that uses it.
The table below gives the placement by role.

=================== ============================================================================
Macro               Place
=================== ============================================================================
``u_line_buf``      West edge, above the south band, pins east towards the neighbour store
``u_orig_buf``      East of the line buffer across a pin channel, pins east towards the residual
``u_fwd_tp``        North edge at the centre, pins west towards the forward transform
``u_inv_tp``        North edge at the centre, back to back with ``u_fwd_tp``, pins east
``u_rec_mem0..2``   Stacked on the east edge above the south band, pins west
``u_lvl_mem0..2``   Stacked west of the reconstruction memories across a pin channel, pins west
=================== ============================================================================

A band 20 um deep along the south edge holds no macro, because every data pin sits there. Logic may be placed
in the band. Each macro has a halo of 1.08 um free of rows, and a channel of 16.2 um of rows is left in front of
pins that face another macro. Stacked memories keep 2.16 um between them, because memories that touched left
router violations at their seam (run route_full_1).

7.3 Pins
--------

The data pins are on M5 along the south edge and the west-edge pins on M6, in the orders of the interface
specification, section 1.2. Pins are 0.192 um deep and keep 4.32 um from the corners.

7.4 Power grid
--------------

The grid is listed below. Straps run over the whole core, and the memories get a finer M5 grid over their M4
rails. Vias above M6 use cut pitches of 0.078 um (M6 to M7 and M7 to M8) and 0.114 um (M8 to M9) to keep the
cut spacing rules. The supply pins of ``VDD`` and ``VSS`` are the M9 straps.

====== ========= =========== ========= ==========================================
Layer  Width um  Spacing um  Pitch um  Use
====== ========= =========== ========= ==========================================
M1     rails     -           1.08      Followpins of the rows, with M2
M5     0.120     0.072       5.40      Lower mesh, crossing the macros' M4 rails
M6     0.288     0.096       5.40      Lower mesh
M7     0.544     0.160       21.60     Upper mesh
M8     1.600     1.000       21.60     Straps across the block
M9     1.600     1.000       21.60     Straps across the block, supply pins
====== ========= =========== ========= ==========================================

7.5 Clock tree
--------------

A strong buffer beside the west clock pin drives a trunk to a root buffer at the mean position of the ``clk``
registers. The trunk has its own routing rule of double spacing on M4 to M7 at the least width, because the
width tables of those layers allow no double width, and the tree builder and the repairs leave it alone. The
trees below the root balance the branches behind clock gates. Each memory keeps its own access clock gate on
the register tree, which placed the memories' clock pins within 8 ps of the port registers' mean arrival
(run cts_memory_clocks). ``ring_clk`` has its own small tree. After the tree the constraints are read again,
so that port budgets count from the mean arrival, and setup and hold are repaired at the slow and fast corners.
Hold repair aims 10 ps past the fast corner's check at this stage and 11 ps on the global routes, and pads only
the endpoints under that margin. Each margin covers the hold slack that 99% of the endpoints lose between the
stage's wire estimate and the extracted wires, plus the 5.4 ps by which the sign-off command reads hold worse
than the flow's extracted timing (runs hold_margins_1 and eco_stage_1).

7.6 Routing
-----------

Signals route on M2 to M7, with M1 left to the cells' pins and rails. The clock routes on M4 to M7. M8 and M9
carry only the power straps.

7.7 Threshold voltages
----------------------

Synthesis maps to RVT and LVT for a 943 ps clock, which keeps the starting utilization within its window;
mapped for 833 ps the netlist grew by 842 um2 (3.7%) past it. The layout's timing repairs may swap any cell to
SLVT, which switches in 0.66 of the RVT delay and 0.84 of the LVT delay at SS. They size, swap and buffer,
but rebuild no logic, so that the netlist keeps synthesis's registers and structure for the comparison with
the RTL (run route_833_3). Without SLVT the clock tree stage ended 66 ps short of 833 ps over 1,259
endpoints in every datapath unit; with it the placed worst slack was +32.4 ps (run study_833_1). The swaps go
only where slack is short. SLVT holds 17.2% of the logic cells of route_833_3 and of route_833_5 against its
cap of 35%. On both layouts leakage is 0.31 mW of the 2.73 mW idle load (9.0% of full load against 15%,
closure runs signoff_full_7 and signoff_full_11), from 0.06 mW with RVT and LVT alone in release 1.1.

7.8 Functional ECO
------------------

The gating of the drain's valids by the synchronized core reset (design review R31) is made in the layout by a
functional ECO. Synthesis maps the ECO base, which is the RTL with release 1.1's drain, and the layout stages
build the layout of run route_833_3 from it. The ECO stage turns the inverter behind each of ``res_valid``,
``lvl_valid`` and ``rec_valid`` into a NOR2 of its old input and the synchronized reset, at its place and under
its name, before its timing repair. The reset comes from the first two levels of its buffer tree, from the net
whose driver lies nearest, because a net deeper in the tree arrives too late for the 425 ps output budget. The
synthesized netlist gets the same change, so that the sign-off command compares the final netlist with it.
The equivalence tool proves the placed netlist, and the routed netlist with the three gates turned back into
inverters, equal to the ECO base's RTL. Against the RTL as it stands its proof ends inconclusive, since its
hints follow one synthesis, and the sign-off command's rtl check compares the final netlist with the RTL. A layout synthesized anew from the changed RTL (run route_833_4) met timing, but the sign-off
command's rtl check could not pair its registers with the RTL (run signoff_full_9).

8 Cycle budget
==============

A CU with three candidates and all depths runs its TUs as listed in section 4. The figures below come from
the reference model's cycle-level schedule (``model/schedule.py``), which has the planned stage counts and no
memory port conflicts, and from the RTL in the bench's sustained workload (run ``test=workload`` of the sign-off
bench check at commit 4c12ced), with sources and sinks never stalling.

============================================= ============== =========
Phase                                         Model          RTL
============================================= ============== =========
Neighbour fetch and reference build           8              -
Root phase issue, 3 x 64 beats                192            -
Quadrant 0, overlapping the root tail         221            -
Quadrants 1, 2 and 3                          120, 110, 110  -
Final decision, line and column buffer update 8              -
Interval between results                      769            865
============================================= ============== =========

The bound is 1,024 cycles, which is 300 Msamples/s at 833 ps (265 Msamples/s at 943 ps), so the RTL keeps
15% in hand. Its 865 cycles give 355 Msamples/s at 833 ps and 314 Msamples/s at 943 ps; the interval in
cycles is the same at both periods (sign-off bench check of runs signoff_full_6 and signoff_full_7), since no stage was added for
the faster grade. The difference from the model comes
mostly from the original buffer's read port, which the model leaves out: the leaf front, the block feeder and
the block front share it, and the block sides wait for the leaf. The partial load (one candidate, depth 2 off)
takes 771 cycles in the RTL when fed back to back, and its run takes CUs at the workload's interval.

9 Sizes and margins
===================

The main sizes follow from the function and the rate, as the table below derives.

============================== ===================================================================
Size                           Derivation
============================== ===================================================================
Lanes                          4, one 64-bit memory word of 16-bit coefficients a cycle
Original buffer, 64 words      2 CUs x 16 rows x 2 half rows of 8 samples
Line buffer, 256 words         4,096 samples of frame width / 16 samples a word
Transpose memory, 64 words     One 16x16 TU of 16-bit intermediates, 4 a word
Pool, 24 slots                 23 needed (section 5.2): the drain's 4, the best 16x16 TU's 4, and
                               5 for each candidate's split tree in quadrant 3
TU handles, 16                 At most 6 block TUs and the 4x4 TUs of three candidates in flight
Lambda, 24 bits                Lambda at QP 51 is about 4,669, or 1,195,300 in Q8, which needs 21 bits
Rate sum, 20 bits              256 levels x 4,095 < 2^20
SSD, 24 bits                   256 x 255^2 = 16,646,400 < 2^24
Leaf loop, 26 cycles           Section 4.2, stage by stage
============================== ===================================================================

The plan sized the block at about 52,000 placed cells at four lanes. The first synthesis of the full RTL (run
place_full_1, commit 3e4305b) gave 120,388 cells, 23,118 of them registers. The two transforms hold about half
of them, because each column pass holds two column groups of 16-bit values and each path keeps its own
pipeline. Moving the transforms' operand selection a stage ahead for timing (run place_full_2, commit fe40da4)
brought synthesis to 131,232 cells and placement to 138,856. After the clock tree, hold repair and routing,
run route_full_4 (commit 8f35859) holds 156,312 cells, 15,807 of them hold buffers. The planned size is
corrected to about 140,000 placed cells before the clock tree. Nothing was padded or cut to move the count.

10 Verification
===============

10.1 Reference model and vectors
--------------------------------

The Python reference model in ``model/`` implements section 3 and the interface specification, and
``tests/cases/gen_cases.py`` writes the testbench's vectors from it. ``model/selftest.py`` checks the model's
arithmetic against typed-in HEVC values, rebuilds every vector CU decoder-side from its own picture store, and
checks that the committed vectors equal a fresh run of the generator.

10.2 Testbench runs
-------------------

The self-checking testbench ``tb/rqt_tb.sv`` compares every output transfer with the vectors and checks the
ring protocol and the stream rules of the interface specification. Its runs are listed below. Each runs in
Verilator through the sign-off command and in the four-state simulator from an all-unknown start
(``make bench-4state``).

================ =====================================================================================
Run              Contents
================ =====================================================================================
workload         Sustained CUs with three candidates and all depths; prints ``FIGURE cu_cycles``
partial          One candidate a CU, depth 2 off, CUs at the workload's interval
idle             No CU pending; all 64 rate entries written and read back
stalls           Random stalls on every port, three seeds; seed 1 also holds each sink alone, then each
                 sink and all three for 2,500 cycles with CUs waiting
edges            Picture edges, all 35 modes, QP 0 and 51, tie cases, TUs with large distortion, and CUs
                 whose candidate enables and modes leave no candidate
core_reset       Core resets in mid-traffic, resuming at a picture start and mid-row, CUs after a reset
                 that depend on ``CTRL`` returning to its reset value, and a result waiting at a reset
ring_reset       Ring reset alone in traffic, accesses in its first cycles after
ring_window      Ring accesses around core resets of several lengths
ring_traffic     Ring accesses in traffic and lambda rewritten across CU starts
================ =====================================================================================

Run ``stalls`` with seed 1 holds every sink for 2,500 cycles once, as does every seed that is 1 modulo 3.
After the release the bench waits for the offer of the result behind the held CU, however long the sinks
take, and judges it from the point at which the interface specification, section 2.6, first allows that CU's
decision (the latest of the held CU's result, 61st level and 61st reconstruction transfers taken): the offer
must come after the point and within the drain's latency of 4 cycles (section 3.7). An earlier form of this
check ended with the bench's catch-up loop and so missed the result when the hold began on a CU boundary, which
failed the run at 833 ps (design review R30, runs bench_hold_1 and bench_hold_2). With the fixed check all
eleven runs pass in Verilator and in the four-state simulator at 833 ps and at 943 ps, and on the synthesized
and final netlists at 833 ps (closure run signoff_full_11); ``make hold-seeds`` tables the hold of every sink
at seeds 1 to 31 at both periods, every offer within the bound (runs bench_hold_3 and core_reset_1). Every hold
in these runs begins on a CU boundary, so the bench does not reach the check's case of a hold that begins after
the held CU's result was taken; a probe outside the bench
(``tests/probes/off_boundary_hold.patch`` with ``make hold-seeds``) reaches it at the same seeds and periods,
every offer again within the bound, and both deliberate faults fail it (run bench_hold_3).

Every run also checks that ``desc_ready``, ``orig_ready`` and the three output valids are 0, an unknown
value failing, from the third ``clk`` edge after ``rst_n`` falls through the second edge after it rises, so the
four-state simulator shows the power-on state at power-up. Run ``core_reset`` holds a result at its second
core reset with the result sink ready from that edge (design review R31, run core_reset_1).

10.3 Mutants
------------

The sign-off mutants check catches 30 of 30 drawn mutants and 18 of 20 in control logic, at 833 ps with the
fixed bench (closure runs signoff_full_8 and signoff_full_11) as at 943 ps with release 1.1's
bench (run signoff_release_2). The two survivors are the same mutants. Neither is proved equivalent, so both
stay survivors. Each was put into a scratch copy of the RTL of commit
189961d and proved against that RTL by the equivalence tool (``make equiv-rtl`` with the copy as
``EQUIV_RTL_SOURCE``, the mutated file as ``EQUIV_RTL_FILES``, ``RTL_FREEZE=HEAD``, two threads and a 16 GB
address-space limit). In both runs the second job, the copy against its own netlist, passed. The results of the
first job are given in the table below.

======== ============================================== ===========================================================
Mutant   Change                                         Proof against the RTL
======== ============================================== ===========================================================
93       ``u_seq.target_count[0]`` read as 0 while a    Undecided (exit 2) after 630 s of a 1,800 s budget, with no
         block TU waits in allocation                   relation found between the registers. The same job with
                                                        ``rst_n`` and ``ring_rst_n`` held low for 32 cycles was
                                                        also undecided (exit 2, 900 s budget spent)
100      ``u_pool.drain_rec_hit[2]`` stuck at 1, so     Not equivalent (exit 1) after 691 s, at the read enable pin
         reconstruction memory 2 reads every cycle      of the macro ``u_rec_mem2.u_ram``
======== ============================================== ===========================================================

Mutant 93 acts only while a block TU waits in allocation at an odd count. That is a 16x16 TU after its first or
third slot with no slot free, or an 8x8 TU that holds its slot with no TU handle free, or either of them with a
single entry left that a 4x4 TU takes in the same cycle. The count then falls to the even value below, the TU
takes one slot more, and the slot it held is lost until the next core reset. Under a lasting lack of handles
this repeats every other cycle and empties the pool, so the engine stops and the bench's watchdog fails the run.

A reading of the RTL finds that state unreachable from reset, but this is not proved. While the 16x16 TUs take
their slots, the 8x8 TUs wait for the last of them to issue, so at most 18 of the 24 slots are held: 4 for the
previous winner's drain, 11 for the 16x16 TUs and one for the 4x4 TUs of each candidate in quadrant 0. At most
12 of the 16 handles are in use: 3 for the 16x16 TUs, one for each candidate's 8x8 TU until its quadrant
decision, and two for each candidate's 4x4 TUs. A candidate's next 4x4 TU issues only after the edge report
of the one before, whose cost leaves a pipeline without stalls a few cycles later. Sink stalls hold the CU
decision and the drain's four slots, but no handle.

The directed test that comes nearest has all three candidates and both depths enabled, with samples chosen so
that every quadrant of every candidate splits, such as strong texture at a low QP. CUs are offered back to back
with the descriptor and sample sources never stalling, and the result, level and reconstruction sinks are held
low together for 2,500 cycles from each CU decision, over at least 20 CUs without a core reset. Every 16x16
allocation then starts with the drain's slots held and the 4x4 TUs of three candidates in flight. If the bounds
above hold, the mutant passes this run, as it passes the stalls run with seed 1. Only a proof from reset, of the
mutant or of the two bounds, can then settle it.

Mutant 100 holds the read enable of reconstruction memory 2 on. The read address still follows the block
feeder's read and otherwise the drain's, so every real read is unchanged. The block feeder takes read data only
in the cycle after its own read, and the drain only in the cycle after a granted read, so an added read changes
the read data only in cycles in which no unit takes it. This includes an added read of a word being written,
whose data the macro leaves undefined. The change therefore shows only at the macro's pins and in its read
power, which is where the equivalence tool finds it, since it compares the macros at their pins and does not
model their contents. It is not proved equivalent at the ports. No bench run can catch it, because the mutants
check judges the block's ports alone and reads the RTL without assertions, and a bench may not look inside the
block. The memory wrapper's assertion on a read and a write of one word would flag it in a run that writes
memory 2 at the drain's read address, but only in a simulation that keeps assertions.

10.4 Coverage and RTL freeze
----------------------------

The bench runs together reach 99.6% of the RTL's lines and 98.9% of its branches (sign-off coverage check at
commit fc72400), with no exclusion; at 943 ps on the RTL of release 1.1 the figures are 99.61% and 98.74%
(signoff_release_2), and at 833 ps with the bench of section 10.2 they are the same, 99.61% and 98.74%
(closure runs signoff_full_8 and signoff_full_11). What is not reached is the clamping of the dequantizer and
of the inverse 4x4 DST at the 16-bit limits, which the bench's levels never drive, one clip of the predictor,
the neighbour store's wait for a CU start in its ready state, and the idle arms of the memory models.

The RTL is frozen at commit 7b047e7. From freeze on, CI also runs the coverage check and the crossing's unit
benches, and every later change of the RTL names its reason: a report, a review finding or a failing test.
Four changes followed, listed below. The outline stayed as fixed at freeze.

=========== ================================================ ==============================================
Commit      Change                                           Reason
=========== ================================================ ==============================================
3b65785     The ring node's output register takes a          Design review R24 (section 6.2)
            response word only when the response leaves
23f1868     Operand isolation of the inverse DST's last row  The operand check's findings against the
            and the forward DCT row pass's lane 2 and 83/36  operand-isolation requirement (section 6.5)
            operands
cc445f7     The neighbour store's gathers and the            The sign-off rtl check, whose reading of the
            predictor's tables coded as bit fields and       RTL ran out of memory (run rtl_read_memory)
            constant arrays, with the same function
65ed71e     The drain's result, level and reconstruction     The bench's stream sinks, which check the
            valids gated by the synchronized core reset      interface specification, section 5.1, from the
                                                             first edge of that reset (design review R31,
                                                             run core_reset_1)
=========== ================================================ ==============================================

The third change was proved equal to the frozen RTL's files by the equivalence tool (``make equiv-rtl``). Layout
figures in this document name the run that gave them, and runs before signoff_full_3 are of the frozen RTL.
