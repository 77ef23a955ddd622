==============================
Feodosia-RQT integration notes
==============================

The block ``rqt`` is delivered as a hard macro for the encoder core. Each encoder core holds one copy, and the
eight copies of the transcoder are identical, so nothing in the block depends on its place in the chip. The die
is 266.112 x 168.480 um, with the core 2.16 um inside it on every side (route_full_7). Every signal pin lies on
the south or the west edge, and the supply pins are straps on M9. The block has two clocks, ``clk`` at 833 ps
and ``ring_clk`` at 10 ns, and two modes, ``func`` and ``shift``.

Each figure below names the run that gave it. The final layout of release 1.2, the 1.20 GHz grade, is run
route_833_5, and its sign-off run is signoff_full_11, which rebuilt the same final DEF as the earlier closure
run signoff_full_10. Release 1.2 takes the RTL of release 1.1 with the drain's
three valids gated by the synchronized core reset (design review, finding R31). Its flow runs again from synthesis
with ``clk`` at 833 ps in every constraint, while synthesis maps for 943 ps. Synthesis, placement, clock tree and
routing take the RTL of release 1.1 and give the layout of run route_833_3. The last layout stage adds the gating
as a functional ECO, which turns the inverter behind each of ``res_valid``, ``lvl_valid`` and ``rec_valid`` into a
NOR2 with the synchronized core reset, before its timing repair. The layout's timing repairs size, buffer and swap
cells but rebuild no logic, and they may also use SLVT cells, which make up 17.2% of the logic cells (24,277 of
141,378, route_833_5). The floorplan is that of route_full_7, the layout of release 1.0, and the final layouts of
all three releases have the same die, signal pins and M9 straps. Figures of the die, the pin spans and the M9
straps therefore name route_full_7. Figures of release 1.1 (route_full_8, signoff_full_5) are given in a few
places for comparison and are marked as such.

Run signoff_full_11 signed off the block at 833 ps (SIGNOFF PASS, 29 checks passed). The RTL check passed 7 of
7 items and proved the next states of 23,440 of the 25,721 registers and all 1,225 memory inputs equal to the
RTL. Its other compare points rest on 64 random runs of 20,000 cycles, which found no difference. The project's
equivalence job proves the routed netlist, with the ECO's three gates turned back into inverters, equal to the
RTL of release 1.1. The figures below that name signoff_full_10 come from its sdc, constrained, slack, clocks,
IR drop and power checks and from the project's own checks that ``make signoff`` ran, which signoff_full_11
repeated on the same layout. The release run of the grade has not been made.

1 Hand-off
==========

``make views`` writes the hand-off views of the final routed database into ``build/flow/views``, and
``make views-check`` checks them against each other and against the layout. The views are listed below.

=============== ======================================== ===================================================
View            File                                     Contents
=============== ======================================== ===================================================
Layout          ``rqt.gds``                              GDS merged with the kit's cells, memories as boxes
Abstract        ``rqt.lef``                              Outline, pins and obstructions
Timing          ``rqt_slow.lib``, ``rqt_typical.lib``,   Liberty model of the block, one file for each corner
                ``rqt_fast.lib``
Netlist         ``rqt.v``                                Sign-off netlist with scan, without taps, fillers
                                                         and decaps
LVS netlist     ``rqt_lvs.v``                            Every cell, with the supply connections
Parasitics      ``rqt_slow.spef``, ``rqt_typical.spef``, SPEF of the routed layout at each corner
                ``rqt_fast.spef``
Constraints     ``rqt_func.sdc``, ``rqt_shift.sdc``      Functional and scan-shift modes, as committed
View SDC        ``rqt_view.sdc``                         Constraints that the timing views were written with
Power           ``rqt_power.rpt``                        Standard-cell power at full, partial and idle load,
                                                         typical corner, memories apart as estimates
=============== ======================================== ===================================================

1.1 Views folder
----------------

The folder holds a file ``MANIFEST`` that lists every view with its size in bytes, its SHA-256 and its origin.
Its header gives the commit of the checkout that wrote the views, whether that checkout had uncommitted
changes, the run folder and the time at which the final database was written. The layout, netlists and
parasitics are copies, so a later run of the flow does not change a folder that has been handed off. The power
report names the database and the parasitics that it was made from, and the views check fails if they are not
those of the views.

