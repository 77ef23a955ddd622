====================================
Feodosia-RQT interface specification
====================================

The block ``rqt`` takes one 16x16 luma CU at a time, with its descriptor and its original samples, and
returns the chosen transform tree and intra mode with the tree's quantized levels and reconstruction.
This document specifies what is seen at the ports and in the registers, fully enough to verify the block
from it. The functions that produce the results are specified in the Feodosia-RQT specification, section 3.

1 Ports
=======

1.1 Port list
-------------

The block has the ports below. Every data interface is valid/ready on ``clk``. A transfer happens on a
rising edge of ``clk`` at which both ``_valid`` and ``_ready`` are 1. A source may withdraw ``_valid`` or change
its data before a transfer. The block holds each output's ``_valid`` and data until the transfer or a core reset
(section 5.1).

=================== ===== ====== ============== ==================================================
Port                Dir   Width  Clock          Use
=================== ===== ====== ============== ==================================================
``clk``             in    1      -              Core clock, 833 ps
``rst_n``           in    1      -              Core reset, active low, asynchronous at the port
``ring_clk``        in    1      -              Register ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``      in    1      -              Ring reset, active low, asynchronous at the port
``desc_valid``      in    1      ``clk``        CU descriptor valid
``desc_ready``      out   1      ``clk``        CU descriptor ready
``desc_data``       in    32     ``clk``        CU descriptor (section 2.1)
``orig_valid``      in    1      ``clk``        Original samples valid
``orig_ready``      out   1      ``clk``        Original samples ready
``orig_data``       in    64     ``clk``        Eight original samples (section 2.2)
``res_valid``       out   1      ``clk``        Result valid
``res_ready``       in    1      ``clk``        Result ready
``res_data``        out   16     ``clk``        Tree-and-mode result (section 2.3)
``lvl_valid``       out   1      ``clk``        Levels valid
``lvl_ready``       in    1      ``clk``        Levels ready
``lvl_data``        out   64     ``clk``        Four 16-bit levels (section 2.4)
``rec_valid``       out   1      ``clk``        Reconstruction valid
``rec_ready``       in    1      ``clk``        Reconstruction ready
``rec_data``        out   32     ``clk``        Four reconstructed samples (section 2.5)
``ring_in_valid``   in    1      ``ring_clk``   Ring slot from the previous node is full
``ring_in_data``    in    32     ``ring_clk``   Ring packet from the previous node (section 4)
``ring_out_valid``  out   1      ``ring_clk``   Ring slot to the next node is full
``ring_out_data``   out   32     ``ring_clk``   Ring packet to the next node
``scan_en``         in    1      -              Scan shift enable, 0 in functional mode
``scan_in``         in    16     -              Scan chain inputs
``scan_out``        out   16     -              Scan chain outputs
=================== ===== ====== ============== ==================================================

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. The chains are stitched in the layout
(Feodosia-RQT specification, section 6.4). ``scan_en`` also drives the test enable of every clock gate.

1.2 Pin placement
-----------------

The data interfaces sit on the south edge in the order below, from west to east. Within each interface the
pins run ``_valid``, ``_ready``, then ``_data[0]`` to the most significant data bit, so bit 0 of each bus is at
its west end. This order matches the neighbouring spine and must be kept exactly.

===== ========= ====
Order Interface Pins
===== ========= ====
1     ``desc_`` 34
2     ``orig_`` 66
3     ``res_``  18
4     ``lvl_``  66
5     ``rec_``  34
===== ========= ====

The west edge carries, from south to north, ``scan_en``, ``scan_in[0..15]``, ``scan_out[0..15]``,
``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0..31]``, ``ring_out_valid``, ``ring_out_data[0..31]``,
``ring_clk``, ``rst_n`` and ``clk``. The north and east edges have no pins.

2 Data interfaces
=================

2.1 CU descriptor
-----------------

One descriptor transfer starts each CU. Its fields are given in the table below.

