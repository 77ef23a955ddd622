==========================================================================
Run route_833_5: functional ECO of the drain valids on route_833_3
==========================================================================

The layout synthesized anew after design review R31 (run route_833_4) met timing, but the sign-off command's
rtl check could not pair its registers with the RTL (run signoff_full_9). The layout of route_833_3 had passed
that check. This run keeps route_833_3 and makes the RTL change on its routed database as a functional ECO.

Flow
====

Synthesis maps the ECO base: the RTL with the drain of release 1.1 (``flow/eco_base/out_drain.sv``, byte for
byte that of commit 675ec19) and every other file as it stands, since the drain is the only file that R31
changed. Its netlist equals route_833_3's synthesized netlist, and the layout stages rebuild route_833_3 from
it through the detailed route. The ECO stage (``flow/12_route_eco.tcl``, with ``flow/functional_eco.tcl``)
then turns the inverter behind the output buffer of each valid into a NOR2 of the inverter's input and the
synchronized core reset, at its place and under its name, and runs the stage's timing repair, placement of the
changed cells with every other cell locked, and incremental routing as before. ``flow/functional_eco.py``
makes the same change in the base netlist, which is the synthesized netlist that the sign-off command compares
with the final one.

.. code-block:: text

   functional eco: _142427_ INVx1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_R at (131.166, 13.230), A _025110_, B _025085_ (55.7 um away), Y net12060
   functional eco: rebuffer3389 INVx1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_R at (179.226, 2.700), A _027105_, B net2320 (46.6 um away), Y net12009
   functional eco: _141134_ INVx1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_R at (226.152, 20.250), A _027106_, B net2320 (57.8 um away), Y net12043
   eco: 51 cells added, 7 resized, 0 moved, 0 removed
   eco: 101 nets routed again, 0 router violations in build/flow/reports/12_route_eco_drc.rpt
   eco: func_slow   setup 17.5 to 17.5 ps, hold 16.9 to 16.9 ps
   eco: func_fast   setup 203.6 to 203.6 ps, hold 1.6 to 10.3 ps

The reset comes from the first two levels of its buffer tree. A first try took the nearest net of the right
polarity anywhere in the tree, a leaf net that arrives late, and left the three outputs at -111.5 ps at SS
(425 ps output budget). The resized cells are the three NOR2 gates, the two inverters of the reset tree that
now drive them (swapped to SLVT), one output buffer and one hold buffer.

Results
=======

The closure run signoff_full_10 (commit 7a32638, clean clone) rebuilt this layout (final DEF sha256
f65d5faa...) and ended SIGNOFF PASS with 29 checks. The table compares it with route_833_3 (signoff_full_8).

=================================== ================= =================
Figure                              route_833_3       route_833_5
=================================== ================= =================
Setup, func SS / FF                 +22.4 / +224.2 ps +22.4 / +223.2 ps
Setup, shift SS / FF                +173.0 / +472.1   +173.0 / +472.1
Hold, SS / FF                       +14.9 / +8.4 ps   +14.9 / +8.4 ps
Placed cells                        141,378           141,378
Standard-cell area                  21,924.7 um2      21,924.8 um2
Routed wire                         853.7 mm          853.9 mm
SLVT share                          17.17%            17.17%
Hold buffers                        2,284             2,284
IR drop, VDD / VSS                  1.43% / 1.22%     1.43% / 1.22%
Power, sign-off check               58.61 mW          58.61 mW
rtl check, registers proved         23,587 of 25,789  23,440 of 25,721
=================================== ================= =================

Equivalence
===========

The sign-off command's equiv check proved the final netlist equal to the patched synthesized netlist (6 of 6),
and its rtl check proved it against the RTL (7 of 7, 2,281 of 78,274 compare points on random runs). The
project's equivalence job of the routed netlist against the RTL as it stands ended inconclusive ("no relation
between the registers was found") after 13 to 17 minutes, with the base synthesis's stages as hints, with
stages of a synthesis of the RTL as it stands, and with none. The job follows a chain of synthesis stages from
the RTL to the netlist, and no synthesis holds both the RTL's drain and the base's structure. ``make
equiv-routed`` therefore turns the three NOR2 gates back into inverters (``flow/functional_eco.py
--revert``) and proves that netlist against the ECO base's RTL: EQUIVALENT in 30 seconds. The gates
themselves are proved by the sign-off command's rtl and equiv checks alone, and exercised by the gate-level
runs of the bench on both netlists.

Not covered here
================

The offer register keeps the base's name in the netlist (``u_drain.res_valid$_DFFE_PP_``), where the RTL
calls it ``res_offer``; the sign-off command's checks paired it.

The placed netlist is of the ECO base, so ``make equiv`` proves it against the base's RTL, and CI's layout
steps check a placement that carries no ECO.