1.2 Abstract and netlists
-------------------------

The abstract has the die as its outline and carries the exact coordinates of every pin. Its obstructions are
described in section 8. The sign-off netlist leaves out the taps, fillers and decaps, because they carry no
logic and have no timing view. The LVS netlist keeps every cell and names the supply pins of each instance.

1.3 Timing views
----------------

Each corner's view is written by the router in a session that loads only that corner's cell libraries and
parasitics. With the slow and fast corners loaded together, the fast view took the slow corner's least clock
period (931.5 ps in place of 584.1 ps on run route_full_5), so one shared session would give wrong figures.

The views are written from the functional constraints without their ``set_driving_cell`` line. A timer that
counts the clock port's driver into every arc of the model would otherwise show the parent better hold at the
block's inputs than flat timing does. The router used here leaves the driver out of the model itself, but the
view constraints keep the views the same under a timer that does not. ``rqt_view.sdc`` holds the constraints
as read. The parent sets its own drivers and loads, since the tables of the model span the input transition and
the output load. The arcs include the 5% derates and the clock uncertainty of the functional constraints. A
parent that derates the model's delays again counts the derate twice, which is pessimistic. The model leaves
out path exceptions that have ``-to`` or ``-through``, so the scan outputs carry clock-to-output arcs although
the functional mode does not time them.

The Liberty area is the die area, 44,834.6 um2 (signoff_full_10), as in the abstract, in place of the model's sum
of cell areas. The corners are those of the cell libraries, as given below.

======== ======= =========== ============================================
Corner   Supply  Temperature Cell libraries
======== ======= =========== ============================================
slow     0.63 V  100 C       SS, the sign-off corner for setup
typical  0.70 V  25 C        TT, the corner of power and IR drop
fast     0.77 V  0 C         FF, the sign-off corner for hold
======== ======= =========== ============================================

The table below gives the main figures of ``clk`` in the views of route_833_5, as ``make views-check`` printed
them in signoff_full_10, read at a clock transition of 20 ps and an output load of 5 fF. Latency is the clock tree
delay from the pin to the registers, early and late. Setup and hold are the largest requirements at any input,
measured from the clock pin. The largest clock to output at the slow corner is that of ``scan_out[3]``, which
the functional mode does not time, and among the data outputs that of ``rec_valid`` (624.0 ps). The largest
setup is that of ``scan_en``, which is static in the functional mode, and among the data inputs that of
``orig_valid`` (15.1 ps at the slow corner).

======== ============== ================= ========== ========= =============
Corner   Latency (ps)   Clock to output   Setup (ps) Hold (ps) Least period
                        (ps)                                   (ps)
======== ============== ================= ========== ========= =============
slow     305.8 to 376.7 457.1 to 739.0    345.4      264.1     815.5
typical  229.0 to 284.4 331.6 to 529.7    242.1      194.7     633.6
fast     183.3 to 236.1 259.3 to 412.6    186.7      159.8     563.8
======== ============== ================= ========== ========= =============

The latency is 4 to 12 ps shorter than in the views of release 1.1, which gave 317.7 to 388.8 ps at the slow
corner, 236.4 to 291.3 ps at the typical corner and 189.1 to 240.4 ps at the fast corner (route_full_8,
signoff_full_5). A parent clock tree that was balanced for release 1.1 must therefore be balanced again.

The hold requirements follow from the clock latency inside the block, so the parent's clock tree must reach
``clk`` about that much earlier than its own registers (section 3). The model's hold arcs carry this
requirement to the parent. The block's own port hold at the fast corner depends on the input driver, and the
table below gives the worst hold slack of each group of inputs with the driver of the functional constraints
(``BUFx2_ASAP7_75t_R``) and with an ideal driver (route_833_3, timing query on the fast parasitics; the ECO of
route_833_5 leaves these paths as they are).

=========== ============================== ==============================
Inputs      ``BUFx2_ASAP7_75t_R`` driver   Ideal driver
=========== ============================== ==============================
Data        12.7 ps, ``orig_data[34]``     12.2 ps, ``orig_data[34]``
Ring        16.1 ps, ``ring_in_data[30]``  11.7 ps, ``ring_in_data[24]``
=========== ============================== ==============================