======= ============= ==============================================================================
Bits    Field         Meaning
======= ============= ==============================================================================
5:0     ``mode0``     Candidate 0 intra mode, 0 to 34; 35 to 63 mark the slot unused
11:6    ``mode1``     Candidate 1 intra mode, coded as ``mode0``
17:12   ``mode2``     Candidate 2 intra mode, coded as ``mode0``
23:18   ``qp``        Quantization parameter; values above 51 are taken as 51
27:24   ``zindex``    Z-order index of the CU within its 64x64 CTU, 0 to 15
28      ``left``      The CU is at the left picture edge
29      ``top``       The CU is at the top picture edge
30      ``right``     The CU is at the right picture edge
31      ``bottom``    The CU is at the bottom picture edge
======= ============= ==============================================================================

The CU's position in its CTU is ``cx = zindex[0] + 2 zindex[2]`` and ``cy = zindex[1] + 2 zindex[3]``.
Picture width and height are multiples of 16. A candidate is evaluated only if its mode is 34 or less and its
enable bit in ``CTRL`` is set. If no candidate is left, candidate 0 is evaluated with mode 1 (DC).
Two candidates may carry the same mode; each is evaluated, and the tie rule of the Feodosia-RQT specification,
section 3.1, picks between them.

The engine counts CTU columns itself. At a descriptor with ``zindex`` 0 the column count is set to 0 if
``left`` is 1, and is incremented otherwise. A descriptor with ``zindex`` 0, ``left`` 1 and ``top`` 1 is a
picture start. The count wraps modulo 64. The line-buffer column of a CU is ``4 x ctu_column + cx`` (8
bits), so frames may be up to 4,096 samples wide, and the above-right word is column ``(4 x ctu_column + cx
+ 1) mod 256``. The first descriptor after a core reset is processed with column count 0 and never advances
it, whatever its flags.

2.2 Original samples
--------------------

A CU's 256 original samples arrive as 32 transfers in raster order. Transfer ``b`` holds row ``b / 2``,
samples ``x = 8 (b mod 2)`` to ``8 (b mod 2) + 7``, with sample ``x`` in bits ``8 (x mod 8) + 7 : 8 (x mod 8)``.
The samples of CU ``n`` are the 32 transfers that follow those of CU ``n - 1``; the descriptor and the samples of
one CU may arrive in either order. The engine buffers one CU ahead, so the samples of the next CU are accepted
while the current one is processed.

2.3 Result
----------

One result transfer ends each CU, with the fields below.

======= ================ ===========================================================================
Bits    Field            Meaning
======= ================ ===========================================================================
5:0     ``mode``         Intra mode of the chosen candidate
7:6     ``candidate``    Index of the chosen candidate, 0 to 2
8       ``split``        1 if the chosen tree splits the CU into four 8x8 quadrants
12:9    ``quad_split``   Bit ``q`` is 1 if quadrant ``q`` is split into four 4x4 TUs; 0 unless ``split``
15:13   -                0
======= ================ ===========================================================================

Quadrants are numbered in z-order: 0 top left, 1 top right, 2 bottom left, 3 bottom right.

2.4 Levels
----------

Each CU returns exactly 64 level transfers, the 256 quantized levels of the chosen tree. The TUs of the tree
leave in z-order, and the levels of each TU leave in raster order, four to a transfer. Level ``(v, u)`` of a TU
(row ``v``, column ``u``) is lane ``u mod 4`` of its transfer, lane ``i`` being bits ``16 i + 15 : 16 i`` in two's
complement. A 16x16 TU takes 64 transfers, an 8x8 TU 16 and a 4x4 TU 4.

2.5 Reconstruction
------------------

Each CU returns exactly 64 reconstruction transfers, the chosen tree's reconstructed samples of the whole CU in
raster order, four to a transfer. Transfer ``b`` holds row ``b / 4``, samples ``x = 4 (b mod 4)`` to
``4 (b mod 4) + 3``, with sample ``x`` in bits ``8 (x mod 4) + 7 : 8 (x mod 4)``.

2.6 Order and flow control
--------------------------

