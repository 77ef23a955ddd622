==================================================================
route_full_2: first clean route, sign-off timing at commit ea72f09
==================================================================

The flow ran from synthesis to the GDS at commit ea72f09, with the stacked
memories apart (route_full_1). Synthesis gave 130,423 cells from the RTL of
that day. The table below gives the flow's figures after each stage: the slow
corner for setup and the fast one for hold, with placement estimates, global
routes, or extracted wires on the routed layout.

======================== ============ ============ ============ ============
Figure                   Placement    Clock tree   Global route Detailed
                                                                route
======================== ============ ============ ============ ============
Setup WNS, slow          +31.0 ps     +13.2 ps     +11.4 ps     +16.7 ps
Setup TNS                0            0            0            0
Hold WNS, fast           (ideal)      +14.9 ps     +15.0 ps     +11.6 ps
Hold buffers added       -            9,648        2,792        -
Overflow                 1 edge       -            2 edges      -
Router violations        -            -            -            0
Cells                    137,592      148,516      151,343      151,343
Cell area                21,312 um2   22,443 um2   22,721 um2   22,721 um2
Stage time               91 s         118 s        52 s         42 s
======================== ============ ============ ============ ============

Before repair, the clock tree stage read -51.7 ps of setup and -30.6 ps of
hold at the fast corner, and the global route -3.2 ps and -5.3 ps. The
overflow counts gcell edges over the adjusted capacity (a quarter of each
layer's tracks held back), all with free tracks left. The router took six
rounds (10,910 markers in the first) and used 849 mm of wire, none on M1, M8
or M9. The GDS merge took 32 s. The tree's latency at the slow corner is 386
to 419 ps, and the port registers of ``clk`` lie within 17.6 ps of their mean
on extracted wires.

The sign-off command then ran ``--only slack,clocks,electrical -j 4`` on the
routed DEF, extracting its own parasitics. The table below gives its worst
slacks.

====== ======== ============ ============
Mode   Corner   Setup        Hold
====== ======== ============ ============
func   SS       +23.7 ps     +24.1 ps
func   TT       +205.3 ps    +16.8 ps
func   FF       +288.4 ps    +11.5 ps
shift  SS       +253.1 ps    -94.9 ps
shift  TT       +464.8 ps    -72.7 ps
shift  FF       +581.3 ps    -62.4 ps
====== ======== ============ ============

In ``func`` every check passed. The worst setup path is a multiply stage of the
inverse transform (``u_inv_xform.u_column.y_operand[1][2][4]`` to
``product_y_high[1][24]``), 7 ps better than the flow's own extracted figure,
and the worst hold path a ring input (``ring_in_data[17]``).

In ``shift``, 14 to 16 endpoints miss hold, all at the scan inputs and the
ring reset::

    fail hold/shift/SS: -0.09486 ns (at least 0), scan_in[1] to
      u_nbr_store.g_candidate[1].g_kept[1].right[3][1]$_DFF_P_/SI;
      14 of 51827 endpoints miss, by 0.7222 ns in all

The shift constraints time ``scan_in``, ``rst_n`` and ``ring_rst_n`` against
their clock's mean arrival with a minimum delay of 0, while the flow's
constraints had these inputs free of hold, so no repair padded them. A chain's
first flop is clocked up to 77 ps after the mean arrival at the slow corner.
The fix gives these inputs the same minimum delays in the flow's constraints.

The electrical check failed on its port item::

    fail port_buffers: 129 ports meet logic with no buffer or pad between:
      desc_data[24], desc_data[25], desc_data[26], desc_data[27], desc_data[28]
      and 124 more

The flow put no buffer on the ports, so only ports that repair had buffered
passed. The fix runs ``buffer_ports`` on every input and output before the
electrical repair after global placement. The clock ports have the trunk's
buffer and the ring tree's first buffer.

The clocks check passed all 16 items. The port registers of ``clk`` lie
within 14.2 ps of their mean arrival at every corner (at most 47.2 ps, 5% of
the period), those of ``ring_clk`` within 2.2 ps, and the worst clock slew at
a register is 32.1 ps at the typical corner (at most 60 ps). The tree's mean
latency is 357 ps at the slow corner and its skew 35 ps. The run took 51
minutes on four threads: 25 for the slack and electrical checks, and all 51
for the clocks check.

Not checked in this run: power, IR drop, the layout checks, DRC and LVS of the
GDS.