No input misses hold with an ideal driver, so the block's input hold does not rely on the parent's driver. On
release 1.1 the worst data input had 13.0 ps with the driver, and ``desc_data[13]`` missed hold by 1.4 ps with
an ideal driver (route_full_8).

1.4 Checks
----------

``make views-check`` runs ``checks/views_check.py`` on the views folder and the final DEF. It fails unless every
item below holds.

- The manifest lists every file of the folder, and each file has the listed size and SHA-256.
- The abstract's size equals the DEF's die, and every pin shape lies inside the outline.
- The abstract's signal pins equal the netlist's ports and the DEF's pins in name and direction, and its
  supply pins equal those of the LVS netlist.
- Each Liberty view has one cell ``rqt`` with the netlist's ports, ``clk`` and ``ring_clk`` as its clocks, the
  die area, and the supply and temperature of its corner.
- The fast view's clock-to-output delays, clock latencies and least periods are each shorter than the typical
  view's, and those shorter than the slow view's, and all views have the same arcs.
- Each SPEF names the design and the netlist's ports.
- The SDC files equal the committed ones, and ``rqt_view.sdc`` equals ``rqt_func.sdc`` without its
  ``set_driving_cell`` line.
- The power report exists, names the database and parasitics of the views, and gives the share of full load
  for each load with its verdict.

2 Pins
======

The block has 321 signal pins, 218 on the south edge and 103 on the west edge, and the two supply pins ``VDD``
and ``VSS`` on M9 (section 7). The north and east edges have no pins. The order on each edge is that of the
interface specification, section 1.2, and matches the spine that is already laid out.

Every pin is a rectangle at the die edge, 0.192 um deep. South pins are 0.024 um wide on M5 and west pins
0.032 um high on M6. The pins of an edge are spread evenly from 4.32 um inside one core corner to 4.32 um
inside the other, each centred on a routing track, which places them about 1.167 um apart on the south edge
and 1.525 um apart on the west edge (route_full_7). The exact coordinates of every pin are those of the
abstract, ``rqt.lef``.

The table below gives the groups in their order along each edge, west to east on the south edge and south to
north on the west edge. Within each data interface the pins run ``_valid``, ``_ready``, then ``_data[0]`` to the
most significant bit. Every bus on the west edge runs from bit 0 in the south. The span runs from the centre of
the first pin of the group to that of the last, measured along the edge from the die's south-west corner.

===== ============================================ ====== ===== ==== ===================================
Order Group                                        Side   Layer Pins Span, route_full_7 (um)
===== ============================================ ====== ===== ==== ===================================
1     ``desc_valid``, ``desc_ready``,              south  M5    34   x = 6.492 to 44.988
      ``desc_data[0..31]``
2     ``orig_valid``, ``orig_ready``,              south  M5    66   x = 46.140 to 121.980
      ``orig_data[0..63]``
3     ``res_valid``, ``res_ready``,                south  M5    18   x = 123.132 to 142.956
      ``res_data[0..15]``
4     ``lvl_valid``, ``lvl_ready``,                south  M5    66   x = 144.156 to 219.948
      ``lvl_data[0..63]``
5     ``rec_valid``, ``rec_ready``,                south  M5    34   x = 221.148 to 259.644
      ``rec_data[0..31]``
1     ``scan_en``                                  west   M6    1    y = 6.480
2     ``scan_in[0..15]``                           west   M6    16   y = 8.016 to 30.864
3     ``scan_out[0..15]``                          west   M6    16   y = 32.400 to 55.248
4     ``ring_rst_n``                               west   M6    1    y = 56.784
5     ``ring_in_valid``, ``ring_in_data[0..31]``   west   M6    33   y = 58.320 to 107.088
6     ``ring_out_valid``, ``ring_out_data[0..31]`` west   M6    33   y = 108.624 to 157.456
7     ``ring_clk``                                 west   M6    1    y = 158.928
8     ``rst_n``                                    west   M6    1    y = 160.464
9     ``clk``                                      west   M6    1    y = 162.000
===== ============================================ ====== ===== ==== ===================================