The three output streams are independent. For each CU the result, its 64 level transfers and its 64
reconstruction transfers may interleave in any way, but each stream keeps CU order. The result of a CU is
never offered before its decision, and level and reconstruction transfers of a CU may begin only after it.

Any ``_ready`` may be held low for any time. The engine stalls and loses nothing. While an output's sink is
stalled the engine goes on with the next CU until a resource that the stalled CU still holds is needed, then
waits.

The engine holds the descriptors and samples of at most two CUs that are not yet decided. It decides a CU only
after the result of the CU before it has been taken and that CU's level and reconstruction words have all moved
into the output queues, which hold three transfers of each stream. Counted from the core reset, the descriptor
transfers therefore never exceed the result transfers by more than three, and the original transfers never
exceed 32 times that sum. ``desc_ready`` stays 0 once the descriptor limit is reached, and ``orig_ready`` once
the original limit is reached, each until the next CU is decided.

With sources and sinks never stalling, sustained CUs with three candidates and all depths enabled leave at
most 1,024 cycles apart.

3 Registers
===========

3.1 Register map
----------------

The registers below are reached through the ring (section 4). Every register is 16 bits. Addresses not in the
table answer reads with an error response and ignore writes. Writes to read-only registers are ignored.

======== ============== ===== ========== ==================================================================
Address  Name           Type  Reset      Fields
======== ============== ===== ========== ==================================================================
0x00     ``CTRL``       RW    0x001F     [0] depth 1 enable (8x8), [1] depth 2 enable (4x4), [4:2] enable of
                                         candidates 0 to 2
0x01     ``GATE``       RW    0x0000     [7:0] force unit clock gates on, one bit a unit (section 3.3)
0x02     ``LAMBDA_LO``  RW    none       Low 16 bits of lambda, staged
0x03     ``LAMBDA_HI``  RW    none       [7:0] high 8 bits of lambda; a write makes both halves take effect
0x04     ``STATUS``     RW1C  0x0000     [0] sticky, first descriptor after a core reset was not a picture
                                         start; [1] read only, a CU is pending or in progress
0x05     ``CU_COUNT``   RO    0x0000     Number of results sent since the core reset, modulo 65,536
0x40 to  ``RATE[n]``    RW    none       [11:0] rate of level magnitude ``n`` in Q4 bits; [15:12] read as 0
0x7F
======== ============== ===== ========== ==================================================================

Bits not listed read as 0. ``STATUS`` bit 1 is 1 while the engine holds any part of a CU: from at most two
cycles after a descriptor or original transfer is taken until one cycle after the last result, level and
reconstruction transfer of every CU taken. It reads 0 when no CU is pending or in progress. ``CU_COUNT``
includes a result transfer from the cycle after it.
``CTRL`` bit 0 cleared disables depths 1 and 2 both. With depth 2 disabled each split quadrant holds its 8x8
TU. Lambda is 24 bits in Q8. ``LAMBDA_LO`` and ``LAMBDA_HI`` read back the staged low half and the active high
half. Lambda and ``RATE`` are not reset and keep their contents through a core reset. ``CTRL``, lambda and
``qp`` are sampled when a CU starts and hold for that CU. ``RATE`` is read live (section 3.2).

3.2 Concurrent access
---------------------

The core executes the requests of this node one at a time, in the order in which they entered the node.
A read returns the value after every earlier write and before every later one, so of two writes to one
register the later one stands.

A CU starts in a ``clk`` cycle after its descriptor and its last original transfer have been taken and after
the CU before it has been decided. A CU is decided before its result is offered. ``CTRL`` and lambda are
sampled in the start cycle, so a write that the core executes in that cycle is seen by the next CU. A source
that must bind a register change to a CU can rely on the two rules below. Between them a CU takes the old or
the new value, never a mixture of the two halves of lambda.

* A write applies to CU ``n`` and every later CU if a read that follows it is answered (section 4.1) before the
  later of CU ``n``'s descriptor transfer and its last original transfer.
