=========================================================
Run route_833_4: layout of the 833 ps grade after R31
=========================================================

The gating of the drain's valids by the synchronized core reset (design review R31, run core_reset_1) changed
the RTL, so the layout of route_833_3 no longer matched it. The change adds three AND gates in front of output
buffers, on paths that keep about 400 ps. A functional ECO of route_833_3 would have needed the synthesized
netlist of the old RTL to be rebuilt for every later build, so the layout was first built again from synthesis
with the same flow, constraints, floorplan and settings.

Run
===

``make gds THREADS=8`` in a clean clone of commit 65ed71e with an empty build folder, about 4 minutes of
layout. The closure run signoff_full_9 (commit a421c74) rebuilt the same final DEF from its own clean clone
(sha256 dc7f1e03...), so the layout repeats exactly at eight threads. The synthesized netlist has 130,906
cells (synth_cells, 130,368 in route_833_3) and the same 25,394 registers. Every repair ran without rebuilt
logic (no ``RSZ-9903`` in any stage's log), and no stage cloned a gate.

Results
=======

Setup slack is the flow's own figure at SS in each stage, except for the last row.

=================================== ================= =================
Figure                              route_833_3       route_833_4
=================================== ================= =================
Global placement, setup SS          not recorded      +40.1 ps
Detailed placement, setup SS        +31.4 ps          -23.2 ps
Tree stage, after repair            +9.8 ps           +19.5 ps
Global route, after repair          +14.4 ps          +8.3 ps
ECO on extracted wires, setup SS    +17.5 ps          +5.2 ps
ECO on extracted wires, hold FF     +10.3 ps          +10.1 ps
Sign-off, setup func SS             +22.4 ps          +10.4 ps
Sign-off, hold FF                   +8.4 ps           +7.6 ps
Placed cells                        141,378           142,088
SLVT share of the logic cells       17.2%             12.9%
Hold buffers                        2,284             2,192
Routed wire                         853.7 mm          860.6 mm
Router violations                   0                 0
=================================== ================= =================

The sign-off rows are from signoff_full_9. Its worst setup path at SS now starts at the port ``orig_valid``
(into ``u_input.staged_data``, port budget 377 ps), where route_833_3's lay inside the core.

Detailed placement lost 63 ps against global placement. Its worst path (``u_inv_xform.u_row``, from
``odd_low_product`` to ``g_slot[2].value[15]``) passes a full adder (``FAx1``) whose sum output has a slew of
184 ps. Legalization moved that adder 6.6 um and the next gate 9.3 um, in a crowded band of the placement, so
the path came out longer than global placement had timed it. The tree stage's repair closed it (+19.5 ps). The
loss was not traced further, since every later stage met timing.

Outcome
=======

The closure run on this layout, signoff_full_9, passed every check but the sign-off command's rtl check, which
left its written reading of the RTL for an optimised one from the placed netlist on, although the synthesized
netlist passed it. The layout was therefore not kept: the grade's layout is route_833_3 with a functional ECO
(run route_833_5).