3 Clocks
========

The two clocks are listed below. They are asynchronous to each other, and every path between them is bounded
by one ``clk`` period (833 ps, clock latency ignored) without a hold check.

=============== ============ ============ ============= ============= =========================================
Clock           Pin          Func         Shift         Uncertainty   Domain
=============== ============ ============ ============= ============= =========================================
``clk``         west, M6     833 ps       10 ns         28 ps setup,  Datapath, memories, configuration
                                                        8 ps hold     registers, scan chains 0 to 14
``ring_clk``    west, M6     10 ns        10 ns         28 ps setup,  Ring node, scan chain 15
                                                        8 ps hold
=============== ============ ============ ============= ============= =========================================

The insertion delay of a register is the delay of the clock from the block's clock pin to the register's clock
pin, midway between its early and late arrival. The table below gives it for the port registers, the registers
that the data or ring ports reach or that reach them, on the extracted wires of route_833_5. The slow and fast
figures are the flow's clock report, which finds one set of port registers and reads it at both corners. That
report covers no other corner, so the typical figures come from a timing query on the typical libraries and
parasitics, for the same set of registers. The last column, from a query at each corner, is the mean insertion
delay of all the clock's registers (memories and clock gates left out), which is the edge that the port budgets
of section 4 count from.

============ ======== ========== ============================= ==========================
Clock        Corner   Port       Insertion delay, mean         Mean of all registers,
                      registers  (min to max), ps              ps
============ ======== ========== ============================= ==========================
``clk``      slow     199        339.8 (326.2 to 348.1)        337.4
``clk``      typical  199        251.3 (243.8 to 256.6)        251.8
``clk``      fast     199        201.0 (195.5 to 205.1)        203.2
``ring_clk`` slow     39         188.6 (187.7 to 191.0)        188.2
``ring_clk`` typical  39         135.0 (133.2 to 137.0)        135.1
``ring_clk`` fast     39         104.0 (101.9 to 106.1)        104.5
============ ======== ========== ============================= ==========================

The port registers are found from the worst path of each port, so a query that finds them again at each corner
gets a different set. At the slow corner it finds the same 199 registers as the clock report. At the typical and
fast corners it finds 185 and 183 registers, whose means of 251.5 and 201.0 ps lie within 0.2 ps of the table's.
Release 1.1 gave means of all registers of 350.2, 260.6 and 209.6 ps for ``clk`` and 182.4, 133.6 and 105.5 ps
for ``ring_clk`` from the slow to the fast corner (route_full_8). Those of ``clk`` are 6.4 to 12.8 ps earlier.
Those of ``ring_clk`` are 5.8 ps and 1.5 ps later at the slow and typical corners and 1.0 ps earlier at the fast
corner.

The clock tree starts at a strong buffer beside the ``clk`` pin, which drives a trunk to the root at the mean
position of the registers (Feodosia-RQT specification, section 7.5). The port registers of ``clk`` lie within
13.6 ps of their own mean at the slow corner and 5.5 ps at the fast corner, and those of ``ring_clk`` within
2.3 ps and 2.1 ps (route_833_5). The memories' clock pins arrive 331.0 to 359.1 ps after the ``clk`` pin at the
slow corner and 196.3 to 208.6 ps at the fast corner (route_833_5).

The sign-off command holds every port register within 5% of the period or 30 ps of the mean arrival, which
allows 41.7 ps for ``clk`` and 500 ps for ``ring_clk`` in the functional mode. It counts its own set of port
registers, 478 of ``clk`` and 39 of ``ring_clk`` in this mode, on its own extraction of the layout. The table
below gives the largest distance from the mean that it read at each corner (signoff_full_10).

======== =============== =================
Corner   ``clk`` (ps)    ``ring_clk`` (ps)
======== =============== =================
slow     10.0            2.4
typical  7.0             2.0
fast     8.6             2.7
======== =============== =================

