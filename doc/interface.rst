=====================================
Feodosia-RQT interface specification
=====================================

The block ``rqt`` takes one 16x16 luma CU at a time, with its descriptor and its original samples, and
returns the chosen transform tree and intra mode with the tree's quantized levels and reconstruction.
This document specifies what is seen at the ports and in the registers, fully enough to verify the block
from it. The functions that produce the results are specified in the Feodosia-RQT specification, section 3.

1 Ports
=======

1.1 Port list
-------------

The block has the ports below. Every data interface is valid/ready on ``clk``. A transfer happens on a
rising edge of ``clk`` at which both ``_valid`` and ``_ready`` are 1.

=================== ===== ====== ============== ==================================================
Port                Dir   Width  Clock          Use
=================== ===== ====== ============== ==================================================
``clk``             in    1      -              Core clock, 943 ps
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

Bits not listed read as 0. ``STATUS`` bit 1 reads 0 when no CU is pending or in progress.
``CTRL`` bit 0 cleared disables depths 1 and 2 both. With depth 2 disabled each split quadrant holds its 8x8
TU. Lambda is 24 bits in Q8. ``LAMBDA_LO`` and ``LAMBDA_HI`` read back the staged low half and the active high
half. Lambda and ``RATE`` are not reset and keep their contents through a core reset. ``CTRL``, lambda and
``qp`` are sampled when a CU starts and hold for that CU. ``RATE`` is read live, so a write during a CU may
change that CU's choice. Its levels, reconstruction and result always agree with each other for the tree that
is reported.

3.2 Concurrent access
---------------------

Register writes are applied in ring order. A read returns the value after every earlier write of the same
node. A CU samples lambda in the cycle in which it starts, so a ``LAMBDA_HI`` write that takes effect at the
end of that cycle is seen by the next CU. A write to ``STATUS``
bit 0 with 1 in the same cycle as the event that sets it leaves the bit set.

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
slot. There is no back-pressure. A packet has the fields below.

======= ============ ==============================================================================
Bits    Field        Meaning
======= ============ ==============================================================================
31      ``write``    Request: 1 write, 0 read. Response: 1 error
30      ``response`` 1 for a response packet
29:24   ``node``     Request: hops to the target node. Response: 0
23:16   ``address``  Register address
15:0    ``data``     Write data, or read data in a response (0 with an error)
======= ============ ==============================================================================

A request with ``node`` 0 is consumed by this node. A request with ``node`` above 0 is passed on with ``node``
one less. Responses pass unchanged. A read is answered with exactly one response packet, carrying the same
address, which the node puts into the first empty slot (``ring_in_valid`` 0) after the data is ready. Writes
get no response.

4.2 Crossing
------------

Requests for this node cross into ``clk`` through a four-entry asynchronous FIFO, and responses return through
a second one. Each FIFO holds four packets. The node tracks at most four reads that wait for a response, as
many as the response FIFO holds, so the core never holds a response back and reads its request FIFO at one
entry a ``clk`` cycle. A request FIFO therefore never fills while ``clk`` runs at its rated period. A request
that finds its FIFO full is answered as if the core were in reset (section 5.3). A read that arrives while four
reads wait is answered at once with an error response, in the slot that carried it. Other responses leave in
the order of their reads. A read response leaves the ring node 4 or 5 ring cycles after its request entered
the node, depending on the phase of the two clocks, if the slot is empty then, and otherwise in the first empty
slot after that. A synchronizer that resolves late can add one ring cycle.

5 Resets
========

At power-up both resets must be asserted together for at least three ``ring_clk`` periods, so that the
crossing's handshake flops of each domain take their reset values from the other domain.

5.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` and must be held low for at least three ``clk`` periods. While the
synchronized core reset is asserted ``desc_ready`` and ``orig_ready`` are 0 and ``res_valid``, ``lvl_valid``
and ``rec_valid`` are 0. The data ports do not wait for the crossing handshake of section 5.3, so they work
while the ring is held in reset. Work in progress, buffered descriptors and samples, and partly sent CUs are
dropped. The sinks discard any partial CU. The CTU column count restarts at 0, so the source must resume at a
picture start. If the first descriptor after a core reset is not a picture start, ``STATUS`` bit 0 is set, and
the CU is processed with column 0. ``CTRL``, ``GATE``, ``STATUS`` and ``CU_COUNT`` take their reset values.
Lambda and ``RATE`` keep theirs. The line buffer, the CTU column buffer and the corner registers hold unknown
values after a core reset, which a picture start never reads.

5.2 Ring reset
--------------

``ring_rst_n`` is synchronized to ``ring_clk`` and must be held low for at least three ``ring_clk`` periods.
While the synchronized ring reset is asserted, ``ring_out_valid`` is 0 and ring input is ignored. Requests
still in either FIFO are dropped, and reads among them get no response. The core registers keep their values.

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
with ``clk`` at its rated period and were measured in simulation. A synchronizer that resolves late can move
each bound one ring cycle later.

The core stops taking requests two or three ``clk`` cycles after ``rst_n`` falls, and the ring node sees the
core reset one or two ring cycles later. A write that enters at edge -1 is lost, and one that enters at edge -2
can be lost. From edge 0 after ``rst_n`` falls through edge 1 after ``rst_n`` rises, the ring node drops every
write and answers every read with an error response. Requests from edge 2 to edge 6 after ``rst_n`` rises are
dropped or answered with an error, depending on the phase of the clocks and on the length of the pulse, and
from edge 7 on they are served. Of the reads that entered before ``rst_n`` falls, a response that leaves the
node at edge 0 or earlier carries data, and one that leaves after edge 2 is an error response. This includes
reads whose request or response was in a FIFO when it was cleared. Outside these windows a reset causes no
error response.

After ``ring_rst_n`` rises, requests at edges 0 and 1 are ignored, because the synchronized ring reset is still
asserted. Requests from edge 2 to edge 5 are dropped or answered with an error while the handshake completes,
and from edge 6 on they are served.