* A write does not apply to CU ``n`` or any earlier CU if it enters the node after any output transfer of CU
  ``n``.

``RATE`` is read live, throughout the costing of each TU. A CU that runs while a ``RATE`` entry changes may
report any of its candidates' trees, and its levels and reconstruction are always those of the tree that it
reports. A change made before the CU starts or after it is decided follows the rules above.

``STATUS`` bit 1 and ``CU_COUNT`` follow the engine, and a read returns their value in the cycle in which the
core executes it. A read that overlaps a result transfer returns the count before or after it, and one that
overlaps the start or the end of activity returns either value of bit 1. ``STATUS`` bit 0 is set at the ``clk``
edge after the transfer of the descriptor that sets it, and a write of 1 to the bit that takes effect at the
transfer's edge or at that edge leaves it set.

3.3 Clock gate overrides
------------------------

``GATE`` bit ``i`` holds the unit clock gate of unit ``i`` open: 0 input stage and neighbour store,
1 predictors and reference builders, 2 forward transforms, 3 quantizer and dequantizer, 4 inverse transforms,
5 reconstruction and cost, 6 sequencer, 7 output drain. The bits change power only, never function.

4 Register ring
===============

4.1 Packets
-----------

The ring is a daisy chain on ``ring_clk``. Each node copies ``ring_in_valid`` and ``ring_in_data`` to
``ring_out_valid`` and ``ring_out_data`` one ring cycle later, unless it consumes the packet or fills an empty
slot. An empty slot that the node does not fill keeps its data, and the slot of a consumed request leaves with
the consumed packet on ``ring_out_data``. There is no back-pressure. A packet has the fields below.

======= ============ ==============================================================================
Bits    Field        Meaning
======= ============ ==============================================================================
31      ``write``    Request: 1 write, 0 read. Response: 1 error
30      ``response`` 1 for a response packet
29:24   ``node``     Request: hops to the target node. Response: 0
23:16   ``address``  Register address
15:0    ``data``     Write data, or read data in a response (0 with an error). Ignored in a read
                     request
======= ============ ==============================================================================

A packet enters the node at the ``ring_clk`` edge at which the node samples it on ``ring_in_valid`` and
``ring_in_data``, and leaves at the edge at which the node loads it onto ``ring_out_valid`` and
``ring_out_data``. The next node takes it one ring cycle later. A read is answered when its response leaves.

A request with ``node`` 0 is consumed by this node, and its slot leaves the node empty, except for a read
refused at once (section 4.2). A request with ``node`` above 0 is passed on with ``node`` one less. Responses
pass unchanged. A read is answered with exactly one response packet, carrying the same address, which the node
puts into the first empty slot (``ring_in_valid`` 0) after the data is ready, never into the slot of a
consumed request. Writes get no response.

4.2 Crossing
------------

Requests for this node cross into ``clk`` through a four-entry asynchronous FIFO, and responses return through
a second one. Each FIFO holds four packets. The node tracks at most four reads that wait for a response, as
many as the response FIFO holds, so the core never holds a response back and reads its request FIFO at one
entry a ``clk`` cycle. A request FIFO therefore never fills while ``clk`` runs at 833 ps or at 943 ps. A request
that finds its FIFO full is answered as if the core were in reset (section 5.3). A read that arrives while four
reads wait is answered at once with an error response, in the slot that carried it. Every other read waits from
the edge at which it enters until the edge at which its response leaves, also when it is answered with an error
in its turn, unless a ring reset drops it (section 5.2). Other responses leave in the order of their reads. A
read response leaves the ring node 4 or 5 ring cycles after its request entered the node, depending on the
phase of the two clocks, if the slot is empty then, and otherwise in the first empty slot after that. A
synchronizer that resolves late can add one ring cycle.

A response's word is taken from its FIFO only in the ring cycle in which the response leaves, and a request's
word is used by the core only while the core side sees its entry full (Feodosia-RQT specification, section 6.2).

5 Resets
========