In the shift mode, with both clocks at 10 ns, the largest is 11.1 ps, on ``clk`` at the fast corner, where the
command counts 509 port registers of ``clk``. The mean that the command measures from is 341.6, 255.5 and
206.7 ps for ``clk`` and 189.5, 136.2 and 105.7 ps for ``ring_clk`` at the slow, typical and fast corners
(signoff_full_10). These are 1.1 to 4.2 ps later than the timing query's mean of all registers on the same
layout, the last column of the insertion delay table, and the difference was not traced.

The parent must treat the ``clk`` pin as a sink of its own clock tree, with the block's registers the mean
insertion delay behind the pin. A parent register that launches into the block or captures from it is then
clocked at the block's mean arrival, which is the edge that the port budgets assume. The same holds for
``ring_clk`` and the parent's ring registers.

4 Port budgets
==============

Every port delay of the constraints counts from the clock edge as it arrives at the block's registers, not at
the clock pin. The constraints set each delay against the register whose clock arrives nearest the clock's mean
arrival at every corner (``at_mean_arrival``), so the reference edge is the last column of the insertion delay
table in section 3.

The data inputs are ``desc_valid``, ``desc_data``, ``orig_valid``, ``orig_data``, ``res_ready``, ``lvl_ready``
and ``rec_ready``, and the data outputs are the other pins of the five data interfaces. The ring inputs are
``ring_in_valid`` and ``ring_in_data``, and the ring outputs ``ring_out_valid`` and ``ring_out_data``. In the
shift mode the data ports, ``rst_n``, ``scan_en`` and the scan pins of chains 0 to 14 count from ``clk``, and
the ring ports, ``ring_rst_n`` and the scan pins of chain 15 from ``ring_clk``.

The table below gives the delays that the constraints set outside the block and the time that the block keeps
for itself. The maximum delay is the parent's share of the period. For an input it runs from the reference edge
to the block's pin and includes the parent's clock-to-output, logic, wire and driver. For an output it runs from
the block's pin to the parent's capturing register and includes that register's setup. The block's share holds
its own logic, its clock uncertainty and its register setup.

=================== ====== ============ ================ ======== ==================================
Ports               Mode   Clock        Maximum outside  Minimum  Block's share
=================== ====== ============ ================ ======== ==================================
Data inputs         func   ``clk``      377 ps           0        456 ps from the pin to a register
Data outputs        func   ``clk``      425 ps           0        408 ps from a register to the pin
Ring inputs         func   ``ring_clk`` 5,000 ps         0        5,000 ps
Ring outputs        func   ``ring_clk`` 5,000 ps         0        5,000 ps
Every clocked port  shift  its own      5,000 ps         0        5,000 ps
=================== ====== ============ ================ ======== ==================================

The minimum delays are 0. The block therefore assumes that no input changes before the reference edge, and the
parent must meet its own registers' hold requirement beyond the output pins. The block meets its 8 ps hold
uncertainty inside. The budgets hold for a ``BUFx2_ASAP7_75t_R`` driving every input and a load of 5 fF on
every output. A weaker driver or a larger load must be counted in the parent's share.

In the functional mode ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``scan_in`` are asynchronous or static. The
constraints bound the path from each of these pins to its first register by 833 ps, and the path from the
last register of each chain to ``scan_out`` likewise, with clock latency ignored and no hold check. The parent
times nothing on these pins in this mode.

The sign-off command checks the delays above against the limits of the specification and times every port
path in both modes at all three corners. In signoff_full_10 the sdc check passed 23 of 23 items, the constrained
check 19 of 19 and the slack check 36 of 36. The worst slacks of the functional mode in that run are given
below. The worst setup path starts at the input ``orig_valid`` at the typical and fast corners. At every corner
the worst output setup path runs from the synchronized core reset (``u_core_rst_sync.q``) to ``rec_valid``, and
the worst output hold path ends at ``res_data[7]``. The worst hold path at the fast corner ends at the scan
input of the register ``u_inv_xform.g_buffer[0].data[43]``, and it is also the worst hold path of the shift
mode.

======== ============ =========== =================== ==================
Corner   Setup (ps)   Hold (ps)   Output setup (ps)   Output hold (ps)
======== ============ =========== =================== ==================
slow     22.4         14.9        79.4                123.9
typical  164.9        13.3        170.1               80.1
fast     223.8        8.4         223.2               54.5
======== ============ =========== =================== ==================

5 Resets and power-up
=====================

Each clock domain has its own reset, active low and asynchronous at the pin. Each is synchronized by two flops
in its own domain and used synchronously inside, so its clock must run while it is held. The table below gives
each reset's rules from the interface specification, section 5.

=============== ============ =================== ============================== ===============================
Reset           Clock        Least assertion     While asserted                 After release
=============== ============ =================== ============================== ===============================
``rst_n``       ``clk``      3 ``clk`` periods   ``desc_ready``, ``orig_ready`` The data ports work once the
                                                 and the valids of the data     synchronized reset is
                                                 ports are 0 from ``clk`` edge  released, without waiting for
                                                 3 after the fall through edge  the ring. Ring requests are
                                                 2 after the rise. Work in      served from ring edge 7 after
                                                 progress is dropped. Lambda    the rise.
                                                 and ``RATE`` keep their
                                                 values, the other registers
                                                 are reset.
``ring_rst_n``  ``ring_clk`` 3 ``ring_clk``      ``ring_out_valid`` and         Ring requests are served from
                             periods             ``ring_out_data`` are 0 from   ring edge 6 after the rise.
                                                 ring edge 2 after the fall
                                                 through edge 1 after the rise,
                                                 and ring input at those edges
                                                 is ignored. Core registers
                                                 keep their values.
=============== ============ =================== ============================== ===============================

The crossing FIFOs between the domains are cleared by a reset of either domain. Each side stays cleared until
the other side has seen the reset through a four-phase handshake, and the core side stays cleared for three
more ``clk`` cycles after it. A reset pulse of any length that its own synchronizer captures therefore clears
both sides together. Ring edges are counted as in the interface specification, section 5.3, from the first
rising edge of ``ring_clk`` after the reset pin changes, and the bounds hold with ``clk`` at 833 ps or at 943 ps.

The power-up sequence is the following:

1. Bring up ``VDD`` with both resets held low, and start both clocks.
2. Hold ``rst_n`` and ``ring_rst_n`` low together for at least three ``ring_clk`` periods (30 ns), so that the
   handshake flops of each domain take their reset values from the other domain. This also covers the three
   ``clk`` periods of the core reset.
3. Release the resets in either order.
4. Send the first ring request at ring edge 7 or later after the later of the two rises, which meets the
   bounds of both resets. ``CTRL``, ``GATE``, ``STATUS`` and ``CU_COUNT`` hold their reset values. Lambda and
   ``RATE`` have no reset value and must be written before the first CU.
5. Start the data interfaces. The block takes no transfer until its synchronized core reset is released,
   because ``desc_ready`` and ``orig_ready`` stay 0 until then. The first descriptor must be a picture start.

A reset of one domain alone while the other runs is allowed. Its effect on requests and responses in flight is
given by the interface specification, sections 5.1 to 5.3. Both resets held low together as in step 2 act at
any time as at power-up, except that lambda and ``RATE`` keep their values.

6 Scan
======

The block holds 16 scan chains. Chains 0 to 14 hold the ``clk`` flops, balanced within one flop, and chain 15 the
``ring_clk`` flops. No chain crosses between the clocks, and no chain ends on the first stage of a synchronizer.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and the scan output is driven by a buffer from the last
flop.

The chains are first stitched by location after the first global placement. Once the clock tree is built, they
are stitched again along it (Feodosia-RQT specification, section 6.4). Each chain takes whole leaves of the tree,
apart from those at its two ends, and runs east along the lower half of its band and back west along the upper
half, taking the flops of each leaf nearest first. It steps to another leaf only where that leaf's clock arrives
at most 10 ps later at the fast corner, unless no leaf near enough allows it, so that the clock-to-output of the
shift path itself covers the hold check and no lock-up latch is needed. The block holds none. In route_833_5 no
step goes to a leaf whose clock arrives more than 10 ps later, and every hold path of the shift mode is met
without a latch (worst 8.4 ps at the fast corner, signoff_full_10). The netlist and the order of the flops
differ from those of release 1.1, so test patterns must be generated again on the netlist of release 1.2.