At power-up both resets must be asserted together for at least three ``ring_clk`` periods, so that the
crossing's handshake flops of each domain take their reset values from the other domain.

5.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` and must be held low for at least three ``clk`` periods. The synchronized
core reset is asserted from the second ``clk`` edge after ``rst_n`` falls to the second edge after it rises.
While it is asserted ``desc_ready``, ``orig_ready``, ``res_valid``, ``lvl_valid`` and ``rec_valid`` are 0, so
no data port transfers from the third edge after the fall through the second edge after the rise. The data ports do not wait for the crossing handshake of section 5.3, so they work
while the ring is held in reset. Work in progress, buffered descriptors and samples, and partly sent CUs are
dropped. The sinks discard any partial CU. The CTU column count restarts at 0, so the source must resume at a
picture start. If the first descriptor after a core reset is not a picture start, ``STATUS`` bit 0 is set, and
the CU is processed with column 0. ``CTRL``, ``GATE``, ``STATUS`` and ``CU_COUNT`` take their reset values.
Lambda and ``RATE`` keep theirs. The line buffer, the CTU column buffer and the corner registers hold unknown
values after a core reset, which a picture start never reads.

5.2 Ring reset
--------------

``ring_rst_n`` is synchronized to ``ring_clk`` and must be held low for at least three ``ring_clk`` periods.
With ring edges counted as in section 5.3, ``ring_out_valid`` and ``ring_out_data`` are 0 from edge 2 after
``ring_rst_n`` falls through edge 1 after it rises, and ring input at those edges is ignored. A synchronizer that
resolves late can move either edge one ring cycle later. Requests still in either FIFO are dropped, and reads
among them get no response. The core registers keep their values.

A write that enters the node at edge 0 after ``ring_rst_n`` falls or earlier is applied. One that enters at
edge 1 is dropped, or applied if the synchronizer resolves late, and from edge 2 on every request is ignored. A
read response leaves the node at edge 1 or earlier (edge 2 with a late synchronizer), or not at all. With
``clk`` at 833 ps or at 943 ps the core takes a request out of the FIFO a few ``clk`` cycles after it enters, so
a request is still in the FIFO at a ring reset only while ``clk`` is slower or stopped.

5.3 Crossing window
-------------------

A reset of either domain clears both sides of the two crossing FIFOs. Each side stays cleared until the other
side has seen the reset through a four-phase handshake, so a reset pulse of any length that its own
synchronizer captures clears both sides together. The core side stays cleared for three more ``clk`` cycles
after the handshake, until the ring side's zeroed pointers are certain to have crossed, so no request or
response that was in a FIFO before the reset is executed or sent after it. A reset that arrives while the
previous handshake is still completing starts a handshake of its own after it.

The ring cycles below are counted by the rising edge of ``ring_clk`` at which the ring node takes a request.
Edge 0 is the first rising edge after the reset port changes, and edge -1 the last one before. The bounds hold
with ``clk`` at 833 ps or at 943 ps and were measured in simulation. A synchronizer that resolves late can move
each bound one ring cycle later.

The core stops taking requests two or three ``clk`` cycles after ``rst_n`` falls, and the ring node sees the
core reset one or two ring cycles later. A write that enters at edge -1 is lost, and one that enters at edge -2
can be lost. From edge 0 after ``rst_n`` falls through edge 1 after ``rst_n`` rises, the ring node drops every
write and answers every read with an error response. Requests from edge 2 to edge 6 after ``rst_n`` rises are
served, dropped or answered with an error, depending on the phase of the clocks and on the length of the
pulse, and from edge 7 on they are served. Of the reads that entered before ``rst_n`` falls, a response that
leaves the node at edge 0 or earlier carries data, one that leaves at edge 1 or 2 carries data or is an error
response, and one that leaves after edge 2 is an error response. This includes reads whose request or response
was in a FIFO when it was cleared. Outside these windows a reset causes no error response.

After ``ring_rst_n`` rises, requests at edges 0 and 1 are ignored, because the synchronized ring reset is still
asserted. Requests from edge 2 to edge 5 are served, dropped or answered with an error while the handshake
completes, and from edge 6 on they are served.

6 Concurrent requests
=====================

The table below lists every case in which two requests meet on one register, buffer or port, with its outcome
and the section that gives it. Edges are ring edges counted as in section 5.3.

.. list-table::
   :header-rows: 1
   :widths: 34 46 10

   * - Case
     - Outcome
     - Section
   * - A write and a read of one register in consecutive ring slots, in either order
     - The read returns the value before the write if it entered first, and the written value otherwise
     - 3.2
   * - Two writes to one register before either is executed
     - Both are applied in ring order, and the later one stands
     - 3.2
   * - A read of a register while a write to it crosses into the core
     - The read returns the written value
     - 3.2
   * - A ``CTRL`` or lambda write between a CU's descriptor and its start
     - The CU takes the new value if the write is confirmed before its descriptor and last original transfer
       are both taken, the old one if the write enters after an output transfer of the CU, and either value
       in between
     - 3.2
   * - A ``CTRL`` or ``LAMBDA_HI`` write executed in a CU's start cycle
     - The CU takes the old value, and the next CU the new one
     - 3.2
   * - A ``LAMBDA_LO`` write alone, around a CU start
     - No CU sees it until the next ``LAMBDA_HI`` write takes effect
     - 3.1
   * - A ``RATE`` write while a CU is costed
     - The CU may report any of its trees, and its levels and reconstruction are those of the reported tree
     - 3.2
   * - A ``GATE`` write while CUs run
     - Power changes, function does not
     - 3.3
   * - A read of ``STATUS`` bit 1 or ``CU_COUNT`` in the cycle of the event that changes it
     - Either value
     - 3.2
   * - A write of 1 to ``STATUS`` bit 0 at the edge that sets it or at the descriptor transfer before it
     - The bit stays set
     - 3.2
   * - A write to ``CU_COUNT``, to ``STATUS`` bit 1 or to an unmapped address
     - Ignored; a read of an unmapped address gets an error response
     - 3.1
   * - A response that is ready while the slots are full, or when a request of this node arrives
     - It waits for the first slot that arrives empty, and the slot of a consumed request leaves empty
     - 4.1
   * - A read that arrives while four reads wait
     - Answered at once with an error response in its own slot
     - 4.2
   * - A request that finds the request FIFO full (``clk`` slower than 943 ps or stopped)
     - A write is dropped, and a read gets an error response in its turn
     - 4.2
   * - Ring requests from edge 0 after ``rst_n`` falls to edge 1 after it rises
     - Writes dropped, reads answered with an error; from edge 2 to 6 served or refused; from edge 7 served
     - 5.3
   * - A core reset with read responses in flight
     - Data if the response leaves by edge 0, data or error at edges 1 and 2, error after edge 2
     - 5.3
   * - Ring requests around the fall of ``ring_rst_n``
     - Writes up to edge 0 applied, at edge 1 dropped or applied, from edge 2 ignored; responses leave by
       edge 1 or never
     - 5.2
   * - Ring requests in the first cycles after ``ring_rst_n`` rises
     - Edges 0 and 1 ignored, edges 2 to 5 served or refused, from edge 6 served
     - 5.3
   * - A ring reset while requests wait in the request FIFO
     - They are dropped, and reads among them get no response
     - 5.2
   * - A core reset while the ring is held in reset
     - The data ports open without the crossing handshake; the ring follows section 5.3 once released
     - 5.1
   * - A descriptor or original transfer offered during a core reset
     - Not taken while the synchronized reset is asserted; taken after it as the first CU of the reset
     - 5.1
   * - Descriptors offered back to back while sinks stall
     - Taken until three CUs wait beyond the last result taken, then ``desc_ready`` stays 0
     - 2.6
   * - Sinks that stall at different times
     - Each stream keeps CU order, and the other streams go on
     - 2.6
   * - A second reset while the handshake of the first completes
     - It starts a handshake of its own after the first
     - 5.3