The layout flow writes the chains' lengths and end flops to ``build/flow/scan_chains.rpt``. The chains are given
below, with the inversion that the scan shift check (``make scan-shift``) found when it shifted through every
chain of the routed netlist.

================================== ============ ======= ================= ==================================
Chain numbers                      Clock        Count   Flops, each       Output against input,
                                                        route_833_5       route_833_5
================================== ============ ======= ================= ==================================
0, 1, 3, 4, 6, 7, 9, 10, 12, 13    ``clk``      10      1,679             Inverted
2, 5, 8, 11, 14                    ``clk``      5       1,680             Not inverted
15                                 ``ring_clk`` 1       204               Not inverted
================================== ============ ======= ================= ==================================

The chains hold all 25,394 flops of the block (route_833_5). The scan flops have only an inverted output, so a
chain inverts its data once for every flop, and a chain of odd length delivers the complement of what was
shifted in.

The clock tree stage writes the figures of the order to ``build/flow/reports/10_cts_scan_order.rpt``. A leaf step
joins consecutive flops on different leaves of the tree, and a gate step joins flops under different clock gates.
The scan wire is an estimate, the sum of the Manhattan distances from each flop of a chain to the next, with the
scan pins at both ends. The figures of all 16 chains are given below (route_833_5).

===================================================== ============
Figure                                                Value
===================================================== ============
Leaf steps                                            1,231
Gate steps among them                                 1,099
Steps to a leaf whose clock arrives over 10 ps later  0
Largest arrival step to the next leaf, fast corner    10.0 ps
Lock-up latches                                       0
Scan wire, order by location                          65.9 mm
Scan wire, order along the tree                       78.0 mm
===================================================== ============

In the shift mode both clocks run at 10 ns and ``scan_en`` is 1, and every clock gate passes its clock because
its test enable is ``scan_en``. The ports then have the budgets of section 4. The constraints time no other
test mode, so capture has no mode of its own. In the functional mode ``scan_en`` must be held at 0. The
sign-off command's equivalence check assumes it held there, and its crossing check takes it as a static input.
``scan_out`` then follows the chains' last flops, and ``scan_in`` is unused.

7 Power grid
============

The block has one supply, ``VDD``, and one ground, ``VSS``. The grid runs from the M1 and M2 rails of the rows
through a lower mesh on M5 and M6 and straps on M7 to the M8 and M9 straps that cross the whole block
(Feodosia-RQT specification, section 7.4). The memories have a finer M5 grid over their M4 rails. M8 carries
horizontal straps and M9 vertical ones, 1.6 um wide with a spacing of 1.0 um between the two nets, and no signal
uses either layer.

The supply pins are the M9 straps. Each supply has 15 straps in route_full_7, each 1.6 um wide and running from
y = 2.151 to 166.329 um. Twelve lie at a pitch of 21.6 um. The power stage adds one pair of ``VDD`` and ``VSS``
straps over the middle of each column of memories that no regular pair crosses. In route_full_7 it added three
pairs, over the original buffer, over the forward transpose and over the east column of reconstruction
memories. The table gives the centre of every strap in route_full_7, in um from the die's west edge.

======== ============================================================= ===================================
Supply   Regular straps, 21.6 um apart                                 Added straps
======== ============================================================= ===================================
``VSS``  7.56, 29.16, 50.76, 72.36, 93.96, 115.56, 137.16, 158.76,     39.658, 126.749, 257.645
         180.36, 201.96, 223.56, 245.16
``VDD``  10.16, 31.76, 53.36, 74.96, 96.56, 118.16, 139.76, 161.36,    42.258, 129.349, 260.245
         182.96, 204.56, 226.16, 247.76
======== ============================================================= ===================================

The limit of static IR drop, 3% per rail, holds for the whole path from the chip's supply to the cells, so the
block's own drop and that of the chip's grid above its pins must add up to no more than 3%. The block's own
drop is measured by the sign-off command at the typical corner (0.70 V) with ideal supplies on every M9 pin
shape, on the workload's power, with each memory counted at 1.5 mW and the line buffer at 3 mW besides what its
Liberty view gives. The table gives the block's drop on the final layout, route_833_5, as sign-off run
signoff_full_10 read it, and the share of the limit that is left to the chip's grid.

=========== ============================= ============================= ==================================
Rail        Block's drop, ir_straps_1     Block's drop, route_833_5     Left to the chip's grid,
                                                                        route_833_5
=========== ============================= ============================= ==================================
``VDD``     1.03% (7.2 mV)                1.43% (10.0 mV)               1.57% (11.0 mV)
``VSS``     1.05% (7.3 mV)                1.22% (8.5 mV)                1.78% (12.5 mV)
=========== ============================= ============================= ==================================

On ``VSS`` the worst point of route_833_5 is the supply of the inverse transpose memory
(``u_inv_xform.u_inv_tp.u_ram``) at x = 137.236 um, y = 152.208 um, as on route_full_7 and route_full_8. On
``VDD`` it is a cell beside the west edge of the level memory ``u_lvl_mem1.u_ram``, at x = 218.565 um, y = 48.870
um, and the supply of the inverse transpose memory drops 1.04% (7.3 mV) on that rail. Run ir_straps_1 measured the
same grid on a layout of the frozen RTL, with 53.78 mW drawn at the typical corner on the workload, memory figures
included, and signoff_full_10 read 58.61 mW on route_833_5. The drop is larger than on release 1.1 (0.95% and 1.12%
at 53.21 mW, route_full_8, signoff_full_5), since the block draws more at the shorter period. Why the ``VDD`` drop
peaks beside ``u_lvl_mem1.u_ram`` was not traced. The chip's grid must feed every M9 pin, because the drop above
was measured with all of them ideal.

The power report that signoff_full_10 wrote for route_833_5 gives the block's own draw at the typical corner, on
the activity of the final netlist's testbench runs, as below. The memories' figures come from their typical-only
views and leave out the memory figures of the limits, which the drop adds. The last column is the sign-off
command's power, which it reads on the workload run alone, so the partial and idle loads have no sign-off
figure.

======== ==================== ================ ================================================
Load     Standard cells (mW)  Memories (mW)    Sign-off power with the memory figures (mW)
======== ==================== ================ ================================================
Full     30.168               14.347           58.61, of which 30.10 memories (signoff_full_10)
Partial  12.836               5.567            Not measured
Idle     2.730                1.289            Not measured
======== ==================== ================ ================================================

The standard cells draw 17.0% more at full load than on release 1.1 (25.787 mW, route_full_8), while the clock
rate rose by 13.2%, and 0.73 mW more when idle. The partial and idle loads are 42.6% and 9.0% of full load,
within their limits of 45% and 15%.

8 Abutment and keep-outs
========================

The abstract blocks every layer that the block uses over the whole outline, apart from the pins. These are M1
to M9 and the implant layers of the three threshold flavours, RVT, LVT and SLVT (route_833_5). The parent can
therefore route no signal across the block on any layer up to M9, and must reach the signal pins from outside
the south and west edges. The layer above M9 (``Pad``) is left free. A parent grid joins the block on its M9
pins, either with its own M9 straps laid on the pins or from the layer above, and it must not cross the block
on M9 elsewhere.

The north and east edges have no pins, so another block can abut the block there. The south and west edges
need a routing channel in front of the pins, on M5 along the south edge and M6 along the west edge, wide enough
for the parent's nets to the spine and to the clock, reset, ring and scan sources. The abstract defines no halo
outside the outline. Inside it, the core lies 2.16 um from the die edge on every side, and no rows lie in that
margin.

Signals inside the block route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only the block's power
straps.

9 Estimates
===========

The figures below rest on estimates, and the parent should keep margin for them.

- The memories have one typical-only Liberty view, which serves every corner. Their timing at the slow and
  fast corners is an estimate, so the constraints derate their delays by 10% early and late in place of the
  5% of the cells. Their power, and with it the IR drop over them, is what that view and the memory figures of
  the limits give.
- One set of RC rules serves every corner. The three SPEF files of the views come from one extraction and are
  the same, so the slow and fast corners differ only in their cell libraries.
- IR drop is judged at the typical corner only, as a static drop with ideal supplies on the M9 pins. The drop at
  the slow and fast corners and any dynamic drop are not measured.
- Power is reported at the typical corner from a testbench run without cell delays, so glitch power is left out.
